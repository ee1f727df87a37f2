source flow/setup.tcl
source flow/rules.tcl
source flow/scan.tcl
load_design $::env(STAGE_IN)

# a quick placement without timing gives every flop a place to stitch by
set_routing_layers -signal $signal_layers
pad_cells
global_placement -density $place_density
stitch_scan_chains
buffer_scan_enable

save_stage $::env(STAGE_OUT)
