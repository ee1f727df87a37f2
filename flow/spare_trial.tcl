source flow/stage.tcl
source flow/setup.tcl
source flow/reports.tcl
source flow/rules.tcl
source flow/spares.tcl
load_design $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set report_dir [file dirname $::env(STAGE_OUT)]
file mkdir $report_dir
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
restrict_clock_trunks
run_hook clock_trunks
pad_cells
global_route -start_incremental

# the APB cluster and the nearest APB register, whose output feeds the chain; APB runs at 10 ns, so the
# extra load costs no slack that matters
set cluster apb_0
set tie [$block findInst spare_${cluster}_tie_lo]
if {$tie eq "NULL"} { error "spare_trial: no cluster $cluster" }
set low [[output_of $tie] getNet]
lassign [$tie getLocation] tie_x tie_y
set source ""
set best inf
foreach inst [$block getInsts] {
  if {![string match u_apb.* [plain_name $inst]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
  if {$distance < $best && [[$inst findITerm QN] getNet] ne "NULL"} {
    set source $inst
    set best $distance
  }
}
set nets(source) [[$source findITerm QN] getNet]
puts "spare_trial: source [plain_name $source], [format %.1f [expr {$best / 1000.0}]] um from the tie"

# one spare of each kind, each input cut from the tie and joined to the source or an earlier spare's
# output; the chain ends on the flop's D, whose output stays open, so the function is unchanged
set chain {
  inv_0 {A source}
  buf_0 {A inv_0}
  nand_0 {A buf_0 B source}
  nor_0 {A nand_0 B inv_0}
  aoi_0 {A1 nor_0 A2 buf_0 B nand_0}
  xor_0 {A aoi_0 B nor_0}
  ao_0 {A1 xor_0 A2 aoi_0 B1 nand_0 B2 source}
  flop_0 {D ao_0}
}
set touched [list $nets(source) $low]
set changes {}
foreach {spare inputs} $chain {
  set inst [$block findInst spare_${cluster}_$spare]
  if {$inst eq "NULL"} { error "spare_trial: no spare_${cluster}_$spare" }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin from} $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $nets($from)
    lappend changes "[$inst getName]/$pin from [$low getName] to [$nets($from) getName]"
  }
  if {$spare ne "flop_0"} {
    set nets($spare) [odb::dbNet_create $block trial_$spare]
    [output_of $inst] connect $nets($spare)
    lappend touched $nets($spare)
    lappend changes "[$inst getName]/[[[output_of $inst] getMTerm] getName] to [$nets($spare) getName]"
  }
  $inst setDoNotTouch $kept
}

# wires of the nets that changed go, and the routers take them again; no cell moves
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $report_dir/trial_congestion.rpt -verbose

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/route_drc.rpt -verbose 1
check_placement -verbose

set file [open $report_dir/trial_changes.txt w]
puts $file [join $changes \n]
close $file
foreach line $changes { puts "spare_trial: $line" }
puts "spare_trial: [llength $changes] connections changed, [llength $touched] nets routed again"

save_stage $::env(STAGE_OUT)
puts [stage_usage]
