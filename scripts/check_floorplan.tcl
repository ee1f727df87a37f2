source flow/settings.tcl
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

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
set core [$block getCoreArea]
set die [$block getDieArea]
set violations 0

proc violation {rule text} {
  global violations
  puts "check_floorplan: $rule: $text"
  incr violations
}

proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

proc plain {name} {
  string map {\\ {}} $name
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}

# utilization
set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set used [expr {$area / $core_area}]
if {$used < $utilization - $utilization_below || $used > $utilization + $utilization_above} {
  violation utilization [format "%.1f%% of the core, target %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
}
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - $aspect) > 0.01} {
  violation outline [format "width over height %.3f, target %.2f" $ratio $aspect]
}
puts [format "check_floorplan: %d cells and %d macros use %.1f%% of a %s x %s um core" \
  [llength $cells] [llength $macros] [expr {100 * $used}] [um [$core dx]] [um [$core dy]]]

# macros: inside the core, on the grid, in R0 facing an MY partner across a channel, three rows with the
# outer ones flush with the core edge
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    violation macro_outside "$name"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    violation macro_grid "$name at [um [$box xMin]] [um [$box yMin]]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    violation macro_status "$name is [$inst getPlacementStatus]"
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    violation macro_orientation "$name in $orient"
    continue
  }
  set row_ok [expr {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]}]
  set partner ""
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] &&
        [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      violation macro_overlap "$name and [plain [$other getName]]"
    }
    if {[$other_box yMin] != [$box yMin]} continue
    if {$orient eq "MY" && [$other getOrient] eq "R0"} {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
    } elseif {$orient eq "R0" && [$other getOrient] eq "MY"} {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
    } else {
      continue
    }
    if {$gap > 0 && $gap <= $max_facing_channel * $dbu} { set partner $other }
  }
  if {$partner eq ""} {
    violation macro_facing "$name ($orient) faces no partner across a channel"
  }
  if {!$row_ok} {
    set macro_height [$box getDY]
    set below [expr {[$box yMin] - [$core yMin] - $macro_height}]
    set above [expr {[$core yMax] - [$box yMax] - $macro_height}]
    if {$below < $min_channel_height * $dbu || $above < $min_channel_height * $dbu} {
      violation macro_row "$name leaves channels of [um $below] and [um $above] um"
    }
  }
}

# macro keep-outs: no cell within the halo of a macro
set cell_boxes {}
foreach cell $cells {
  set box [$cell getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cell]
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach item $cell_boxes {
    lassign $item cx0 cy0 cx1 cy1 cell
    if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} {
      violation keep_out "[plain [$cell getName]] within $macro_halo um of [plain [$inst getName]]"
    }
  }
}

# pins: each port on the edge that the settings give it, on that edge's layer
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set side $edge }
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || ![llength $pins]} {
    violation pin_side "$name has no side or no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        west  { set ok [expr {[$box xMin] == [$die xMin]}] }
        east  { set ok [expr {[$box xMax] == [$die xMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
        north { set ok [expr {[$box yMax] == [$die yMax]}] }
      }
      set want [expr {$side in {west east} ? $edge_pin_layer : $north_south_pin_layer}]
      if {!$ok} { violation pin_side "$name not on the $side edge" }
      if {$layer ne $want} { violation pin_layer "$name on $layer, not $want" }
    }
  }
}

# routing layers: every fourth track of the reserved layers blocked, no supply shape on a reserved track,
# signal wires within the signal layers and supply pins on the top supply layer
lassign [split $signal_layers -] lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set track_grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    dict set blocked [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}] 1
  }
  set missing 0
  set index 0
  foreach track $tracks {
    if {$index % $reserved_every == 0 && ![dict exists $blocked $track]} { incr missing }
    incr index
  }
  if {$missing} { violation reserved_tracks "$missing reserved $layer_name tracks are not blocked" }

  set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set period [expr {$reserved_every * ([lindex $tracks 1] - [lindex $tracks 0])}]
  set first [lindex $tracks 0]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set extents {}
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          lassign [$box getViaXY] x y
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] ne $layer} continue
            lappend extents {*}[expr {$horizontal ? [list [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]] \
                                                  : [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]}]
          }
        } elseif {[$box getTechLayer] eq $layer} {
          set extents [expr {$horizontal ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
        }
        foreach {low high} $extents {
          set nearest [expr {$first + round(double(($low + $high) / 2 - $first) / $period) * $period}]
          foreach track [list [expr {$nearest - $period}] $nearest [expr {$nearest + $period}]] {
            if {$track + $keep > $low && $track - $keep < $high} {
              violation reserved_tracks "[$net getName] shape on $layer_name at [um $low] to [um $high] crosses a reserved track"
            }
          }
        }
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne $top_supply_layer} {
            violation supply_pin "[$net getName] pin on [[$box getTechLayer] getName]"
          }
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level < $lowest_level || $level > $highest_level} {
      violation signal_layer "[$net getName] routed on [$layer getName]"
      break
    }
  }
}

