# the repair after legalisation held to the cells of failing paths; by default the tool sizes every cell
# of the design together before detailed routing
repair_timing -setup -few_cells
