source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$trie_macro.lef
read_lef $platform/lef/$bucket_macro.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set violations 0

proc violation {rule text} {
  global violations
  puts "check_rules: $rule: $text"
  incr violations
}

proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

proc plain {name} {
  string map {\\ {}} $name
}

# routing-layer boxes of a net's wiring as {layer xMin yMin xMax yMax}, via pads included
proc wire_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] ne "ROUTING"} continue
        lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                         [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $boxes
}

proc sbox_boxes {sbox} {
  if {![$sbox isVia]} {
    return [list [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
  }
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} { set via [$sbox getTechVia] }
  lassign [$sbox getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] ne "ROUTING"} continue
    lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                     [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# reserved tracks: every reserved_every-th track of each reserved layer from the first, kept clear of any
# shape by the layer's minimum spacing so that the chip can route a minimum-width wire there
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    violation reserved_track "$layer_name has no tracks"
    continue
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set reserved($layer) [list $horizontal [lindex $tracks 0] \
    [expr {$reserved_every * ([lindex $tracks 1] - [lindex $tracks 0])}] \
    [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]]
}

proc reserved_crossing {box} {
  global reserved
  lassign $box layer x0 y0 x1 y1
  if {![info exists reserved($layer)]} { return "" }
  lassign $reserved($layer) horizontal first period keep
  set low [expr {$horizontal ? $y0 : $x0}]
  set high [expr {$horizontal ? $y1 : $x1}]
  set nearest [expr {$first + round(double(($low + $high) / 2 - $first) / $period) * $period}]
  foreach track [list [expr {$nearest - $period}] $nearest [expr {$nearest + $period}]] {
    if {$track + $keep > $low && $track - $keep < $high} { return $track }
  }
  return ""
}

proc box_text {box} {
  lassign $box layer x0 y0 x1 y1
  return "[$layer getName] ([um $x0], [um $y0]) to ([um $x1], [um $y1])"
}

set net_boxes {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        foreach box [sbox_boxes $sbox] {
          set track [reserved_crossing $box]
          if {$track ne ""} {
            violation reserved_track "supply [$net getName] [box_text $box] is within spacing of the reserved track at [um $track]"
          }
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set boxes [wire_boxes $wire]
  dict set net_boxes $net $boxes
  foreach box $boxes {
    set track [reserved_crossing $box]
    if {$track ne ""} {
      violation reserved_track "[plain [$net getName]] [box_text $box] is within spacing of the reserved track at [um $track]"
    }
  }
}

# clock trunks: the nets of each clock tree that reach no register or macro clock pin route on the trunk
# layers, apart from wire within pin_access_reach of one of their own pins
proc is_sequential {master} {
  if {[$master isBlock]} { return 1 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "CLK" && [$mterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

proc is_clock_gate {master} {
  expr {[is_sequential $master] && [$master findMTerm GCLK] ne "NULL"}
}

lassign [split $clock_trunk_layers -] lowest_trunk
set lowest_trunk_level [[$tech findLayer $lowest_trunk] getRoutingLevel]
set reach [expr {round($pin_access_reach * $dbu)}]
set trunks 0
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    violation clock_trunk "no clock net at port $port"
    continue
  }
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_sequential $master] && ![is_clock_gate $master]} {
        set leaf 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
    if {$leaf} continue
    incr trunks
    if {![dict exists $net_boxes $net]} {
      violation clock_trunk "$port trunk [plain [$net getName]] has no wiring"
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box [dict get $net_boxes $net] {
      lassign $box layer x0 y0 x1 y1
      if {[$layer getRoutingLevel] >= $lowest_trunk_level} continue
      set access 0
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$x0 >= $px0 - $reach && $y0 >= $py0 - $reach && $x1 <= $px1 + $reach && $y1 <= $py1 + $reach} {
          set access 1
          break
        }
      }
      if {!$access} {
        violation clock_trunk "$port trunk [plain [$net getName]] [box_text $box] is more than $pin_access_reach um from its pins"
      }
    }
  }
}

# padding: flops, clock gates and cells with padding_min_signal_pins or more signal pins keep padding_sites
# free sites on each side within their row; fill counts as free, any other cell does not
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padded 0
set cells_by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  dict lappend cells_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {row cells} $cells_by_row {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 x1 inst
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {![is_sequential $master] && $signals < $padding_min_signal_pins} continue
    incr padded
    set keep [expr {$padding_sites * $site_width}]
    foreach step {-1 1} side {left right} {
      for {set other [expr {$index + $step}]} {$other >= 0 && $other < $count} {incr other $step} {
        lassign [lindex $cells $other] ox0 ox1 neighbour
        set gap [expr {$step < 0 ? $x0 - $ox1 : $ox0 - $x1}]
        if {$gap >= $keep} break
        if {[[$neighbour getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        violation padding "[plain [$inst getName]] has [plain [$neighbour getName]] [um $gap] um off its $side side"
      }
    }
  }
}
puts "check_rules: [llength [array names reserved]] reserved layers, $trunks clock trunk nets, $padded padded cells"

if {$violations} {
  puts "check_rules: FAIL, $violations violations"
  exit 1
}
puts "check_rules: PASS"
exit 0
