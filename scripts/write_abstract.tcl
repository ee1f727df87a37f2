source flow/settings.tcl
source flow/rules.tcl

read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lassign $die_box die_x0 die_y0 die_x1 die_y1

proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

# coordinates in the abstract are taken from the die's lower left corner
proc rect_line {box} {
  global die_x0 die_y0
  lassign $box x0 y0 x1 y1
  return "      RECT [um [expr {$x0 - $die_x0}]] [um [expr {$y0 - $die_y0}]] [um [expr {$x1 - $die_x0}]] [um [expr {$y1 - $die_y0}]] ;"
}

proc box_union {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]
}

proc box_inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}
}

proc bloat {box distance} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]
}

# layers: a sheet of obstruction over the block on the routing layers up to the top signal layer, the
# shapes themselves above it
set top_signal_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set sheet_layers {}
set upper_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] <= $top_signal_level} {
    lappend sheet_layers [$layer getName]
  } else {
    lappend upper_layers [$layer getName]
  }
}
set largest [expr {max($die_x1 - $die_x0, $die_y1 - $die_y0)}]
foreach layer_name [concat $sheet_layers $upper_layers] {
  set layer [$tech findLayer $layer_name]
  set min_width($layer_name) [$layer getWidth]
  set reach($layer_name) [expr {[$layer getSpacing $largest $largest] - [$layer getSpacing]}]
  set extent($layer_name) $die_box
}

# shapes that no other shape of the list or cover holds, largest first
proc drop_contained {shapes covers} {
  set largest [lsort -integer -decreasing -index 0 [lmap box [lsort -unique $shapes] {
    list [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}] $box
  }]]
  set kept {}
  foreach item $largest {
    set box [lindex $item 1]
    set inside 0
    foreach cover [concat $covers $kept] {
      if {[box_inside $box $cover]} {
        set inside 1
        break
      }
    }
    if {!$inside} { lappend kept $box }
  }
  lsort -integer -index 1 [lsort -integer -index 0 $kept]
}

# pins
set supply_pins {}
set signal_pins {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {![llength $boxes]} {
    error "abstract: [$bterm getName] has no pin shape"
  }
  set entry [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $boxes]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $entry
  } else {
    lappend signal_pins $entry
  }
}

proc side_of {box} {
  global die_x0 die_y0 die_x1 die_y1
  lassign $box x0 y0 x1 y1
  if {$x0 <= $die_x0} { return west }
  if {$x1 >= $die_x1} { return east }
  if {$y0 <= $die_y0} { return south }
  if {$y1 >= $die_y1} { return north }
  return ""
}

# the opening around a signal pin: its shape and the spacing that a wire of the pin's width, run along
# the pin, needs from a minimum-width obstruction
set notches {}
foreach pin $signal_pins {
  lassign $pin name direction use boxes
  foreach item $boxes {
    lassign $item layer_name box
    if {$layer_name ni $sheet_layers || $layer_name in $reserved_layers} {
      error "abstract: $name is on $layer_name, where the abstract has no opening for pins"
    }
    set side [side_of $box]
    if {$side eq ""} {
      error "abstract: $name does not reach the die edge"
    }
    lassign $box x0 y0 x1 y1
    set narrow [expr {max(min($x1 - $x0, $y1 - $y0), $min_width($layer_name))}]
    set spacing [[$tech findLayer $layer_name] getSpacing $narrow [expr {max($x1 - $x0, $y1 - $y0)}]]
    lappend notches [list $layer_name $side [bloat $box $spacing]]
    set extent($layer_name) [box_union $extent($layer_name) $box]
  }
}

