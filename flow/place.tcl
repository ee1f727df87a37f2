source flow/stage.tcl
source flow/setup.tcl
source flow/rules.tcl
source flow/spares.tcl
load_design $::env(STAGE_IN)
read_constraints
set report_dir [file dirname $::env(STAGE_OUT)]

set_routing_layers -signal $signal_layers
pad_cells
global_placement -timing_driven -density $place_density
if {[info exists spare_clusters]} { insert_spare_gates }

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# legalisation moves some cells by tens of microns out of the crowded channel rows, which undoes part of
# the repair: repair once more on the legal placement
estimate_parasitics -placement
if {$place_touch_up_failing_only} {
  run_hook place_touch_up
} else {
  repair_timing -setup
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $report_dir/timing.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 >> $report_dir/timing.rpt

# worst and total negative slack of each clock at the slow corner
set summary [open $report_dir/slack.rpt w]
foreach clock {core_clk bus_clk apb_pclk} {
  set worst [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 1]
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -path_delay max -corner slow -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts $summary [format "%-10s wns %8.1f ps  tns %10.1f ps" $clock [get_property $worst slack] $total]
}

# placed cells without taps, fill and decap
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  incr cells
}
puts $summary "placed cells $cells"
close $summary
puts [exec cat $report_dir/slack.rpt]

save_stage $::env(STAGE_OUT)
