source flow/stage.tcl
source flow/setup.tcl
source flow/reports.tcl
source flow/rules.tcl
load_design $::env(STAGE_IN)
set ::clock_tree_built 1
set report_dir [file dirname $::env(STAGE_OUT)]

set_routing_layers -signal $signal_layers
restrict_clock_trunks
run_hook clock_trunks
pad_cells
lassign [split $signal_layers -] bottom_layer top_layer
set cells_before [llength [[ord::get_db_block] getInsts]]

# the routed database in each mode as sign-off reads it: shift with the scan enable held high, which the
# earlier stages leave free, then the functional mode. Ends under the routed margin get delay cells beside
# them; released cells keep their places and the trees stay.
if {[info exists hold_cells]} { unset_dont_use $hold_cells }
foreach mode {shift func} {
  read_sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $func_sdc}]
  run_hook eco_repair
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_summary $report_dir/eco_${mode}_slack.rpt [slack_lines]
}
if {[info exists hold_cells]} { set_dont_use $hold_cells }

check_placement -verbose
set cells_after [llength [[ord::get_db_block] getInsts]]
puts "eco: [expr {$cells_after - $cells_before}] cells added on the routed database"

save_stage $::env(STAGE_OUT)
puts [stage_usage]