# reserved tracks: each channel is the track's minimum-width wire and, on either side, the spacing that
# the layer's table gives two minimum-width shapes over the block's length (0.032 um on M6 and M7, so
# 0.096 um open); the rule check of the routed design keeps the block's own shapes out of it
set channels {}
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set run [expr {$horizontal ? $die_x1 - $die_x0 : $die_y1 - $die_y0}]
  set half [expr {$width / 2 + [$layer getSpacing $width $run]}]
  set tracks [layer_tracks $layer_name]
  set reserved {}
  for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
    lappend reserved [lindex $tracks $index]
  }
  set origin [expr {[lindex $reserved 0] - ($horizontal ? $die_y0 : $die_x0)}]
  set period [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
  dict set channels $layer_name [dict create horizontal $horizontal half $half tracks $reserved \
    origin $origin period $period width $width]
}

# every shape of the block: the extent of each layer, the shapes above the sheets, and the shapes wider
# than the minimum width that a sheet would understate near an opening; chip metal keeps the minimum
# spacing from a sheet, so a wide shape matters when it lies less than the wide-metal spacing less the
# minimum spacing inside the sheet's edge
array set upper_shapes {}
array set wide_shapes {}
set edge_depth [dict create]
foreach notch $notches {
  lassign $notch layer_name side box
  lassign $box x0 y0 x1 y1
  set depth [switch $side {
    west { expr {$x1 - $die_x0} }
    east { expr {$die_x1 - $x0} }
    south { expr {$y1 - $die_y0} }
    north { expr {$die_y1 - $y0} }
  }]
  if {![dict exists $edge_depth $layer_name] || [dict get $edge_depth $layer_name] < $depth} {
    dict set edge_depth $layer_name $depth
  }
}

proc near_opening {layer_name box} {
  global reach edge_depth channels die_x0 die_y0 die_x1 die_y1
  lassign $box x0 y0 x1 y1
  set distance $reach($layer_name)
  if {[dict exists $edge_depth $layer_name]} {
    set distance [expr {$distance + [dict get $edge_depth $layer_name]}]
  }
  if {$x0 < $die_x0 + $distance || $y0 < $die_y0 + $distance || $x1 > $die_x1 - $distance || $y1 > $die_y1 - $distance} {
    return 1
  }
  if {![dict exists $channels $layer_name]} {
    return 0
  }
  dict with channels $layer_name {
    set low [expr {$horizontal ? $y0 : $x0}]
    set high [expr {$horizontal ? $y1 : $x1}]
    set base [expr {$origin + ($horizontal ? $die_y0 : $die_x0)}]
    set first [expr {int(floor(double($low - $half - $reach($layer_name) - $base) / $period))}]
    set count [llength $tracks]
    for {set k [expr {max($first, 0)}]} {$k < $count && $base + $k * $period - $half - $reach($layer_name) < $high} {incr k} {
      if {$base + $k * $period + $half + $reach($layer_name) > $low} {
        return 1
      }
    }
  }
  return 0
}

proc note_shape {layer_name x0 y0 x1 y1} {
  global extent upper_shapes wide_shapes min_width
  if {![info exists extent($layer_name)]} return
  set box [list $x0 $y0 $x1 $y1]
  set extent($layer_name) [box_union $extent($layer_name) $box]
  if {$layer_name in $::upper_layers} {
    lappend upper_shapes($layer_name) $box
    return
  }
  if {min($x1 - $x0, $y1 - $y0) > $min_width($layer_name) && [near_opening $layer_name $box]} {
    lappend wide_shapes($layer_name) $box
  }
}

