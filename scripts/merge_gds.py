import re
import sys

import klayout.db as db

# run as: klayout -zz -r scripts/merge_gds.py -rd tech=LYT -rd lefs="..." -rd cells="..." -rd empty=REGEX
#   -rd def_file=DEF -rd top=NAME -rd out=GDS
technology = db.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options

# the technology names its LEF relative to the DEF; every LEF is given by full path instead, so that
# vias and pins don't depend on where the DEF lies
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()  # noqa: F821
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    sys.exit(f"merge_gds: {def_file} has no cell {top}")  # noqa: F821

# the abstracts of the LEF give way to the drawn cells; vias made from the DEF stay
placed = [layout.cell(index) for index in top_cell.each_child_cell()]
for cell in placed:
    if not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():  # noqa: F821
    layout.read(path)

errors = 0
allowed_empty = re.compile(empty)  # noqa: F821
for cell in placed:
    if cell.is_empty() or cell.bbox().empty():
        if allowed_empty.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no drawn view and stays empty")
        else:
            print(f"merge_gds: error: {cell.name} has no drawn view")
            errors += 1

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top_cell.cell_index())
layout.write(out, save)  # noqa: F821
print(f"merge_gds: wrote {out} with {len(placed)} cells under {top}")  # noqa: F821
sys.exit(1 if errors else 0)
