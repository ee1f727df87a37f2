# worst endpoints of a routed database on its extracted wires, for the records: the setup endpoints of each
# clock at the slow corner, the hold endpoints at the fast corner, each with the clock arrival at its launch
# and at its capture, and the stages of the worst setup path
#   DATABASE  routed database          MODE_SDC   constraints of the mode
#   SETUP_COUNT, HOLD_COUNT            endpoints listed (5 and 20 unless given)
source flow/setup.tcl
source flow/reports.tcl
load_design $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set setup_count [expr {[info exists ::env(SETUP_COUNT)] ? $::env(SETUP_COUNT) : 5}]
set hold_count [expr {[info exists ::env(HOLD_COUNT)] ? $::env(HOLD_COUNT) : 20}]
set mode [file rootname [file tail $::env(MODE_SDC)]]

proc object_name {object} {
  if {$object eq "NULL" || $object eq ""} { return - }
  return [get_full_name $object]
}

# clock arrival at a register or macro clock pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\([a-z_]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [format %7.1f [expr {($early + $late) / 2}]]
  }
  return "      -"
}

# the clock pin of the register or macro behind a data pin, or nothing for a port
proc clock_pin_of {pin} {
  if {[$pin is_top_level_port]} { return "" }
  set inst [$pin instance]
  foreach candidate [get_pins -of_objects $inst] {
    if {[get_property $candidate is_clock] && [get_property $candidate direction] eq "input"} { return $candidate }
  }
  return ""
}

# one line an endpoint: slack, clock arrival at the launching and at the capturing register (a dash for a
# port), and the two ends; times in ps
proc endpoint_lines {ends corner} {
  set lines {}
  foreach end $ends {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    set launch [clock_pin_of $start]
    set capture [clock_pin_of $stop]
    lappend lines [format "%7.1f ps  launch %s  capture %s  %s -> %s" [get_property $end slack] \
      [expr {$launch eq "" ? "   port" : [clock_arrival $launch $corner]}] \
      [expr {$capture eq "" ? "   port" : [clock_arrival $capture $corner]}] \
      [object_name $start] [object_name $stop]]
  }
  return $lines
}

puts "timing_endpoints: mode $mode"
foreach clock $clock_ports {
  puts "timing_endpoints: setup slow $clock, worst $setup_count endpoints"
  foreach line [endpoint_lines [find_timing_paths -path_group $clock -path_delay max -corner slow \
                                 -group_path_count $setup_count -endpoint_path_count 1] slow] {
    puts "  $line"
  }
}
puts "timing_endpoints: hold fast, worst $hold_count endpoints of all clocks"
set hold_ends [find_timing_paths -path_delay min -corner fast -group_path_count $hold_count -endpoint_path_count 1 \
                 -sort_by_slack]
foreach line [endpoint_lines [lrange $hold_ends 0 [expr {$hold_count - 1}]] fast] {
  puts "  $line"
}
puts "timing_endpoints: worst setup path of core_clk at the slow corner"
report_checks -path_group core_clk -path_delay max -corner slow -fields {fanout cap slew} -digits 1
puts "timing_endpoints: done"