set via_cache [dict create]
proc via_boxes {via} {
  global via_cache
  if {![dict exists $via_cache $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set via_cache $via $boxes
  }
  dict get $via_cache $via
}

proc note_via {via x y} {
  foreach box [via_boxes $via] {
    lassign $box layer_name x0 y0 x1 y1
    note_shape $layer_name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}

foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          note_via $via {*}[$box getViaXY]
        } else {
          note_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        note_via $via {*}[$shape getViaXY]
      } else {
        note_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# macros count as wide metal over their outline on every layer they use
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set layers {}
  foreach box [$master getObstructions] {
    lappend layers [[$box getTechLayer] getName]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set outline [$inst getBBox]
  foreach layer_name [lsort -unique $layers] {
    note_shape $layer_name [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
  }
}

# a sheet less the openings of the pins on its edges: a strip along each edge with pins, cut at each
# opening to the opening's depth, and the rest of the sheet in one piece
proc edge_strips {sheet holes} {
  lassign $sheet sx0 sy0 sx1 sy1
  set depth [dict create west 0 east 0 south 0 north 0]
  set spans [dict create west {} east {} south {} north {}]
  foreach hole $holes {
    lassign $hole side box
    lassign $box x0 y0 x1 y1
    switch $side {
      west { set span [list $y0 $y1 [expr {$x1 - $sx0}]] }
      east { set span [list $y0 $y1 [expr {$sx1 - $x0}]] }
      south { set span [list $x0 $x1 [expr {$y1 - $sy0}]] }
      north { set span [list $x0 $x1 [expr {$sy1 - $y0}]] }
    }
    dict lappend spans $side $span
    dict set depth $side [expr {max([dict get $depth $side], [lindex $span 2])}]
  }
  set inner [list [expr {$sx0 + [dict get $depth west]}] [expr {$sy0 + [dict get $depth south]}] \
                  [expr {$sx1 - [dict get $depth east]}] [expr {$sy1 - [dict get $depth north]}]]
  set rects [list $inner]
  foreach side {west east south north} {
    set full [dict get $depth $side]
    if {$full == 0} continue
    if {$side in {west east}} {
      set along [list $sy0 $sy1]
    } else {
      set along [list [lindex $inner 0] [lindex $inner 2]]
    }
    set points $along
    foreach span [dict get $spans $side] {
      lassign $span low high
      if {$low < [lindex $along 0] || $high > [lindex $along 1]} {
        error "abstract: a pin opening on the $side edge runs into the corner"
      }
      lappend points $low $high
    }
    set points [lsort -integer -unique $points]
    set spans_sorted [lsort -integer -index 0 [dict get $spans $side]]
    set pieces {}
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
      set low [lindex $points $index]
      set high [lindex $points [expr {$index + 1}]]
      set cover 0
      foreach span $spans_sorted {
        if {[lindex $span 0] > $low} break
        if {[lindex $span 1] >= $high} { set cover [expr {max($cover, [lindex $span 2])}] }
      }
      if {[llength $pieces] && [lindex $pieces end 2] == $cover && [lindex $pieces end 1] == $low} {
        lset pieces end 1 $high
      } else {
        lappend pieces [list $low $high $cover]
      }
    }
    foreach piece $pieces {
      lassign $piece low high cover
      if {$cover >= $full} continue
      switch $side {
        west { lappend rects [list $sx0 $low [expr {$sx0 + $full}] $high] }
        east { lappend rects [list [expr {$sx1 - $full}] $low $sx1 $high] }
        south { lappend rects [list $low $sy0 $high [expr {$sy0 + $full}]] }
        north { lappend rects [list $low [expr {$sy1 - $full}] $high $sy1] }
      }
      if {$cover > 0} {
        switch $side {
          west { lset rects end 0 [expr {$sx0 + $cover}] }
          east { lset rects end 2 [expr {$sx1 - $cover}] }
          south { lset rects end 1 [expr {$sy0 + $cover}] }
          north { lset rects end 3 [expr {$sy1 - $cover}] }
        }
      }
    }
  }
  return $rects
}

# a sheet less the reserved channels, in strips along the tracks
proc channel_strips {sheet channel} {
  lassign $sheet sx0 sy0 sx1 sy1
  dict with channel {
    set low [expr {$horizontal ? $sy0 : $sx0}]
    set high [expr {$horizontal ? $sy1 : $sx1}]
    set rects {}
    foreach track [concat $tracks [list [expr {$high + $half}]]] {
      set stop [expr {min($track - $half, $high)}]
      if {$stop > $low} {
        if {$horizontal} {
          lappend rects [list $sx0 $low $sx1 $stop]
        } else {
          lappend rects [list $low $sy0 $stop $sy1]
        }
      }
      set low [expr {max($low, $track + $half)}]
    }
  }
  return $rects
}

# the obstructions on the sheet layers stand for minimum-width routing, so they carry the layer's
# minimum width as their design-rule width: the technology sets USEMINSPACING OBS OFF, and a router would
# otherwise take each strip at its drawn width and ask the wide-metal spacing (0.072 um on M6 and M7) of
# a wire on a reserved track; the wider shapes near an opening follow at their own width
set obstruction_lines {}
set counts {}
foreach layer_name $sheet_layers {
  set holes {}
  foreach notch $notches {
    if {[lindex $notch 0] eq $layer_name} {
      lappend holes [lrange $notch 1 2]
    }
  }
  if {[dict exists $channels $layer_name]} {
    set rects [channel_strips $extent($layer_name) [dict get $channels $layer_name]]
  } elseif {[llength $holes]} {
    set rects [edge_strips $extent($layer_name) $holes]
  } else {
    set rects [list $extent($layer_name)]
  }
  lappend obstruction_lines "    LAYER $layer_name DESIGNRULEWIDTH [um $min_width($layer_name)] ;"
  foreach rect $rects {
    lappend obstruction_lines [rect_line $rect]
  }
  set wide {}
  if {[info exists wide_shapes($layer_name)]} {
    set wide [drop_contained $wide_shapes($layer_name) {}]
    lappend obstruction_lines "    LAYER $layer_name ;"
    foreach rect $wide {
      lappend obstruction_lines [rect_line $rect]
    }
  }
  dict set counts $layer_name [list [llength $rects] [llength $wide]]
}

# above the sheets each shape is written as drawn, less those inside a pin or another shape
foreach layer_name $upper_layers {
  if {![info exists upper_shapes($layer_name)]} continue
  set covers {}
  foreach pin $supply_pins {
    foreach item [lindex $pin 3] {
      if {[lindex $item 0] eq $layer_name} { lappend covers [lindex $item 1] }
    }
  }
  set kept [drop_contained $upper_shapes($layer_name) $covers]
  if {![llength $kept]} continue
  lappend obstruction_lines "    LAYER $layer_name ;"
  foreach rect $kept {
    lappend obstruction_lines [rect_line $rect]
  }
  dict set counts $layer_name [list 0 [llength $kept]]
}

# signal pins by edge and port, in bit order
proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} { return $index }
  return -1
}
proc port_base {name} {
  regsub {\[[0-9]+\]$} $name {}
}

