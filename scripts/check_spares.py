import argparse
import math
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def say(text):
    print(f"check_spares: {text}")


class Unreadable(Exception):
    pass


parser = argparse.ArgumentParser(description="spare cells of a routed DEF against the spare settings")
parser.add_argument("def_file")
parser.add_argument("--settings", required=True, help="settings file that sets spare_clusters")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--total", type=int, required=True, help="spare cells expected, ties included")
parser.add_argument("--in-use", nargs="*", default=[], metavar="NAME", help="spare cells that a change uses")
args = parser.parse_args()


# settings
def read_settings(path):
    if not Path(path).is_file():
        raise Unreadable(f"no settings file {path}")
    # settings files source others by paths from the top of the checkout, so tclsh runs there. tclsh reading
    # its standard input carries on after an error, so the whole script is caught and ends with an exit code
    script = f"""if {{[catch {{
source {{{Path(path).resolve()}}}
dict for {{unit plan}} $spare_clusters {{ puts "unit\\t$unit\\t[lindex $plan 0]\\t[lindex $plan 1]" }}
dict for {{type mix}} $spare_mixes {{ dict for {{kind count}} $mix {{ puts "mix\\t$type\\t$kind\\t$count" }} }}
dict for {{kind master}} $spare_masters {{ puts "master\\t$kind\\t$master" }}
puts "tie\\t$spare_tie"
puts "reach\\t$spare_reach"
puts "share\\t$spare_share"
}} message]}} {{ puts stderr $message; exit 1 }}
exit 0
"""
    run = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=ROOT)
    if run.returncode != 0:
        last = (run.stderr.strip().splitlines() or ["no message"])[-1]
        raise Unreadable(f"tclsh could not read the spare settings of {path}: {last}")
    settings = {"units": {}, "mixes": defaultdict(dict), "masters": {}}
    for line in run.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "unit" and len(fields) == 4:
            settings["units"][fields[1]] = (fields[2], fields[3])
        elif fields[0] == "mix" and len(fields) == 4:
            settings["mixes"][fields[1]][fields[2]] = int(fields[3])
        elif fields[0] == "master" and len(fields) == 3:
            settings["masters"][fields[1]] = fields[2]
        elif fields[0] in ("tie", "reach", "share") and len(fields) == 2:
            settings[fields[0]] = fields[1]
        else:
            raise Unreadable(f"unexpected line from the settings of {path}: {line}")
    settings["reach"] = float(settings["reach"])
    settings["share"] = float(settings["share"])
    if not settings["units"]:
        raise Unreadable(f"spare_clusters of {path} is empty")
    return settings


