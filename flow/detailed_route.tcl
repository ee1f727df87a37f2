source flow/stage.tcl
source flow/setup.tcl
source flow/reports.tcl
source flow/rules.tcl
load_design $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set report_dir [file dirname $::env(STAGE_OUT)]

set_routing_layers -signal $signal_layers
restrict_clock_trunks
run_hook clock_trunks
pad_cells

filler_placement $filler_cells
global_connect
check_placement -verbose

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/route_drc.rpt -verbose 1
# delay cells a grade frees for hold are free for the routed repair too
if {[info exists hold_cells]} { unset_dont_use $hold_cells }
run_hook routed_repair
if {[info exists hold_cells]} { set_dont_use $hold_cells }

save_stage $::env(STAGE_OUT)
puts [stage_usage]
