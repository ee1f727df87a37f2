import argparse
import re
import subprocess
from collections import Counter, defaultdict

parser = argparse.ArgumentParser(description="spare cell clusters of a routed DEF as an RST list-table")
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--settings", required=True, help="settings file that sets spare_clusters")
parser.add_argument("-o", "--out", required=True)
args = parser.parse_args()

# cell sizes and pin directions
sizes = {}
directions = {}
for path in args.lef:
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            directions[name, pin] = direction.group(1) if direction else "INPUT"

# the unit behind each cluster's name, as the settings give it
script = f'source {{{args.settings}}}; dict for {{unit plan}} $spare_clusters {{ puts "$unit [lindex $plan 0]" }}'
units = dict(line.split(" ", 1) for line in
             subprocess.run(["tclsh"], input=script, text=True, capture_output=True, check=True).stdout.splitlines())

spare_name = re.compile(r"spare_(.+_\d+)_([a-z]+)_(\w+)$")
component = re.compile(r"^\s+- (spare_\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
connection = re.compile(r"\( (\S+) (\S+) \)")
cells = {}
pins = defaultdict(dict)
section = None
net_text = None
with open(args.def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = component.match(line)
            if match and spare_name.match(match.group(1)):
                cells[match.group(1)] = (match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu)
        elif section == "NETS":
            if line.startswith("    - "):
                net_text = line
            elif net_text is not None:
                net_text += line
            if net_text is not None and re.search(r" ;\s*$| \+ ", line):
                head = re.split(r" \+ | ;", net_text, maxsplit=1)[0]
                if "spare_" in head:
                    net = head.split()[1]
                    for inst, pin in connection.findall(head):
                        if inst in cells:
                            pins[inst][pin] = net
                net_text = None

clusters = defaultdict(list)
for name in cells:
    cluster, kind, number = spare_name.match(name).groups()
    clusters[cluster].append((kind, number, name))

def output_net(name):
    master = cells[name][0]
    for pin, net in pins[name].items():
        if directions.get((master, pin)) == "OUTPUT":
            return net
    return None

# a spare is taken once an input leaves its cluster's tie or its output drives a net
def in_use(name, tie_net):
    master = cells[name][0]
    if name.endswith("_tie_lo"):
        return False
    inputs = [net for pin, net in pins[name].items() if directions.get((master, pin)) == "INPUT"]
    return output_net(name) is not None or any(net != tie_net for net in inputs)

def cluster_key(cluster):
    unit, index = cluster.rsplit("_", 1)
    return list(units).index(unit) if unit in units else len(units), unit, int(index)

kind_order = ["nand", "nor", "inv", "buf", "aoi", "oai", "xor", "ao", "flop", "tie"]

def kind_rank(kind):
    return kind_order.index(kind) if kind in kind_order else len(kind_order)

rows = []
kind_counts = Counter()
area = 0.0
used_total = 0
for cluster in sorted(clusters, key=cluster_key):
    members = clusters[cluster]
    tie = output_net(f"spare_{cluster}_tie_lo")
    xs, ys = [], []
    for _, _, name in members:
        master, x, y = cells[name]
        width, height = sizes[master]
        xs += [x, x + width]
        ys += [y, y + height]
        area += width * height
    centre = f"{(min(xs) + max(xs)) / 2:.1f}, {(min(ys) + max(ys)) / 2:.1f}"
    unit = cluster.rsplit("_", 1)[0]
    place = f"{centre} in ``{units.get(unit, unit).rstrip('.')}``"

    by_kind = defaultdict(list)
    masters = {}
    for kind, number, name in members:
        by_kind[kind].append(number)
        masters[kind] = re.sub(r"_ASAP7_75t_\w+$", "", cells[name][0])
        kind_counts[kind] += 1
    kinds = sorted(by_kind, key=kind_rank)
    contents = ", ".join(f"{len(by_kind[kind])} {masters[kind]}" for kind in kinds if kind != "tie")
    names = ", ".join(f"{kind}_{'/'.join(sorted(by_kind[kind], key=lambda n: (len(n), n)))}" for kind in kinds)

    used = [f"``{kind}_{number}``" for kind, number, name in members if in_use(name, tie)]
    used_total += len(used)
    state = f"inputs on ``{tie}``, outputs open"
    if used:
        state = f"in use: {', '.join(sorted(used))}; the others have their {state}"
    rows.append([f"``{cluster}``", place, contents, f"``spare_{cluster}_`` {names}", state])

with open(args.out, "w") as out:
    out.write(f".. generated by scripts/spare_table.py from {args.def_file}; do not edit\n\n")
    out.write("A metal-only change takes a spare by cutting its inputs from the tie net of its cluster and routing\n"
              "them and its output to the new nets on M2 and above, within the signal layers (M2 to M7) and off the\n"
              "reserved tracks. Cells, fill and the tie stay in place. A spare flop used for a new function takes its\n"
              "clock from the nearest leaf net of its clock's tree in the same way.\n\n")
    out.write(".. list-table:: Spare cell clusters\n   :header-rows: 1\n   :widths: 10 22 28 22 18\n\n")
    for row in [["Cluster", "Centre (x, y um) and unit", "Contents", "Names", "Connection"]] + rows:
        out.write(f"   * - {row[0]}\n")
        for cell in row[1:]:
            out.write(f"     - {cell}\n")

total = sum(kind_counts.values())
print(f"spare_table: {len(clusters)} clusters, {total} cells "
      f"({', '.join(f'{kind_counts[kind]} {kind}' for kind in sorted(kind_counts, key=kind_rank))}), "
      f"{area:.2f} um2, {used_total} in use")
print(f"spare_table: wrote {args.out}")