# cell sizes and signal pins
def read_lefs(paths):
    sizes = {}
    pins = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            directions = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.M | re.S):
                use = re.search(r"^\s*USE (\w+)", pin_body, re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION (\w+)", pin_body, re.M)
                directions[pin] = direction.group(1) if direction else None
            pins[name] = directions
    return sizes, pins


# components and the nets of spare cells
def read_def(path, spare_pattern):
    components = {}
    declared = None
    nets = defaultdict(list)
    members = {}
    dbu = None
    die = None
    section = None
    statement = None
    try:
        text = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error.strerror}")
    with text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                    declared = int(line.split()[1])
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if line.startswith("END "):
                section = None
                statement = None
                continue
            stripped = line.strip()
            if statement is None:
                if not stripped.startswith("- "):
                    continue
                statement = stripped
            else:
                statement += " " + stripped

            if section == "COMPONENTS":
                if not statement.endswith(";"):
                    continue
                fields = statement.split()
                name = fields[1]
                place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", statement)
                if place and place.group(2):
                    components[name] = (fields[2], place.group(1), int(place.group(2)), int(place.group(3)),
                                        place.group(4))
                else:
                    components[name] = (fields[2], place.group(1) if place else "no placement", None, None, None)
                statement = None
            else:
                # only the connections before the first option matter, the routing is skipped
                end = re.search(r" \+ |;", statement)
                if end is None:
                    continue
                head = statement[:end.start()]
                statement = None
                if "spare_" not in head:
                    continue
                net = head.split()[1]
                members[net] = re.findall(r"\( (\S+) (\S+) \)", head)
                for instance, pin in members[net]:
                    if spare_pattern.match(instance):
                        nets[instance, pin].append(net)
    if dbu is None or die is None or declared is None:
        raise Unreadable(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    if declared != len(components):
        raise Unreadable(f"{path} declares {declared} components and {len(components)} were read")
    return dbu, die, components, nets, members


def box(component, sizes, dbu):
    master, _, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / dbu, y / dbu, x / dbu + width, y / dbu + height


def centre(component, sizes, dbu):
    left, bottom, right, top = box(component, sizes, dbu)
    return (left + right) / 2, (bottom + top) / 2


spare_pattern = re.compile(r"spare_")
cell_name = re.compile(r"spare_(?P<unit>.+)_(?P<index>\d+)_(?:tie_lo|(?P<kind>[a-z]+)_(?P<number>\d+))$")

try:
    settings = read_settings(args.settings)
    sizes, lef_pins = read_lefs(args.lef)
    dbu, die, components, spare_nets, net_members = read_def(args.def_file, spare_pattern)
except (Unreadable, ValueError, KeyError) as error:
    say(f"input unreadable: {error}")
    say("FAIL")
    sys.exit(2)

units = settings["units"]
reach = settings["reach"]
problems = []
say(f"{args.def_file} against {args.settings}: {len(units)} units, reach {reach:g} um, share {settings['share']:.0%}")

# spare cells by cluster
spares = {name: component for name, component in components.items() if spare_pattern.match(name)}
clusters = defaultdict(dict)
for name in sorted(spares):
    match = cell_name.match(name)
    if not match:
        problems.append(f"{name} does not follow spare_<cluster>_<index>_<kind>_<n>")
        continue
    unit = match.group("unit")
    if unit not in units:
        problems.append(f"{name} belongs to no unit of spare_clusters")
        continue
    cluster = f"{unit}_{match.group('index')}"
    clusters[cluster][name] = match.group("kind") or "tie"

# total
if len(spares) != args.total:
    problems.append(f"{len(spares)} spare cells, {args.total} expected")

# mix and masters of each cluster
for cluster, members in clusters.items():
    unit = cluster.rsplit("_", 1)[0]
    cluster_type = units[unit][1]
    if cluster_type not in settings["mixes"]:
        problems.append(f"spare_{cluster}: type {cluster_type} has no mix in spare_mixes")
        continue
    expected = dict(settings["mixes"][cluster_type], tie=1)
    found = Counter(members.values())
    for kind in sorted(set(expected) | set(found)):
        if found[kind] != expected.get(kind, 0):
            problems.append(f"spare_{cluster}: {found[kind]} {kind}, {expected.get(kind, 0)} in the {cluster_type} mix")
    for kind in sorted(set(expected) - {"tie"}):
        wanted = [f"spare_{cluster}_{kind}_{number}" for number in range(expected[kind])]
        missing = [name for name in wanted if name not in members]
        if missing and found[kind] == expected[kind]:
            problems.append(f"spare_{cluster}: {kind} cells not numbered 0 to {expected[kind] - 1}")
    for name, kind in sorted(members.items()):
        master = settings["tie"] if kind == "tie" else settings["masters"].get(kind)
        if master is None:
            problems.append(f"{name}: kind {kind} has no master in spare_masters")
        elif components[name][0] != master:
            problems.append(f"{name} is a {components[name][0]}, not {master}")

# placement
for name, component in sorted(spares.items()):
    master, status, x, y, _ = component
    if status not in ("PLACED", "FIXED") or x is None:
        problems.append(f"{name} is not placed ({status})")
    elif master not in sizes:
        problems.append(f"{name}: master {master} is in none of the LEF files")
    else:
        cx, cy = centre(component, sizes, dbu)
        if not (die[0] <= cx * dbu <= die[2] and die[1] <= cy * dbu <= die[3]):
            problems.append(f"{name} lies outside the die at ({cx:.3f}, {cy:.3f}) um")

# ties and connections
in_use = set(args.in_use)
for name in sorted(in_use - set(spares)):
    problems.append(f"--in-use names {name}, which is no spare cell of the DEF")
for (instance, pin), names in sorted(spare_nets.items()):
    if instance not in components:
        problems.append(f"net {names[0]} connects {instance} {pin}, which is no component")
    elif len(names) > 1:
        problems.append(f"{instance} {pin} is on {len(names)} nets: {' '.join(names)}")

for cluster, members in sorted(clusters.items()):
    tie = f"spare_{cluster}_tie_lo"
    tie_net = None
    if tie in components and components[tie][0] in lef_pins:
        outputs = [pin for pin, direction in lef_pins[components[tie][0]].items() if direction == "OUTPUT"]
        tie_nets = [spare_nets[tie, pin][0] for pin in outputs if (tie, pin) in spare_nets]
        if len(tie_nets) != 1:
            problems.append(f"{tie}: output on {len(tie_nets)} nets, 1 expected")
        else:
            tie_net = tie_nets[0]
    elif tie in components:
        problems.append(f"{tie}: master {components[tie][0]} is in none of the LEF files")
    else:
        problems.append(f"spare_{cluster} has no tie cell {tie}")

    for name, kind in sorted(members.items()):
        if kind == "tie":
            continue
        master = components[name][0]
        if master not in lef_pins:
            continue
        pins = lef_pins[master]
        unknown = sorted(pin for pin, direction in pins.items() if direction not in ("INPUT", "OUTPUT"))
        if unknown:
            problems.append(f"{name}: no input or output direction for {' '.join(unknown)} in the LEF")
            continue
        inputs = {pin: spare_nets.get((name, pin), [None])[0] for pin, direction in pins.items() if direction == "INPUT"}
        outputs = {pin: spare_nets.get((name, pin), [None])[0] for pin, direction in pins.items() if direction == "OUTPUT"}
        used = any(net != tie_net for net in inputs.values()) or any(outputs.values())
        if name in in_use:
            if not used:
                problems.append(f"{name} is named in use but has its inputs on {tie_net} and its output open")
            continue
        for pin, net in sorted(inputs.items()):
            if tie_net is not None and net != tie_net:
                problems.append(f"{name} {pin} is on {net or 'no net'}, not on the tie net {tie_net}")
        for pin, net in sorted(outputs.items()):
            if net is not None:
                problems.append(f"{name} {pin} drives {net}, the output of an unused spare must be open")

    # the tie net holds the tie and the cluster's own cells alone
    if tie_net is not None:
        foreign = sorted({f"{instance} {pin}" for instance, pin in net_members[tie_net] if instance not in members})
        if foreign:
            problems.append(f"tie net {tie_net} also reaches {' '.join(foreign)}")

# registers of each unit within reach of a cluster of that unit
registers = defaultdict(list)
prefixes = sorted(((prefix, unit) for unit, (prefix, _) in units.items()), key=lambda item: -len(item[0]))
for name, component in components.items():
    master = component[0]
    if not master.startswith(("DFF", "SDF")) or spare_pattern.match(name):
        continue
    plain = name.replace("\\", "")
    for prefix, unit in prefixes:
        if plain.startswith(prefix):
            if component[2] is None:
                problems.append(f"register {plain} of unit {unit} is not placed")
            elif master not in sizes:
                problems.append(f"register {plain}: master {master} is in none of the LEF files")
            else:
                registers[unit].append(centre(component, sizes, dbu))
            break

cluster_centres = defaultdict(list)
for cluster, members in clusters.items():
    boxes = [box(components[name], sizes, dbu) for name in members
             if components[name][2] is not None and components[name][0] in sizes]
    if boxes:
        left, bottom, right, top = (function(side) for function, side in zip((min, min, max, max), zip(*boxes)))
        cluster_centres[cluster.rsplit("_", 1)[0]].append(((left + right) / 2, (bottom + top) / 2))

cell_count = Counter(cluster.rsplit("_", 1)[0] for cluster, members in clusters.items() for _ in members)
cluster_count = Counter(cluster.rsplit("_", 1)[0] for cluster in clusters)
covered_total = 0
for unit, (prefix, _) in units.items():
    points = registers[unit]
    centres = cluster_centres[unit]
    covered = sum(1 for px, py in points
                  if any(abs(px - cx) + abs(py - cy) <= reach for cx, cy in centres))
    covered_total += covered
    share = covered / len(points) if points else 0.0
    # the allowance keeps a share such as 0.55 of 100 registers at 55, which the product in floating point
    # would round up to 56
    needed = math.ceil(settings["share"] * len(points) - 1e-9)
    noun = "cluster" if cluster_count[unit] == 1 else "clusters"
    say(f"unit {unit}: {cluster_count[unit]} {noun}, {cell_count[unit]} cells, "
        f"{covered} of {len(points)} registers within {reach:g} um ({share:.1%})")
    if not cluster_count[unit]:
        problems.append(f"unit {unit} has no cluster")
    if not points:
        problems.append(f"unit {unit} has no registers under {prefix}")
    elif covered < needed:
        problems.append(f"unit {unit}: {covered} of {len(points)} registers within {reach:g} um of a cluster, "
                        f"{needed} needed ({settings['share']:.0%})")

register_total = sum(len(points) for points in registers.values())
say(f"total: {len(clusters)} clusters, {len(spares)} cells ({args.total} expected), "
    f"{covered_total} of {register_total} registers within reach, {len(in_use & set(spares))} in use")

for problem in problems:
    say(problem)
say("FAIL" if problems else "PASS")
sys.exit(1 if problems else 0)
