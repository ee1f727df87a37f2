source flow/stage.tcl
source flow/setup.tcl
source flow/reports.tcl
source flow/rules.tcl
source flow/hold.tcl
load_design $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set report_dir [file dirname $::env(STAGE_OUT)]

set_routing_layers -signal $signal_layers
restrict_clock_trunks
run_hook clock_trunks
pad_cells

set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
write_summary $report_dir/global_unrepaired.rpt [concat [slack_lines] [skew_lines]]

# repair on the global routes, the scan enable freed for the slew repair as after the tree, then reroute
# the nets that it touched
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
read_constraints
repair_timing -setup
repair_hold $hold_margin
# a grade buffers again the ports on which the repairs hung logic
if {[info exists rebuffer_ports]} {
  source flow/ports.tcl
  buffer_bare_ports
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt -verbose

estimate_parasitics -global_routing
write_timing_reports $report_dir/global_timing.rpt
write_summary $report_dir/global_slack.rpt [concat [slack_lines] [skew_lines] [cell_lines]]

save_stage $::env(STAGE_OUT)
puts [stage_usage]
