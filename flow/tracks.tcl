source flow/setup.tcl
source flow/rules.tcl
load_design $::env(STAGE_IN)

set_routing_layers -signal $signal_layers
reserve_tracks

save_stage $::env(STAGE_OUT)
