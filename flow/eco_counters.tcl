source flow/stage.tcl
source flow/setup.tcl
source flow/reports.tcl
source flow/rules.tcl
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

# registers of the change, by their names in the RTL
proc registers_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^$pattern\$" [plain_name $inst] -> index]} {
      lappend found $index $inst
    }
  }
  if {![llength $found]} { error "eco: no register matches $pattern" }
  return $found
}

proc register_named {pattern} {
  lindex [registers_named "${pattern}()"] 1
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [plain_name $inst]/$pin is not connected" }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# each counter bit by index, and the stored complements of the other registers that the clear reads
foreach {counter pulse} {perr u_combiner.result_perr_pulse malformed u_leaf.malformed_pulse} {
  set bits($counter) [registers_named "u_ops\\.${counter}_count\\\[(\[0-9\]+)\\\]\\\$_DFF\[A-Z0-9_\]*"]
  set pulse_low($counter) [pin_net [register_named "[string map {. \\.} $pulse]\\\$_DFF\[A-Z0-9_\]*"] QN]
  if {[llength $bits($counter)] != 32} { error "eco: [expr {[llength $bits($counter)] / 2}] bits of ${counter}_count" }
}
set started_low [pin_net [register_named {u_ops\.started\$_DFF[A-Z0-9_]*}] QN]
foreach {index inst} [registers_named {u_ops\.op_table\[([0-9]+)\]\$_DFF[A-Z0-9_]*}] {
  set table_low($index) [pin_net $inst QN]
}
set reset_register [register_named {u_core_reset\.stage2\$_DFF[A-Z0-9_]*}]

# the core reset as the first counter bit's next-state logic reads it: the nearest net of its input cone
# that buffers and inverters alone join to the reset synchroniser, with its polarity
proc reset_in_cone {net depth} {
  global reset_register
  set seen {}
  set level [list $net]
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach candidate $level {
      if {[dict exists $seen [$candidate getName]]} continue
      dict set seen [$candidate getName] 1
      set inverted 0
      set node $candidate
      while {1} {
        set driver [driver_of $node]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {$inst eq $reset_register} {
          # the synchroniser holds the reset released, so its complement output is the active-high reset
          return [list $candidate [expr {!$inverted}]]
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} break
        if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
        set node [pin_net $inst A]
      }
      set driver [driver_of $candidate]
      if {$driver eq "NULL"} continue
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
      }
    }
    set level $next
  }
  error "eco: no reset net within $depth cells of [$net getName]"
}

