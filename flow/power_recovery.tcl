# worst setup slack at the slow corner and hold slack at the fast one, over all clocks
proc worst_slacks {} {
  set worst {}
  foreach {delay corner} {max slow min fast} {
    set slack 1e30
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    lappend worst $slack
  }
  return $worst
}

# pins whose slew or load is over its limit
proc limit_violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

# logic cells at the low and super-low thresholds that have a regular-threshold twin of the same footprint,
# with the worst setup slack at their outputs. Clock tree cells, clock gates and cells under dont_touch keep
# their thresholds
proc threshold_candidates {} {
  set db [ord::get_db]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base]} continue
    if {[$inst isDoNotTouch] || [string match ICG* $base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} continue
    set outputs {}
    set clock 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
      lappend outputs [$iterm getName /]
    }
    if {$clock || ![llength $outputs]} continue
    lappend candidates [list $inst $master $twin $outputs]
  }
  return $candidates
}

proc output_slack {outputs} {
  set worst 1e30
  foreach name $outputs {
    set slack [get_property [get_pins $name] slack_max]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# swapped cells of a round that lie on paths under the setup margin go back, for a few passes; returns the
# cells that stay
proc keep_setup {round margin} {
  set pass 0
  while {[lindex [worst_slacks] 0] < $margin && [incr pass] <= 20} {
    set names {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        dict set names [string map {\\ {}} [get_full_name [get_property [get_property $point pin] instance]]] 1
      }
    }
    set kept {}
    foreach candidate $round {
      if {[dict exists $names [string map {\\ {}} [[lindex $candidate 0] getName]]]} {
        [lindex $candidate 0] swapMaster [lindex $candidate 1]
      } else {
        lappend kept $candidate
      }
    }
    if {[llength $kept] == [llength $round]} break
    set round $kept
  }
  return $round
}

# moves logic cells to the regular threshold where their setup slack is over the margin by a floor, in
# rounds from the largest floor down. Cells of a round on paths under the margin go back, so every path
# through a moved cell keeps the margin, and a round that leaves the worst setup slack worse than before
# or hold under zero goes back whole. A cell whose output then breaks a slew or load limit goes back to
# its old threshold
proc recover_thresholds {margin floors} {
  set candidates [threshold_candidates]
  lassign [worst_slacks] setup hold
  set worst_before $setup
  set before [limit_violators]
  puts [format "threshold recovery: %d candidates, setup %.1f ps, hold %.1f ps" [llength $candidates] $setup $hold]

  set moved {}
  foreach floor $floors {
    set round {}
    foreach candidate $candidates {
      if {[output_slack [lindex $candidate 3]] > $margin + $floor} {
        [lindex $candidate 0] swapMaster [lindex $candidate 2]
        lappend round $candidate
      }
    }
    set round [keep_setup $round $margin]
    lassign [worst_slacks] setup hold
    if {$setup < min($margin, $worst_before) - 0.05 || $hold < 0} {
      foreach candidate $round { [lindex $candidate 0] swapMaster [lindex $candidate 1] }
      set round {}
    }
    set moved [concat $moved $round]
    set left {}
    foreach candidate $candidates {
      if {$candidate ni $round} { lappend left $candidate }
    }
    set candidates $left
    puts [format "threshold recovery: above %s ps, %d cells moved in all (setup %.1f ps, hold %.1f ps)" \
      $floor [llength $moved] $setup $hold]
  }

  set restored 0
  foreach pin [limit_violators] {
    if {$pin in $before} continue
    foreach candidate $moved {
      if {$pin in [lindex $candidate 3]} {
        [lindex $candidate 0] swapMaster [lindex $candidate 1]
        incr restored
      }
    }
  }
  lassign [worst_slacks] setup hold
  puts [format "threshold recovery: %d cells moved, %d taken back for limits, setup %.1f ps, hold %.1f ps" \
    [expr {[llength $moved] - $restored}] $restored $setup $hold]
}
