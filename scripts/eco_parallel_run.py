import sys

import klayout.db as db

# run as: klayout -zz -r scripts/eco_parallel_run.py -rd tech=LYT -rd lefs="..." -rd start=DEF -rd def_file=DEF
#   -rd out=BLOCKS
# The router knows the layers' spacing and end-of-line rules from the LEF, but not the deck's rule that two
# M4 (horizontal) or M5 (vertical) wires on adjacent tracks run side by side for 0 or at least 44 nm. This
# finds every such run that the routed DEF has and the start DEF lacks, and writes a keep-out on both
# tracks around it for the next routing round, one "LAYER x1 y1 x2 y2" line a run in DEF units
technology = db.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()  # noqa: F821
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

# layer, GDS layer number, direction of the wires' long edges (0 horizontal, 90 vertical)
RULES = [("M4", 40, 0), ("M5", 50, 90)]
SPACE_NM = 25
RUN_NM = 44


def runs(path):
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    found = {}
    for name, number, angle in RULES:
        index = layout.find_layer(number, 0)
        if index is None:
            sys.exit(f"eco_parallel_run: {path} has no {name}")
        metal = db.Region(top.begin_shapes_rec(index)).merged()
        pairs = metal.space_check(int(SPACE_NM / 1000 / layout.dbu), False, db.Metrics.Projection)
        edges = pairs.edges().with_angle(angle, False).with_length(0, int(RUN_NM / 1000 / layout.dbu), False)
        found[name] = (metal, pairs, edges, layout.dbu)
    return found


before = runs(start)  # noqa: F821
after = runs(def_file)  # noqa: F821
blocks = []
for name, _, angle in RULES:
    old_metal, _, old, dbu = before[name]
    metal, pairs, new_edges, _ = after[name]
    added = metal - old_metal
    new = new_edges - old
    print(f"eco_parallel_run: {name}: {old.count()} short runs in the start, {new_edges.count()} after routing, "
          f"{new.count()} new")
    nm = 1 / 1000 / dbu
    clear = old_metal.sized(int(30 * nm))
    for pair in pairs.each():
        run = db.Edges([pair.first, pair.second]) & new
        if run.is_empty():
            continue
        # the edge of the pair on new wiring, and the track centre 12 nm beyond it, away from the other edge
        first_new = not db.Edges([pair.first]).interacting(added).is_empty()
        own, other = (pair.first, pair.second) if first_new else (pair.second, pair.first)
        box = own.bbox()
        print(f"eco_parallel_run:   {name} run at ({box.left * dbu:.4f}, {box.bottom * dbu:.4f}) to "
              f"({box.right * dbu:.4f}, {box.top * dbu:.4f})")
        if angle == 0:
            centre = own.p1.y + (12 * nm if other.p1.y < own.p1.y else -12 * nm)
            strip = db.Box(box.left - int(60 * nm), int(centre - nm), box.right + int(60 * nm), int(centre + nm))
        else:
            centre = own.p1.x + (12 * nm if other.p1.x < own.p1.x else -12 * nm)
            strip = db.Box(int(centre - nm), box.bottom - int(60 * nm), int(centre + nm), box.top + int(60 * nm))
        scale = 1000 * dbu
        for piece in (db.Region(strip) - clear).each():
            piece_box = piece.bbox()
            blocks.append(f"{name} {round(piece_box.left * scale)} {round(piece_box.bottom * scale)} "
                          f"{round(piece_box.right * scale)} {round(piece_box.top * scale)}")

with open(out, "w") as handle:  # noqa: F821
    handle.write("".join(line + "\n" for line in blocks))
print(f"eco_parallel_run: {len(blocks)} keep-outs written to {out}")  # noqa: F821