set placed {}
set groups {}
foreach {side patterns} $pin_sides {
  foreach pattern $patterns {
    set members {}
    foreach pin $signal_pins {
      set name [lindex $pin 0]
      if {[dict exists $placed $name] || ![string match $pattern $name]} continue
      dict set placed $name $side
      dict lappend members [port_base $name] $pin
    }
    dict for {base pins} $members {
      set ordered [lsort -integer -index 0 [lmap pin $pins { list [bit_index [lindex $pin 0]] $pin }]]
      lappend groups [list $side $base [lmap item $ordered { lindex $item 1 }]]
    }
  }
}
foreach pin $signal_pins {
  if {![dict exists $placed [lindex $pin 0]]} {
    error "abstract: [lindex $pin 0] has no side in the floorplan settings"
  }
}

proc pin_lines {pin use} {
  lassign $pin name direction sig_type boxes
  set lines [list "  PIN $name" "    DIRECTION $direction ;" "    USE $use ;"]
  foreach item $boxes {
    lassign $item layer_name box
    lappend lines "    PORT" "      LAYER $layer_name ;" "  [rect_line $box]" "    END"
  }
  return $lines
}

set pin_text {}
foreach pin [lsort -index 0 $supply_pins] {
  lappend pin_text {*}[pin_lines $pin [lindex $pin 2]]
  lappend pin_text "  END [lindex $pin 0]"
}
set bus_table {}
set last_side ""
foreach group $groups {
  lassign $group side base pins
  set first [lindex $pins 0 0]
  set layer_name [lindex $pins 0 3 0 0]
  if {$side ne $last_side} {
    lappend pin_text "  # $side edge"
    set last_side $side
  }
  set bus [expr {[bit_index $first] >= 0}]
  if {$bus} {
    set last [lindex $pins end 0]
    lappend pin_text "  # bus $base, $first to $last"
    lappend bus_table [format "#   %-12s %-34s %-6s %s" $base "$first to $last" $side $layer_name]
  }
  foreach pin $pins {
    set use [expr {[lindex $pin 0] in $clock_ports ? "CLOCK" : "SIGNAL"}]
    lappend pin_text {*}[pin_lines $pin $use]
    if {$bus} {
      lappend pin_text "    PROPERTY bus \"$base\" ;"
    }
    lappend pin_text "  END [lindex $pin 0]"
  }
}

