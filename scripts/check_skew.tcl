source flow/setup.tcl
load_design $::env(DATABASE)
set block [ord::get_db_block]
set limit $::env(SKEW_LIMIT)
set tree_clock core_clk
set failures 0

proc failure {text} {
  global failures
  puts "check_skew: $text"
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_skew: FAIL"
    exit 1
  }
  puts "check_skew: PASS"
  exit 0
}

proc is_repeater {master} {
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

# the clock network from the port: buffers and inverters, clock gates, and the clock pins they reach
set pending [list [[$block findBTerm $tree_clock] getNet]]
set repeaters 0
set widest_fanout 0
set widest_net ""
set macro_pins 0
set register_pins 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $master] || [string match ICG* [$master getName]]} {
      if {[is_repeater $master]} { incr repeaters }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    } elseif {[$master isBlock]} {
      incr macro_pins
      incr sinks
    } else {
      incr register_pins
      incr sinks
    }
  }
  if {$sinks > $widest_fanout} {
    set widest_fanout $sinks
    set widest_net [$net getName]
  }
}
puts "check_skew: $tree_clock reaches $register_pins register and $macro_pins macro clock pins through $repeaters buffers and inverters, at most $widest_fanout on one net"

# an ideal clock shows no skew at all, so a database without a tree fails here: a built tree leaves no
# net with more clock pins than a leaf buffer takes (50 at most after the tree builder, 1347 before it)
set leaf_fanout 128
if {$widest_fanout > $leaf_fanout} {
  failure "no clock tree is built: net $widest_net drives $widest_fanout clock pins"
  finish
}

# nominal latencies: derates off, routed wires extracted, placed ones estimated
set ::clock_tree_built 1
read_constraints
unset_timing_derate
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# latency of the rising edge at each clock pin, at each corner
set pins [all_registers -rise_clock $tree_clock -edge_triggered -clock_pins]
foreach corner {slow fast} {
  set registers {}
  set macros {}
  foreach pin $pins {
    set name [get_full_name $pin]
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($tree_clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
      failure "$corner: no arrival of $tree_clock at $name"
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in [list $trie_macro $bucket_macro]} {
      lappend macros $late
    } else {
      lappend registers $late
    }
  }
  if {[llength $registers] != $register_pins} {
    failure "$corner: [llength $registers] register clock pins timed, $register_pins reached"
  }
  if {[llength $macros] != $macro_pins} {
    failure "$corner: [llength $macros] macro clock pins timed, $macro_pins reached"
  }
  if {![llength $registers] || ![llength $macros]} {
    failure "$corner: no register or macro latency"
    continue
  }
  set all [concat $registers $macros]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set skew [expr {$high - $low}]
  puts [format "check_skew: %s %s registers %d at %.1f to %.1f ps, macros %d at %.1f to %.1f ps" $corner $tree_clock \
    [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  puts [format "check_skew: %s %s skew %.1f ps, limit %s ps" $corner $tree_clock $skew $limit]
  if {$skew > $limit} {
    failure [format "%s: skew %.1f ps over the limit" $corner $skew]
  }
}

finish
