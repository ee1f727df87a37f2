import re
from collections import deque

import klayout.db as db
import klayout.lay as lay

# run as: klayout -zz -r scripts/unit_picture.py -rd def_file=DEF -rd lefs="..." -rd out=PNG
# make unit-picture writes build/flow/final/units.png, and doc/images/classifier_units.png is a copy of it;
# -rd spares=1 marks the spare cell clusters on top (make spare-picture), and -rd used="NAME ..." fills the
# spare cells in use
def_path, lef_paths, png_path = def_file, lefs.split(), out  # noqa: F821
show_spares = globals().get("spares", "") not in ("", "0")
used_spares = set(globals().get("used", "").split())
# -rd congestion=RPT draws the global router's congestion report (gcell edges short of tracks) on top
congestion_path = globals().get("congestion", "")

width_px = 800
max_net_pins = 64

# colour groups, by the first level of the instance name
groups = [
    ("key logic (admission, issue, issue FIFO)", 0xD62728, ["u_admit", "u_issuer", "u_issue_fifo"]),
    ("trie walk (trie levels 1-4, leaf decode)", 0x1F77B4, ["u_trie1", "u_trie2", "u_trie3", "u_trie4", "u_leaf"]),
    ("bucket channels", 0x2CA02C, ["g_chan"]),
    ("result spine (encoder, combiner, result)", 0xFF7F0E, ["u_encoder", "u_combiner", "u_result"]),
    ("APB, table operations, resets", 0x9467BD, ["u_apb", "u_ops", "u_apb_reset", "u_core_reset"]),
    ("packet bus stages 1 and 2", 0x17BECF, ["u_pbus_stage1", "u_pbus_stage2"]),
    ("clock tree buffers", 0x8C8C8C, []),
]
clock_group = len(groups) - 1
group_of_unit = {unit: index for index, (_, _, units) in enumerate(groups) for unit in units}
physical_masters = re.compile(r"(FILLER|DECAP|TAPCELL)")

# cell sizes
sizes = {}
for path in lef_paths:
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", lef.read(), re.M | re.S):
            sizes[name] = (float(width), float(height))

# placement and connectivity
component = re.compile(r"^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
connection = re.compile(r"\( (\S+) \S+ \)")
cells = {}
macros = set()
nets = []
section = None
collecting = False
with open(def_path) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            corners = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
        elif line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = component.match(line)
            if not match or physical_masters.match(match.group(2)):
                continue
            name = match.group(1).replace("\\", "")
            master = match.group(2)
            x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
            width, height = sizes[master]
            if name.startswith("clkbuf"):
                group = clock_group
            else:
                group = group_of_unit.get(re.sub(r"\[.*", "", name.split(".")[0]))
            cells[name] = [db.DBox(x, y, x + width, y + height), group]
            if name.endswith("u_macro"):
                macros.add(name)
        elif section == "NETS":
            if line.startswith("    - "):
                nets.append([])
                collecting = True
            if collecting:
                head = re.split(r" \+ | ;", line, maxsplit=1)
                nets[-1].extend(name.replace("\\", "") for name in connection.findall(head[0]) if name != "PIN")
                collecting = len(head) == 1

# every other cell takes the unit of the nearest named cell, breadth first through the nets; clock tree
# buffers and nets of high fanout (clocks, resets, scan enable) are not crossed
nets_of = {}
wide_nets = 0
for index, members in enumerate(nets):
    if len(members) > max_net_pins:
        wide_nets += 1
        continue
    for name in members:
        if name in cells:
            nets_of.setdefault(name, []).append(index)
queue = deque(name for name, (_, group) in cells.items() if group is not None and group != clock_group)
visited = set()
while queue:
    name = queue.popleft()
    group = cells[name][1]
    for index in nets_of.get(name, []):
        if index in visited:
            continue
        visited.add(index)
        for neighbour in nets[index]:
            if neighbour in cells and cells[neighbour][1] is None:
                cells[neighbour][1] = group
                queue.append(neighbour)

print(f"unit_picture: {len(cells)} cells, {len(nets)} nets, {wide_nets} of them with over {max_net_pins} pins")

counts = [0] * len(groups)
unassigned = 0
for _, group in cells.values():
    if group is None:
        unassigned += 1
    else:
        counts[group] += 1
for (label, _, _), count in zip(groups, counts):
    print(f"unit_picture: {count:6d} cells  {label}")
print(f"unit_picture: {unassigned:6d} cells without a unit")

# spare cells by cluster, from their names (spare_<cluster>_<kind>_<n>)
spare_clusters = {}
if show_spares:
    for name, (box, _) in cells.items():
        match = re.match(r"spare_(.+?_\d+)_[a-z]+_\w+$", name)
        if match:
            spare_clusters.setdefault(match.group(1), []).append(box)
    print(f"unit_picture: {sum(map(len, spare_clusters.values()))} spare cells in {len(spare_clusters)} clusters")
    missing = sorted(used_spares - cells.keys())
    if missing:
        raise SystemExit(f"unit_picture: spare cells in use not in the DEF: {' '.join(missing)}")

# layout of plain boxes: one layer per group, the macros, their labels and the legend
layout = db.Layout()
top = layout.create_cell("units")
group_layers = [layout.layer(index + 1, 0) for index in range(len(groups))]
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
label_layer = layout.layer(102, 0)
legend_layer = layout.layer(103, 0)
spare_layer = layout.layer(104, 0) if show_spares else None
used_layer = layout.layer(105, 0) if used_spares else None
congestion_layer = layout.layer(106, 0) if congestion_path else None

for name, (box, group) in cells.items():
    if group is not None and name not in macros:
        top.shapes(group_layers[group]).insert(box)

# macro labels: Ln for trie level n, Bn for bucket column n (channels 0-2 in column 1, and so on)
for name in macros:
    box = cells[name][0]
    top.shapes(macro_layer).insert(box)
    trie = re.match(r"u_trie(\d)", name)
    if trie:
        label = f"L{trie.group(1)}"
    else:
        channel = int(re.match(r"g_chan\[(\d+)\]", name).group(1))
        label = f"B{channel // 3 + 1}\nch {channel}"
    text = db.DText(label, db.DTrans(db.DVector(box.center())))
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)

