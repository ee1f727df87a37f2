source flow/setup.tcl
load_design $::env(DATABASE)
set block [ord::get_db_block]
set report_path $::env(REPORT)
set macro_masters [list $trie_macro $bucket_macro]

proc refuse {text} {
  puts "clock_insertion: $text"
  exit 1
}

# a clock port that still drives register or macro clock pins itself has no tree, and its ideal latency
# would read as zero
foreach clock $clock_ports {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    refuse "no clock port $clock"
  }
  set direct 0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} { incr direct }
  }
  if {$direct} {
    refuse "no clock tree is built: $clock drives $direct clock pins from its port"
  }
}

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  refuse "the database has no routed wires to extract"
}

# nominal latencies on extracted wires, with the derates off because the chip applies its own variation
set ::clock_tree_built 1
read_constraints
unset_timing_derate
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# functional ports only, since the resets are asynchronous and the scan ports are timed in shift mode
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [regexp {^(core_rst_n|apb_presetn|scan_en|scan_in)} $name]} continue
  lappend inputs $port
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} { lappend outputs $port }
}

proc register_kind {inst} {
  global macro_masters
  set master [get_property $inst ref_name]
  if {$master in $macro_masters} { return macro }
  if {[string match ICG* $master]} { return gate }
  return register
}

# port registers of each clock, which capture an input port or launch an output port through logic alone
proc mark_port_register {clock inst side} {
  global port_registers
  set name [get_full_name $inst]
  if {[dict exists $port_registers $clock $name] && [dict get $port_registers $clock $name] ne $side} {
    set side both
  }
  dict set port_registers $clock $name $side
}

set port_registers {}
set gate_enables 0
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port]} continue
  set inst [get_cells -of_objects $pin]
  switch [register_kind $inst] {
    gate { incr gate_enables }
    register { mark_port_register [get_name [get_property $path endpoint_clock]] $inst input }
  }
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 \
                -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {[$pin is_top_level_port]} continue
  set inst [get_cells -of_objects $pin]
  if {[register_kind $inst] eq "register"} {
    mark_port_register [get_name [get_property $path startpoint_clock]] $inst output
  }
}

# latency of the rising edge at a clock pin, midway between early and late
proc latency {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    refuse "$corner: no arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc summary {clock corner group values} {
  if {![llength $values]} {
    return [format "%-9s %-5s %-15s %6d %8s %8s %8s" $clock $corner $group 0 - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%-9s %-5s %-15s %6d %8.1f %8.1f %8.1f" $clock $corner $group [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set lines {}
lappend lines "clock insertion delay from the clock port, rising edge, ps"
lappend lines "nominal delays on extracted wires (no OCV derate), each pin midway between early and late"
lappend lines "database $::env(DATABASE), functional constraints"
lappend lines ""
lappend lines [format "%-9s %-5s %-15s %6s %8s %8s %8s" clock corner group pins mean min max]
foreach clock $clock_ports {
  if {![dict exists $port_registers $clock]} {
    refuse "no port register found on $clock"
  }
  set port_pins {}
  set register_pins {}
  set macro_pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    switch [register_kind $inst] {
      macro { lappend macro_pins $pin }
      register {
        lappend register_pins $pin
        if {[dict exists $port_registers $clock [get_full_name $inst]]} { lappend port_pins $pin }
      }
    }
  }
  if {[llength $port_pins] != [dict size [dict get $port_registers $clock]]} {
    refuse "$clock: [dict size [dict get $port_registers $clock]] port registers, [llength $port_pins] of them on its rising edge"
  }
  foreach corner {slow fast} {
    foreach group {"port registers" "all registers"} pins [list $port_pins $register_pins] {
      lappend lines [summary $clock $corner $group [lmap pin $pins { latency $pin $clock $corner }]]
    }
    lappend lines [summary $clock $corner "SRAMs" [lmap pin $macro_pins { latency $pin $clock $corner }]]
  }
  set counts [dict create input 0 output 0 both 0]
  dict for {name side} [dict get $port_registers $clock] { dict incr counts $side }
  lappend port_counts [format "%s %d from inputs, %d to outputs, %d both" $clock \
    [dict get $counts input] [dict get $counts output] [dict get $counts both]]
}
lappend lines ""
lappend lines "port registers: [join $port_counts {; }]"
lappend lines "clock gate enables reached from ports, not counted: $gate_enables"

set report [open $report_path w]
puts $report [join $lines \n]
close $report
foreach line $lines { puts "clock_insertion: $line" }
puts "clock_insertion: done"
