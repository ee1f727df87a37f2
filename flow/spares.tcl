proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name" }
  return $master
}

proc spare_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# registers and other cells of a unit by the prefix of their names, as the centres of their boxes
proc unit_points {prefix} {
  set points {}
  set length [string length $prefix]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![string equal -length $length $prefix [plain_name $inst]]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc nearest_centre {point centres} {
  lassign $point x y
  set best 0
  set best_distance inf
  set index 0
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

# k-means on the routing distance, seeded from the point nearest the mean and then each time from the point
# farthest from every seed so far
proc spread_centres {points count} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set mean [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set first [lindex $points 0]
  foreach point $points {
    if {[lindex [nearest_centre $point [list $mean]] 1] < [lindex [nearest_centre $first [list $mean]] 1]} {
      set first $point
    }
  }
  set centres [list $first]
  while {[llength $centres] < $count} {
    set farthest [lindex $points 0]
    set farthest_distance -1
    foreach point $points {
      set distance [lindex [nearest_centre $point $centres] 1]
      if {$distance > $farthest_distance} {
        set farthest $point
        set farthest_distance $distance
      }
    }
    lappend centres $farthest
  }

  for {set round 0} {$round < 30} {incr round} {
    set sums {}
    foreach point $points {
      set index [lindex [nearest_centre $point $centres] 0]
      dict lappend sums $index $point
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      if {![dict exists $sums $index]} {
        lappend moved [lindex $centres $index]
        continue
      }
      set members [dict get $sums $index]
      set x [expr {[tcl::mathop::+ {*}[lmap point $members { lindex $point 0 }]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $members { lindex $point 1 }]] / [llength $members]}]
      lappend moved [list $x $y]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  return $centres
}

# the fewest clusters that bring the planned share of a unit's cells within reach of one. Each centre then
# moves onto the nearest of those cells, since the mean of a unit that straddles a macro lies on the macro
proc cluster_count {points} {
  global spare_reach spare_share
  set reach [expr {$spare_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set cut [expr {int($spare_share * ([llength $points] - 1))}]
  for {set count 1} {$count <= [llength $points]} {incr count} {
    set centres [spread_centres $points $count]
    set distances [lsort -real [lmap point $points { lindex [nearest_centre $point $centres] 1 }]]
    if {[lindex $distances $cut] <= $reach} break
  }
  return [expr {min($count, [llength $points])}]
}

# whether the moved centres of so many clusters still bring the planned share within reach, less a margin
# for the spread of a cluster's cells and their legalisation
proc reach_kept {points count margin} {
  global spare_reach spare_share
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cut [expr {int($spare_share * ([llength $points] - 1))}]
  set centres [cluster_centres $points $count]
  set distances [lsort -real [lmap point $points { lindex [nearest_centre $point $centres] 1 }]]
  expr {[lindex $distances $cut] <= ($spare_reach - $margin) * $dbu}
}

proc cluster_centres {points count} {
  snap_centres $points [spread_centres $points $count]
}

proc snap_centres {points centres} {
  set snapped {}
  foreach centre $centres {
    set best [lindex $points 0]
    set best_distance inf
    foreach point $points {
      set distance [lindex [nearest_centre $point [list $centre]] 1]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend snapped $best
  }
  return $snapped
}

# registers of a unit by the prefix of their names, as the centres of their boxes: the flops, which the
# spare check counts
proc unit_registers {prefix} {
  set points {}
  set length [string length $prefix]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    if {![string equal -length $length $prefix [plain_name $inst]]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# cover rule: the centres are registers of the unit, taken one at a time, each the one that brings the most
# registers not yet within the radius (um) within it, which is what the spare check counts. Candidates are
# every register of a unit, or an even sample of about 400 in larger units; once all are covered, the
# candidate farthest from the centres so far. Returns the count of centres taken and their list
proc cover_centres {points radius count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {$radius * $dbu}]
  set step [expr {max(1, [llength $points] / 400)}]
  set near {}
  for {set c 0} {$c < [llength $points]} {incr c $step} {
    lassign [lindex $points $c] cx cy
    set within {}
    set index 0
    foreach point $points {
      if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $limit} { lappend within $index }
      incr index
    }
    dict set near $c $within
  }
  set covered [lrepeat [llength $points] 0]
  set centres {}
  set counts {}
  set count_covered 0
  while {[llength $centres] < $count} {
    set best -1
    set best_gain 0
    dict for {c within} $near {
      set gain 0
      foreach index $within { if {![lindex $covered $index]} { incr gain } }
      if {$gain > $best_gain} {
        set best $c
        set best_gain $gain
      }
    }
    if {$best < 0} {
      set best_distance -1
      dict for {c within} $near {
        set distance [lindex [nearest_centre [lindex $points $c] $centres] 1]
        if {$distance > $best_distance} {
          set best $c
          set best_distance $distance
        }
      }
    }
    lappend centres [lindex $points $best]
    foreach index [dict get $near $best] {
      if {![lindex $covered $index]} {
        lset covered $index 1
        incr count_covered
      }
    }
    lappend counts $count_covered
  }
  list $centres $counts
}

# the centres of every unit by the cover rule, in spare_cluster_total clusters: first for each unit the
# fewest that cover the planned share of its registers within the reach less spare_reach_margin, then one
# at a time to the unit with the smallest share so covered. Returns pairs of a unit and its registers and
# centres
proc cover_spare_centres {} {
  global spare_clusters spare_reach spare_share spare_reach_margin spare_cluster_total
  set radius [expr {$spare_reach - $spare_reach_margin}]
  set unit_registers {}
  set unit_counts {}
  set unit_covered {}
  dict for {unit plan} $spare_clusters {
    set points [unit_registers [lindex $plan 0]]
    if {![llength $points]} { error "spares: no registers under [lindex $plan 0]" }
    dict set unit_registers $unit $points
    set needed [expr {int(ceil($spare_share * [llength $points] - 1e-9))}]
    lassign [cover_centres $points $radius [expr {min(12, [llength $points])}]] centres counts
    set count 1
    foreach covered $counts {
      if {$covered >= $needed} break
      incr count
    }
    if {$count > [llength $counts]} { error "spares: 12 clusters cover less than the share of $unit" }
    dict set unit_counts $unit $count
    dict set unit_covered $unit $counts
  }
  set least [tcl::mathop::+ {*}[dict values $unit_counts]]
  if {$least > $spare_cluster_total} {
    error "spares: the reach takes $least clusters, more than the $spare_cluster_total planned"
  }
  for {set left [expr {$spare_cluster_total - $least}]} {$left > 0} {incr left -1} {
    set best ""
    set best_share 2.0
    dict for {unit count} $unit_counts {
      set covered [lindex [dict get $unit_covered $unit] [expr {$count - 1}]]
      set share [expr {double($covered) / [llength [dict get $unit_registers $unit]]}]
      if {$share < $best_share} {
        set best $unit
        set best_share $share
      }
    }
    dict incr unit_counts $best
  }
  puts "spares: $least clusters cover the share within [format %g $radius] um, [expr {$spare_cluster_total - $least}]\
    more to the units with the smallest share within it"
  set unit_centres {}
  dict for {unit count} $unit_counts {
    set points [dict get $unit_registers $unit]
    lassign [cover_centres $points $radius $count] centres counts
    dict set unit_centres $unit [list $points $centres]
    puts [format "spares: %-9s %5d registers, %d clusters, %.1f%% within %g um" $unit [llength $points] $count \
      [expr {100.0 * [lindex $counts end] / [llength $points]}] $radius]
  }
  return $unit_centres
}

# cells of a cluster side by side from its centre, a few microns to a row, for the legaliser to settle
proc place_in_cluster {inst centre slot} {
  global spare_row_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  lassign $slot offset row
  if {$offset > $spare_row_width * $dbu} {
    set offset 0
    incr row
  }
  lassign $centre x y
  $inst setLocation [expr {round($x + $offset)}] [expr {round($y - $row * [$master getHeight])}]
  $inst setPlacementStatus PLACED
  list [expr {$offset + [$master getWidth]}] $row
}

proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "spares: [$inst getName] has no output"
}

proc cluster_mix {cluster} {
  global spare_clusters spare_mixes
  if {![regexp {^(.+)_[0-9]+$} $cluster -> unit] || ![dict exists $spare_clusters $unit]} {
    error "spares: cluster $cluster belongs to no unit of spare_clusters"
  }
  dict get $spare_mixes [lindex [dict get $spare_clusters $unit] 1]
}

proc insert_spare_gates {} {
  global spare_clusters spare_masters spare_tie
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  set counts {}
  set clusters 0

  # each unit's cells and its fewest clusters; a grade may set spare_centre_rule to cover, which places
  # them by the registers that the reach counts (cover_spare_centres)
  set unit_points {}
  set unit_counts {}
  set unit_centres {}
  if {[info exists ::spare_centre_rule] && $::spare_centre_rule eq "cover"} {
    dict for {unit pair} [cover_spare_centres] {
      lassign $pair points centres
      dict set unit_points $unit $points
      dict set unit_centres $unit $centres
    }
  } else {
    dict for {unit plan} $spare_clusters {
        lassign $plan prefix
      set points [unit_points $prefix]
      if {![llength $points]} { error "spares: no cells under $prefix" }
      dict set unit_points $unit $points
      dict set unit_counts $unit [cluster_count $points]
    }

    # a grade that fixes the number of clusters gives those left first to units whose moved centres miss the
    # reach with spare_reach_margin kept back, then one at a time to the unit with the most cells a cluster
    if {[info exists ::spare_cluster_total]} {
      set least [tcl::mathop::+ {*}[dict values $unit_counts]]
      if {$least > $::spare_cluster_total} {
        error "spares: the reach takes $least clusters, more than the $::spare_cluster_total planned"
      }
      set left [expr {$::spare_cluster_total - $least}]
      dict for {unit count} $unit_counts {
        set points [dict get $unit_points $unit]
        while {$left > 0 && ![reach_kept $points $count $::spare_reach_margin]} {
          incr count
          incr left -1
        }
        dict set unit_counts $unit $count
      }
      set short {}
      dict for {unit count} $unit_counts {
        if {![reach_kept [dict get $unit_points $unit] $count $::spare_reach_margin]} { lappend short $unit }
      }
      puts "spares: $least clusters for the reach, [expr {$::spare_cluster_total - $least - $left}] more for\
        the margin, $left to the fullest units; short of the margin: [expr {[llength $short] ? $short : "none"}]"
      for {} {$left > 0} {incr left -1} {
        set best ""
        set best_load 0.0
        dict for {unit count} $unit_counts {
          set load [expr {double([llength [dict get $unit_points $unit]]) / $count}]
          if {$load > $best_load} {
            set best $unit
            set best_load $load
          }
        }
        dict incr unit_counts $best
      }
    }
    dict for {unit count} $unit_counts {
      dict set unit_centres $unit [cluster_centres [dict get $unit_points $unit] $count]
    }
  }

  dict for {unit plan} $spare_clusters {
    lassign $plan prefix
    set points [dict get $unit_points $unit]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set centres [dict get $unit_centres $unit]
    puts [format "spares: %-9s %5d cells in (%.1f, %.1f) to (%.1f, %.1f) um, %d clusters" $unit [llength $points] \
      [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
      [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}] \
      [llength $centres]]

    set index 0
    foreach centre $centres {
      set cluster ${unit}_$index
      set tie [odb::dbInst_create $block [spare_master $spare_tie] spare_${cluster}_tie_lo]
      set low [odb::dbNet_create $block spare_${cluster}_low]
      [output_of $tie] connect $low
      set slot [place_in_cluster $tie $centre {0 0}]
      lappend added $tie
      dict incr counts tie

      dict for {kind count} [cluster_mix $cluster] {
        if {$kind eq "flop"} continue
        for {set number 0} {$number < $count} {incr number} {
          set inst [odb::dbInst_create $block [spare_master [dict get $spare_masters $kind]] \
            spare_${cluster}_${kind}_$number]
          tie_inputs $inst $low
          set slot [place_in_cluster $inst $centre $slot]
          lappend added $inst
          dict incr counts $kind
        }
      }
      incr index
      incr clusters
    }
  }

  # the ties too, or the repairs would size or buffer them; connections are made first, as odb refuses a
  # connection to a cell that is dont_touch
  set_dont_touch [get_cells [lmap inst $added { $inst getName }]]
  puts "spares: $clusters clusters, [llength $added] cells ([join [lmap {kind count} $counts { list $count $kind }] {, }]),\
    [format %.2f [spare_area $added]] um2"
}

# flops join their cluster beside its tie once the trees stand: the tree builder would take a flop for a
# sink, and one that is dont_touch stops it. Clock and data stay on the tie, so the flops are on no chain
# and no tree, and are free for a new function
proc insert_spare_flops {} {
  global spare_masters
  set block [ord::get_db_block]
  set master [spare_master [dict get $spare_masters flop]]
  set added {}
  foreach tie [$block getInsts] {
    if {![regexp {^spare_(.+)_tie_lo$} [$tie getName] -> cluster]} continue
    set mix [cluster_mix $cluster]
    if {![dict exists $mix flop]} continue
    set low [[output_of $tie] getNet]
    set slot {0 1}
    for {set number 0} {$number < [dict get $mix flop]} {incr number} {
      set flop [odb::dbInst_create $block $master spare_${cluster}_flop_$number]
      tie_inputs $flop $low
      set slot [place_in_cluster $flop [$tie getLocation] $slot]
      lappend added $flop
    }
  }
  detailed_placement
  set spares [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]
  set area [spare_area [lmap name $spares { $block findInst $name }]]
  puts "spares: [llength $added] flops, [format %.2f [spare_area $added]] um2; [llength $spares] spare cells in all,\
    [format %.2f $area] um2"
}
