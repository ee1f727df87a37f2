source flow/stage.tcl
source flow/setup.tcl
source flow/reports.tcl
source flow/rules.tcl
load_design $::env(STAGE_IN)
read_constraints
set report_dir [file dirname $::env(STAGE_OUT)]

set_routing_layers -signal $signal_layers
restrict_clock_trunks
pad_cells

# clock trees
set_wire_rc -clock -layers $cts_leaf_layers
estimate_parasitics -placement
clock_tree_synthesis -max_skew $cts_max_skew
report_cts -out_file $report_dir/cts.rpt

# port budgets move to the mean register arrival once the tree stands
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
write_summary $report_dir/tree.rpt [concat [skew_lines] [slack_lines]]

# repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_timing_reports $report_dir/timing.rpt
write_summary $report_dir/slack.rpt [concat [slack_lines] [skew_lines] [cell_lines]]

save_stage $::env(STAGE_OUT)
puts [stage_usage]