# scan chains: from each scan input through SI pins to its scan output, at most the longest allowed, one
# clock, on the ports that the plan gives that clock, not ending on a synchroniser's first stage, and
# every flop but the excluded ones on exactly one chain
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend found {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc scan_output_behind {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set found [scan_output_behind [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set plan {}
set chain 0
foreach {clock count} $scan_plan {
  for {set index 0} {$index < $count} {incr index} {
    dict set plan $chain $clock
    incr chain
  }
}

set on_chain {}
set stitched 0
dict for {chain clock} $plan {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    violation scan "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  set ended ""
  while {1} {
    set inputs {}
    foreach iterm [loads_through_buffers $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend inputs $iterm }
    }
    if {[llength $inputs] > 1} {
      violation scan "chain $chain forks after [expr {$last eq "" ? "scan_in" : [plain [$last getName]]}]"
      break
    }
    if {![llength $inputs]} {
      set ended [scan_output_behind $net]
      break
    }
    set flop [[lindex $inputs 0] getInst]
    if {[dict exists $on_chain $flop]} {
      violation scan "[plain [$flop getName]] is on chains [dict get $on_chain $flop] and $chain"
      break
    }
    dict set on_chain $flop $chain
    incr length
    dict set clocks [clock_port $flop] 1
    set last $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {$ended ne "scan_out\[$chain\]"} {
    violation scan "chain $chain ends at [expr {$ended eq "" ? "no scan output" : $ended}]"
  }
  if {$length > $scan_max_length} {
    violation scan "chain $chain holds $length flops, more than $scan_max_length"
  }
  if {[dict size $clocks] != 1} {
    violation scan "chain $chain mixes clocks [dict keys $clocks]"
  } elseif {[dict keys $clocks] ne $clock} {
    violation scan "chain $chain is on [dict keys $clocks], planned on $clock"
  }
  if {$last ne "" && [string match $sync_first_stage [plain [$last getName]]]} {
    violation scan "chain $chain ends on the synchroniser stage [plain [$last getName]]"
  }
  incr stitched $length
}
# a routed database also holds flops placed off the chains on purpose (spare flops), which the caller names
set extra_excluded [expr {[info exists ::env(SCAN_EXCLUDED)] ? $::env(SCAN_EXCLUDED) : {}}]
set off_chains 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} continue
  set name [plain [$inst getName]]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} continue
  foreach pattern $extra_excluded {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    incr off_chains
    continue
  }
  if {![string match SDF* $master]} {
    violation scan "$name is a $master, not a scan flop"
  } elseif {![dict exists $on_chain $inst]} {
    violation scan "$name is on no chain"
  }
}
puts "check_floorplan: $stitched flops on [dict size $plan] chains"
if {[llength $extra_excluded]} {
  puts "check_floorplan: $off_chains flops off the chains by name ($extra_excluded)"
}

if {$violations} {
  puts "check_floorplan: FAIL, $violations violations"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
