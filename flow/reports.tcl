# worst and total negative slack of each clock, setup at the slow corner and hold at the fast one
proc slack_lines {} {
  global clock_ports
  set lines {}
  foreach {check corner delay} {setup slow max hold fast min} {
    foreach clock $clock_ports {
      set worst [find_timing_paths -path_group $clock -path_delay $delay -corner $corner -group_path_count 1]
      set total 0.0
      foreach path [find_timing_paths -path_group $clock -path_delay $delay -corner $corner -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
      }
      set slack [expr {[llength $worst] ? [get_property $worst slack] : "inf"}]
      lappend lines [format "%-5s %-4s %-9s wns %8.1f ps  tns %10.1f ps" $check $corner $clock $slack $total]
    }
  }
  return $lines
}

# latency of the rising edge at each register and macro clock pin, midway between early and late
proc sink_latencies {clock corner} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend found [list [get_full_name $pin] [expr {($early + $late) / 2}]]
    }
  }
  return $found
}

# spread of the sink latencies of each clock at each corner, macros counted apart too
proc skew_lines {} {
  global clock_ports
  set lines {}
  foreach corner {slow fast} {
    foreach clock $clock_ports {
      set all {}
      set macros {}
      foreach item [sink_latencies $clock $corner] {
        lassign $item name latency
        lappend all $latency
        if {[string match *u_macro/clk $name]} { lappend macros $latency }
      }
      if {![llength $all]} {
        lappend lines [format "%-4s %-9s no sinks" $corner $clock]
        continue
      }
      set low [tcl::mathfunc::min {*}$all]
      set high [tcl::mathfunc::max {*}$all]
      set line [format "%-4s %-9s sinks %5d  latency %6.1f to %6.1f ps  skew %5.1f ps" \
        $corner $clock [llength $all] $low $high [expr {$high - $low}]]
      if {[llength $macros]} {
        append line [format "  macros %2d at %6.1f to %6.1f ps" [llength $macros] \
          [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
      }
      lappend lines $line
    }
  }
  return $lines
}

# cells without taps, fill and decap, and the share of each threshold flavour among them
proc cell_lines {} {
  set cells 0
  foreach flavour {R L SL} { set count($flavour) 0 }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { incr count($flavour) }
  }
  set line "cells $cells"
  foreach flavour {R L SL} {
    append line [format "  %s %.1f%%" ${flavour}VT [expr {100.0 * $count($flavour) / max($cells, 1)}]]
  }
  return [list $line]
}

proc write_summary {path lines} {
  set summary [open $path w]
  foreach line $lines { puts $summary $line }
  close $summary
  puts [join $lines \n]
}

proc write_timing_reports {path} {
  report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $path
  report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 >> $path
}