die = db.DBox(corners[0], corners[1], corners[2], corners[3])
top.shapes(outline_layer).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2,
                                          db.DPoint(die.right, die.bottom), die.p1], 0.6))

# legend below the die, in two columns
margin = 0.015 * die.width()
scale = width_px / (die.width() + 2 * margin)
row_height = 16 / scale
swatch = db.DVector(18 / scale, 10 / scale)
entries = [(label, group_layers[index]) for index, (label, _, _) in enumerate(groups)]
entries.append(("SRAM macro (Ln trie level, Bn bucket column)", macro_layer))
if show_spares:
    entries.append((f"spare cell cluster ({len(spare_clusters)})", spare_layer))
if used_spares:
    entries.append((f"spare cell in use ({len(used_spares)}), ringed", used_layer))
congestion_boxes = []
if congestion_path:
    with open(congestion_path) as report:
        for match in re.finditer(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", report.read()):
            congestion_boxes.append(db.DBox(*(float(value) for value in match.groups())))
    print(f"unit_picture: {len(congestion_boxes)} congested gcells from {congestion_path}")
    entries.append((f"gcell short of tracks after global routing ({len(congestion_boxes)}), ringed", congestion_layer))
rows = (len(entries) + 1) // 2
for index, (label, layer) in enumerate(entries):
    corner = db.DPoint(die.left + (index // rows) * die.width() / 2,
                       die.bottom - margin - (index % rows + 1) * row_height)
    top.shapes(layer).insert(db.DBox(corner, corner + swatch))
    text = db.DText(label, db.DTrans(db.DVector(corner.x + swatch.x + 8 / scale, corner.y + swatch.y / 2)))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(legend_layer).insert(text)

# rendering: solid fills, no wiring, fixed-size text
view = lay.LayoutView()
settings = {
    "background-color": "#ffffff",
    "grid-visible": "false",
    "grid-show-ruler": "false",
    "text-color": "#000000",
    "text-font": "0",
    "text-visible": "true",
    "text-lazy-rendering": "false",
}
for key, value in settings.items():
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()

styles = [(layer, color, color) for layer, (_, color, _) in zip(group_layers, groups)]
# the origin of a text is drawn as a dot in the frame colour of its layer, so that frame takes the colour
# of the ground the text stands on
styles += [(macro_layer, 0xE8E8E8, 0x000000), (outline_layer, 0x000000, 0x000000),
           (label_layer, 0xE8E8E8, 0xE8E8E8), (legend_layer, 0xFFFFFF, 0xFFFFFF)]
if show_spares:
    styles.append((spare_layer, 0x000000, 0x000000))
if used_spares:
    styles.append((used_layer, 0xFF0000, 0xFF0000))
if congestion_path:
    styles.append((congestion_layer, 0x000000, 0x000000))
for layer, fill, frame in styles:
    properties = lay.LayerProperties()
    properties.source_cellview = 0
    properties.source_layer_index = layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

# each cluster as a ring of fixed size around its cells, which are a few pixels wide at this scale
ring = 7 / scale
for boxes in spare_clusters.values():
    bound = db.DBox()
    for box in boxes:
        bound += box
        top.shapes(spare_layer).insert(box)
    centre = bound.center()
    corner = db.DVector(ring, ring)
    outline = db.DBox(centre - corner, centre + corner)
    top.shapes(spare_layer).insert(db.DPath([outline.p1, db.DPoint(outline.left, outline.top), outline.p2,
                                             db.DPoint(outline.right, outline.bottom), outline.p1], 2.5 / scale))

# spare cells in use in red, each cluster that holds one with a wider ring
for name in sorted(used_spares):
    box = cells[name][0]
    top.shapes(used_layer).insert(box)
    corner = db.DVector(2 * ring, 2 * ring)
    outline = db.DBox(box.center() - corner, box.center() + corner)
    top.shapes(used_layer).insert(db.DPath([outline.p1, db.DPoint(outline.left, outline.top), outline.p2,
                                            db.DPoint(outline.right, outline.bottom), outline.p1], 2.5 / scale))

# congested gcells in black, each with a ring, since a gcell is about a pixel at this scale
for box in congestion_boxes:
    top.shapes(congestion_layer).insert(box)
    corner = db.DVector(ring / 2, ring / 2)
    outline = db.DBox(box.center() - corner, box.center() + corner)
    top.shapes(congestion_layer).insert(db.DPath([outline.p1, db.DPoint(outline.left, outline.top), outline.p2,
                                                  db.DPoint(outline.right, outline.bottom), outline.p1], 1.5 / scale))

area = db.DBox(die.left - margin, die.bottom - 2 * margin - rows * row_height, die.right + margin, die.top + margin)
height_px = round(area.height() * scale)
view.save_image_with_options(png_path, width_px, height_px, 0, 2, 0.0, area, False)
print(f"unit_picture: wrote {png_path}, {width_px} x {height_px} px")