# the file
set header [list \
  "# $design block abstract. Generated from the routed database by `make views-lef`" \
  "# (scripts/write_abstract.tcl), not edited by hand." \
  "#" \
  "# Reserved tracks, open over the whole block for chip routing (offsets from the die origin):" \
  "#   layer  direction   offset    period    tracks  channel"]
foreach layer_name $reserved_layers {
  dict with channels $layer_name {
    lappend header [format "#   %-6s %-11s %-9s %-9s %-7d %s" $layer_name [expr {$horizontal ? "horizontal" : "vertical"}] \
      "[um $origin] um" "[um $period] um" [llength $tracks] "[um [expr {2 * $half}]] um"]
    set track_pitch [expr {$period / $reserved_every}]
  }
}
lappend header \
  "# One track in every $reserved_every of the [um $track_pitch] um grid is reserved, counted from the first. A" \
  "# channel is the track's minimum-width wire with the minimum spacing on either side. The channels" \
  "# fall on the chip's tracks when the block is placed in R0 with its origin a whole number of" \
  "# [um $track_pitch] um pitches from the chip's [join $reserved_layers { and }] track origin." \
  "#" \
  "# Obstructions on [lindex $sheet_layers 0] to [lindex $sheet_layers end] carry the layer's minimum width as their" \
  "# design-rule width, and wider metal near the die edge, a pin or a channel follows at its own" \
  "# width. VDD and VSS are pins over the whole length of every $top_supply_layer strap." \
  "#" \
  "# Buses, each in bit order after a comment with its name:" \
  "#   bus          bits                               edge   layer" \
  {*}$bus_table

set lines $header
lappend lines \
  "" \
  "VERSION 5.8 ;" \
  "BUSBITCHARS \"\[\]\" ;" \
  "DIVIDERCHAR \"/\" ;" \
  "" \
  "UNITS" \
  "  DATABASE MICRONS $dbu ;" \
  "END UNITS" \
  "" \
  "PROPERTYDEFINITIONS" \
  "  PIN bus STRING ;" \
  "END PROPERTYDEFINITIONS" \
  "" \
  "MACRO $design" \
  "  CLASS BLOCK ;" \
  "  FOREIGN $design 0 0 ;" \
  "  ORIGIN 0 0 ;" \
  "  SIZE [um [expr {$die_x1 - $die_x0}]] BY [um [expr {$die_y1 - $die_y0}]] ;" \
  {*}$pin_text \
  "  OBS" \
  {*}$obstruction_lines \
  "  END" \
  "END $design" \
  "" \
  "END LIBRARY"

file mkdir [file dirname $::env(ABSTRACT)]
set out [open $::env(ABSTRACT) w]
puts $out [join $lines \n]
close $out

puts "write_abstract: [llength $signal_pins] signal pins, [llength $supply_pins] supply pins"
foreach layer_name $reserved_layers {
  puts "write_abstract: [llength [dict get $channels $layer_name tracks]] $layer_name tracks open"
}
dict for {layer_name count} $counts {
  puts "write_abstract: $layer_name obstruction: [lindex $count 0] sheet rectangles, [lindex $count 1] drawn shapes"
}
