# endpoint classes of a routed database whose setup slack at the slow corner is under a bound, with where the
# time of each class's worst path goes: the launch's clock-to-output, the cells and wires of the data path,
# setup and uncertainty, and the clock term split into the skew of the mean arrivals, the spread of early and
# late arrivals (the derates, and the timer's own early and late delays that remain with the derates taken
# off) and the clock reconvergence credit, which gives back the spread on the part of the tree that launch and
# capture share
#   DATABASE  routed database       MODE_SDC  constraints of the mode
#   BOUND_PS  slack bound           BUDGET    file written
source flow/setup.tcl
load_design $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set bound $::env(BOUND_PS)

# an instance or port name with every index turned into a star, and the synthesis suffix of registers dropped
proc class_name {pin} {
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
  } else {
    set name [get_full_name [$pin instance]]
  }
  regsub {\$_[A-Z_]+_$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {^_[0-9]+_$} $name {_*_} name
  return $name
}

# the lines of one path's report, from the launch clock to the slack
proc path_report {start end} {
  # a macro's path starts at a data output, which is no startpoint: the path is taken through it
  set from [expr {[$start is_top_level_port] || [get_property $start is_clock] ? "-from" : "-through"}]
  with_output_to_variable text {
    report_checks $from $start -to $end -path_delay max -corner slow -fields {input_pin} -digits 2
  }
  return $text
}

# figures of a path report: the launch and capture clock latencies, the reconvergence credit, uncertainty,
# setup, and the data path's clock-to-output, cell and wire delays and logic levels
proc path_figures {text} {
  set figures [dict create launch 0 capture 0 credit 0 uncertainty 0 setup 0 clock_to_output 0 cells 0 wires 0 \
                 levels 0 slack 0]
  set latencies {}
  set in_data 0
  set first_output 1
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $line -> delay]} {
      lappend latencies $delay
      if {[llength $latencies] == 1} { set in_data 1 }
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
      dict set figures credit $delay
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $line -> delay]} {
      dict set figures uncertainty [expr {-$delay}]
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+library setup time} $line -> delay]} {
      dict set figures setup [expr {-$delay}]
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+slack} $line -> slack]} {
      dict set figures slack $slack
      continue
    }
    if {[regexp {data arrival time} $line]} {
      set in_data 0
      continue
    }
    if {!$in_data} continue
    if {![regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)} $line -> delay pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      # a port: its delay is the input's outside budget, counted with the cells
      dict set figures clock_to_output [expr {[dict get $figures clock_to_output] + $delay}]
      set first_output 0
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      if {[get_property $pin is_clock]} continue
      dict set figures wires [expr {[dict get $figures wires] + $delay}]
    } elseif {$first_output} {
      dict set figures clock_to_output $delay
      set first_output 0
    } else {
      dict set figures cells [expr {[dict get $figures cells] + $delay}]
      dict incr figures levels
    }
  }
  if {[llength $latencies] == 2} {
    dict set figures launch [lindex $latencies 0]
    dict set figures capture [lindex $latencies 1]
  }
  return $figures
}

# the endpoints under the bound, each with its worst path, grouped by class of start and end
set ends [find_timing_paths -path_delay max -corner slow -slack_max $bound -group_path_count 1000000 \
            -endpoint_path_count 1]
set classes [dict create]
foreach end $ends {
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  set key "[class_name $start] -> [class_name $stop]"
  set slack [get_property $end slack]
  if {![dict exists $classes $key]} {
    dict set classes $key [dict create count 0 worst $slack start $start end $stop \
                            clock [get_name [get_property $end endpoint_clock]]]
  }
  dict with classes $key {
    incr count
    if {$slack < $worst} {
      set worst $slack
      set start $start
      set end $stop
    }
  }
}

# the clock pin of the register or macro behind a pin, or nothing for a port
proc clock_pin_of {pin} {
  if {[$pin is_top_level_port]} { return "" }
  foreach candidate [get_pins -of_objects [$pin instance]] {
    if {[get_property $candidate is_clock] && [get_property $candidate direction] eq "input"} { return $candidate }
  }
  return ""
}

