proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_of {clock_pin} {
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no clock port found behind [[$clock_pin getInst] getName]"
}

# every rising-edge flop but the reset synchronisers becomes its SDFH twin; SE goes to scan_en, SI stays
# open until the chains are stitched after the first placement
proc swap_scan_flops {} {
  global scan_excluded
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    if {[matches_any $name $scan_excluded]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# the second stage behind a synchroniser's first stage, through at most one inverter
proc next_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} { return "" }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} { return $inst }
    if {[string match INV* $master]} {
      foreach second [[[$inst findITerm Y] getNet] getITerms] {
        set after [$second getInst]
        if {[string match SDFH* [[$after getMaster] getName]] && [[$second getMTerm] getName] eq "D"} {
          return $after
        }
      }
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a scan output tied low in the RTL loses its tie (and the port buffer behind it) and takes the chain
proc drive_scan_output {port net} {
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    while {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
      set driver [driver_of $old]
      set next "NULL"
      if {$driver ne ""} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input ne "NULL"} { set next [$input getNet] }
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $old
      set old $next
    }
  }
  $port connect $net
}

# chains by location after the first global placement: each clock gets its own range of scan ports, its
# flops are cut into vertical strips of equal length, and each strip runs down its west half and back up
# its east half, so a chain starts and ends at the north edge; a synchroniser's two stages stay adjacent
proc stitch_scan_chains {} {
  global scan_plan scan_max_length sync_first_stage
  set block [ord::get_db_block]

  set units {}
  set partner {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[matches_any [$inst getName] $sync_first_stage]} {
      set second [next_stage $inst]
      if {$second eq ""} { error "scan: [$inst getName] has no second stage" }
      dict set partner [$second getName] $inst
    }
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $partner [$inst getName]]} {
      set members [list [dict get $partner [$inst getName]] $inst]
    } elseif {[matches_any [$inst getName] $sync_first_stage]} {
      continue
    } else {
      set members [list $inst]
    }
    set clock [clock_of [$inst findITerm CLK]]
    dict lappend units $clock [list {*}[centre $inst] $members]
  }

  set chain 0
  foreach {clock count} $scan_plan {
    if {![dict exists $units $clock]} { error "scan: no scan flops on $clock" }
    set clock_units [lsort -integer -index 0 [dict get $units $clock]]
    set total 0
    foreach unit $clock_units { incr total [llength [lindex $unit 2]] }
    if {$total > $count * $scan_max_length} {
      error "scan: $total flops on $clock need more than the $count chains planned"
    }
    set remaining $total
    set strip {}
    set length 0
    set filled 0
    set last [expr {[llength $clock_units] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
      set unit [lindex $clock_units $index]
      lappend strip $unit
      incr length [llength [lindex $unit 2]]
      set chains_left [expr {$count - $filled}]
      if {$index < $last && ($chains_left == 1 || $length * $chains_left < $remaining)} continue

      set half [expr {[llength $strip] / 2}]
      set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
      set up [lsort -integer -index 1 [lrange $strip $half end]]
      set flops {}
      foreach member [concat $down $up] { lappend flops {*}[lindex $member 2] }
      if {[llength $flops] > $scan_max_length} { error "scan: chain $chain on $clock has [llength $flops] flops" }
      connect_chain $chain $flops
      incr chain
      incr filled
      incr remaining -$length
      set strip {}
      set length 0
    }
    if {$filled != $count} { error "scan: $clock got $filled chains, planned $count" }
  }
  puts "scan: $chain chains stitched"
}

proc connect_chain {chain flops} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_in\[$chain\]]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $port connect $net
  }
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
    set net [net_of [$flop findITerm QN]]
  }
  drive_scan_output [$block findBTerm scan_out\[$chain\]] $net
}

# scan_en reaches every scan flop and clock gate: a tree of buffers, each driving at most
# scan_enable_fanout loads cut by halving the longer side of their box, built level by level up to the port
proc split_by_place {items fanout} {
  if {[llength $items] <= $fanout} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_by_place [lrange $sorted $half end] $fanout]
}

proc buffer_scan_enable {} {
  global scan_enable_buffer scan_enable_fanout
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_enable_buffer]
  set root [[$block findBTerm scan_en] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  set level 0
  set buffers 0
  while {[llength $loads] > $scan_enable_fanout} {
    set inputs {}
    set index 0
    foreach group [split_by_place $loads $scan_enable_fanout] {
      set name scan_enable_${level}_$index
      set net [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach item $group {
        lassign $item item_x item_y iterm
        $iterm disconnect
        $iterm connect $net
        incr x $item_x
        incr y $item_y
      }
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      lappend inputs [list {*}[$buffer getLocation] [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set loads $inputs
    incr level
  }
  foreach item $loads {
    set iterm [lindex $item 2]
    if {[$iterm getNet] ne $root} {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $root
    }
  }
  puts "scan: scan_en tree of $buffers buffers in $level levels"
}
