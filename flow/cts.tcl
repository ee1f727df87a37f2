source flow/stage.tcl
source flow/setup.tcl
source flow/reports.tcl
source flow/rules.tcl
source flow/hold.tcl
source flow/spares.tcl
load_design $::env(STAGE_IN)
read_constraints
set report_dir [file dirname $::env(STAGE_OUT)]

set_routing_layers -signal $signal_layers
restrict_clock_trunks
pad_cells

# ports that still meet logic directly get a buffer of their own, kept through the repairs, which would
# take it out again; the clocks get their trees, and scan_en is held constant in every mode
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$bterm getIoType] ni {INPUT OUTPUT} || $net eq "NULL" || [$net isSpecial]} continue
  if {$name in $clock_ports || $name eq "scan_en"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
  }
}
set_dont_touch [get_cells port_buffer*]
detailed_placement

# clock trees
set_wire_rc -clock -layers $cts_leaf_layers
estimate_parasitics -placement
set cts_args [list -max_skew $cts_max_skew]
if {[info exists cts_buffers]} { lappend cts_args -buf_list $cts_buffers }
if {[info exists cts_max_slew]} { lappend cts_args -max_slew $cts_max_slew }
clock_tree_synthesis {*}$cts_args
report_cts -out_file $report_dir/cts.rpt

# a root buffer beside its port lands in the edge row, where the M6 tracks within reach of its output
# run along the die edge and the router jogs on M5 to the next free one, below the trunk layers: each
# root buffer keeps a few rows from the edge, and its port net climbs to M6 at the pin instead
set block [ord::get_db_block]
set die [$block getDieArea]
set edge_keep [expr {round($clock_root_edge_keep * [$block getDbUnitsPerMicron])}]
foreach port $clock_ports {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$die xMin] + $edge_keep), [$die xMax] - $edge_keep - [$master getWidth])}]
    set y [expr {min(max($y, [$die yMin] + $edge_keep), [$die yMax] - $edge_keep - [$master getHeight])}]
    $inst setLocation $x $y
  }
}
detailed_placement

# a grade's clock plan: registers that capture a macro's read data share the macro's leaf
if {[info exists shared_leaves]} {
  source flow/clock_plan.tcl
  share_macro_leaves $shared_leaves $shared_leaf_buffer
}

# a grade's scan links, taken leaf by leaf once the leaves are known
if {[info exists scan_order_by_leaf]} {
  source flow/scan.tcl
  source flow/scan_order.tcl
  order_scan_chains_by_leaf
}
if {[info exists spare_clusters]} { insert_spare_flops }

# port budgets move to the mean register arrival once the tree stands
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
# a grade may have the trees evened out again after its clock plan
if {[info exists clock_balance]} {
  run_hook clock_balance
  estimate_parasitics -placement
}
write_summary $report_dir/tree.rpt [concat [skew_lines] [slack_lines]]

# repair; the scan enable nets are constant under the constraints and would be passed by, so they are
# freed for the slew repair alone
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
read_constraints
repair_timing -setup
repair_hold $hold_margin 1
# a grade buffers again the ports on which the repairs hung logic
if {[info exists rebuffer_ports]} {
  source flow/ports.tcl
  buffer_bare_ports
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_timing_reports $report_dir/timing.rpt
write_summary $report_dir/slack.rpt [concat [slack_lines] [skew_lines] [cell_lines]]

save_stage $::env(STAGE_OUT)
puts [stage_usage]
