source flow/stage.tcl
source flow/setup.tcl
source flow/reports.tcl
load_design $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_timing_reports $::env(STAGE_OUT)_timing.rpt
write_summary $::env(STAGE_OUT)_slack.rpt [concat [slack_lines] [skew_lines] [cell_lines]]
puts [stage_usage]