# fill and decap of each row, left to right, from which the new cells take their room
set fill_masters {}
foreach name $filler_cells { dict set fill_masters $name 1 }
set fill_rows {}
foreach inst [$block getInsts] {
  if {![dict exists $fill_masters [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach row [dict keys $fill_rows] {
  dict set fill_rows $row [lsort -integer -index 0 [dict get $fill_rows $row]]
}

# the nearest run of abutting fill cells of one implant that is wide enough with a site to spare at each
# end, so that no new cell abuts a padded flop; the new cell takes the flavour of the fill it replaces,
# which the release chose to match its neighbours
set site_width [[[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R] getWidth]
proc take_fill {width x y} {
  global fill_rows removed_fill site_width
  set width [expr {$width + 2 * $site_width}]
  set best {}
  set best_distance 40000
  dict for {row cells} $fill_rows {
    if {abs($row - $y) >= $best_distance} continue
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $cells $first] start end inst
      set distance [expr {abs($start - $x) + abs($row - $y)}]
      if {$distance >= $best_distance} continue
      set flavour [lindex [split [[$inst getMaster] getName] _] end]
      set run [list $first]
      set last $first
      while {$end - $start < $width && $last + 1 < $count} {
        lassign [lindex $cells [expr {$last + 1}]] next_start next_end next_inst
        if {$next_start != $end || [lindex [split [[$next_inst getMaster] getName] _] end] ne $flavour} break
        incr last
        set end $next_end
        lappend run $last
      }
      if {$end - $start >= $width} {
        set best [list $row $first $last $start $flavour [$inst getOrient]]
        set best_distance $distance
      }
    }
  }
  if {![llength $best]} { error "eco: no fill of [expr {$width / 1000.0}] um near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])" }
  lassign $best row first last start flavour orient
  set cells [dict get $fill_rows $row]
  foreach item [lrange $cells $first $last] {
    set inst [lindex $item 2]
    lappend removed_fill [plain_name $inst]
    odb::dbInst_destroy $inst
  }
  dict set fill_rows $row [lreplace $cells $first $last]
  return [list [expr {$start + $site_width}] $row $flavour $orient]
}

# a new cell beside the instance it joins, with its output net
set added_cells {}
set added_nets {}
set touched_nets {}
set removed_fill {}
proc add_cell {name type near inputs} {
  global block added_cells added_nets
  set box [$near getBBox]
  set width [[[ord::get_db] findMaster ${type}_ASAP7_75t_R] getWidth]
  lassign [take_fill $width [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]] x y flavour orient
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_$flavour]
  set inst [odb::dbInst_create $block $master eco_$name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block eco_${name}_out]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  lappend added_cells $inst
  lappend added_nets $output
  return $output
}

proc touch {net} {
  global touched_nets
  if {[lsearch -exact $touched_nets $net] < 0} { lappend touched_nets $net }
}

# counters_read = started && op_table == 5, decoded beside the command registers from their stored
# complements so that their outputs take one small load each; a buffer for each counter drives its bits
set decode_near [register_named {u_ops\.op_table\[1\]\$_DFF[A-Z0-9_]*}]
set table_hit [add_cell table_hit NOR3x1 $decode_near [list A $started_low B $table_low(2) C $table_low(0)]]
set keep_all [add_cell keep NAND2x1 $decode_near [list A $table_hit B $table_low(1)]]
foreach net [list $started_low $table_low(2) $table_low(0) $table_low(1)] { touch $net }

foreach counter {perr malformed} {
  array set bit [set bits($counter)]
  set keep [add_cell ${counter}_keep BUFx4 $bit(8) [list A $keep_all]]

  # bit 0 restarts at the event of the read's own cycle, the reset still first
  set data [pin_net $bit(0) D]
  set reset [reset_in_cone $data 8]
  lassign $reset reset_net active_high
  touch $reset_net
  if {!$active_high} {
    set reset_net [add_cell ${counter}_reset INVx1 $bit(0) [list A $reset_net]]
  }
  touch $pulse_low($counter)
  set restart [add_cell ${counter}_restart NOR3x1 $bit(0) [list A $keep B $pulse_low($counter) C $reset_net]]
  set next [add_cell ${counter}_next0 AO21x1 $bit(0) [list A1 $data A2 $keep B $restart]]
  [$bit(0) findITerm D] connect $next
  touch $data

  # the other bits clear on the read
  for {set index 1} {$index < 16} {incr index} {
    set data [pin_net $bit($index) D]
    set next [add_cell ${counter}_next$index AND2x2 $bit($index) [list A $data B $keep]]
    [$bit($index) findITerm D] connect $next
    touch $data
  }
  array unset bit
}
puts "eco: [llength $added_cells] cells added, [llength $removed_fill] fill cells taken out, [llength $touched_nets] nets touched"

# every other cell held where it is while the new ones are legalised
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# wires of every touched net go, and the router takes them with the new ones
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt -verbose

filler_placement $filler_cells
global_connect
check_placement -verbose

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/route_drc.rpt -verbose 1
run_hook eco_repair

check_placement -verbose
check_antennas -report_file $report_dir/antenna.rpt

set file [open $report_dir/eco_changes.txt w]
puts $file "cells added: [join [lmap inst $added_cells { plain_name $inst }]]"
puts $file "nets added: [join [lmap net $added_nets { $net getName }]]"
puts $file "nets touched: [join [lmap net $touched_nets { $net getName }]]"
puts $file "fill taken out: [join $removed_fill]"
close $file

save_stage $::env(STAGE_OUT)

# physical cells carry no logic and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_OUT).v
puts [stage_usage]
