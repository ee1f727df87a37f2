source flow/setup.tcl
load_design $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set block [ord::get_db_block]
set report [open $::env(REPORT) w]
set leaf clknet_leaf_6_apb_pclk

proc line {args} {
  puts $::report [join $args " "]
}

# worst slack of the paths through or to a pin, or "-" where none is timed
proc worst {how pin delay scene} {
  set paths [find_timing_paths $how $pin -path_delay $delay -scene $scene -group_path_count 1]
  if {![llength $paths]} { return "- - -" }
  set path [lindex $paths 0]
  list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# the leaf that clocks the new register: worst slew and the arrival of apb_pclk's rising edge at each sink
set net [$block findNet $leaf]
line leaf $leaf sinks [expr {[llength [$net getITerms]] - 1}]
foreach iterm [$net getITerms] {
  set pin [get_pins [$iterm getName]]
  if {[$iterm isOutputSignal]} {
    line slew [get_full_name $pin] [format %.1f [get_property $pin slew_max]]
    continue
  }
  foreach scene {slow fast} {
    with_output_to_variable text { report_arrival -scene $scene -digits 1 $pin }
    if {![regexp {\(apb_pclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "eco2_paths: no arrival of apb_pclk at [get_full_name $pin]"
    }
    line arrival $scene [get_full_name $pin] $early $late [format %.1f [get_property $pin slew_max]]
  }
}

# paths through every pin that the change touched, new or old
foreach name [split [string trim $::env(PINS)]] {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    line through $name absent
    continue
  }
  line through $name setup slow {*}[worst -through $pins max slow] hold fast {*}[worst -through $pins min fast]
}

# the APB ports whose drivers or receivers gained load
foreach port [split [string trim $::env(PORTS)]] {
  set object [get_ports $port]
  set how [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  line port $port setup slow {*}[worst $how $object max slow] hold fast {*}[worst $how $object min fast]
}

line done
close $report
puts "eco2_paths: done"