# early and late arrival of the rising clock edge at a clock pin, or nothing for a port
proc clock_arrivals {pin} {
  if {$pin eq ""} { return "" }
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\([a-z_]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "slack_budget: no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# each class's worst path with the derates as constrained, with the early and late clock arrivals at its
# launch and capture; then the arrivals again with every derate taken off
set rows {}
dict for {key class} $classes {
  dict set classes $key figures [path_figures [path_report [dict get $class start] [dict get $class end]]]
  dict set classes $key launch_pin [clock_pin_of [dict get $class start]]
  dict set classes $key capture_pin [clock_pin_of [dict get $class end]]
  dict set classes $key launch_arrivals [clock_arrivals [dict get $classes $key launch_pin]]
  dict set classes $key capture_arrivals [clock_arrivals [dict get $classes $key capture_pin]]
}
unset_timing_derate
dict for {key class} $classes {
  set figures [dict get $class figures]
  set launch [dict get $class launch_arrivals]
  set capture [dict get $class capture_arrivals]
  if {$launch eq "" || $capture eq ""} {
    # a port: its budget counts from the mean register arrival, and the clock term is not split
    set split ""
  } else {
    set launch_nominal [clock_arrivals [dict get $class launch_pin]]
    set capture_nominal [clock_arrivals [dict get $class capture_pin]]
    lassign $launch launch_early launch_late
    lassign $capture capture_early capture_late
    set skew [expr {($launch_early + $launch_late) / 2 - ($capture_early + $capture_late) / 2}]
    set spread [expr {($launch_late - $launch_early) / 2 + ($capture_late - $capture_early) / 2}]
    set own [expr {([lindex $launch_nominal 1] - [lindex $launch_nominal 0]) / 2 + \
                   ([lindex $capture_nominal 1] - [lindex $capture_nominal 0]) / 2}]
    set split [list $skew $spread [expr {$spread - $own}] $own]
  }
  lappend rows [list [dict get $class worst] $key [dict get $class count] [dict get $class clock] $figures $split \
                  [get_full_name [dict get $class start]] [get_full_name [dict get $class end]]]
}
set rows [lsort -real -index 0 $rows]

set out [open $::env(BUDGET) w]
puts $out "slack_budget: [llength $ends] endpoints under $bound ps of setup slack at the slow corner, in [llength $rows] classes"
puts $out "slack_budget: database $::env(DATABASE), constraints $::env(MODE_SDC); times in ps"
puts $out "slack_budget: clock term = launch latency (late) - capture latency (early) - credit"
puts $out "slack_budget:   = skew of the mean arrivals + spread of early and late - credit, the spread being the"
puts $out "slack_budget:     derates and the timer's own early and late delays, which remain with the derates off"
set total_endpoints 0
foreach row $rows {
  lassign $row worst key count clock figures split start end
  incr total_endpoints $count
  puts $out ""
  puts $out [format "class %s" $key]
  puts $out [format "  clock %s, endpoints %d, worst slack %.1f" $clock $count $worst]
  puts $out [format "  worst path %s -> %s" $start $end]
  puts $out [format "  data: clock-to-output %.1f, %d levels, cells %.1f, wires %.1f; setup %.1f, uncertainty %.1f" \
    [dict get $figures clock_to_output] [dict get $figures levels] [dict get $figures cells] \
    [dict get $figures wires] [dict get $figures setup] [dict get $figures uncertainty]]
  set term [expr {[dict get $figures launch] - [dict get $figures capture] - [dict get $figures credit]}]
  if {$split eq ""} {
    puts $out [format "  clock: launch %.1f, capture %.1f, credit %.1f; term %.1f (a port: counted from the mean arrival)" \
      [dict get $figures launch] [dict get $figures capture] [dict get $figures credit] $term]
  } else {
    lassign $split skew spread derate own
    puts $out [format "  clock: launch %.1f, capture %.1f; term %.1f = skew %.1f + spread %.1f (derate %.1f, own %.1f) - credit %.1f" \
      [dict get $figures launch] [dict get $figures capture] $term $skew $spread $derate $own [dict get $figures credit]]
  }
}
puts $out ""
puts $out "slack_budget: done, $total_endpoints endpoints"
close $out
puts "slack_budget: done"
