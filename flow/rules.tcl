proc layer_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { error "rules: $layer_name has no tracks" }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# every fourth track of the reserved layers, counted from the kit's first track, is blocked over the whole
# die for the chip's own routing; each blockage is one minimum-width wire on the track
proc reserve_tracks {} {
  global reserved_layers reserved_every
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer_name $reserved_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set count 0
    set index 0
    foreach track [layer_tracks $layer_name] {
      if {$index % $reserved_every == 0} {
        if {[$layer getDirection] eq "HORIZONTAL"} {
          odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
        } else {
          odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
        }
        incr count
      }
      incr index
    }
    puts "rules: $count $layer_name tracks reserved"
  }
  supply_clear_of_reserved
}

# supply shapes on the reserved layers (the pads of the M5 to M8 stacks) keep a spacing from every
# reserved track
proc supply_clear_of_reserved {} {
  global reserved_layers reserved_every
  set block [ord::get_db_block]
  foreach layer_name $reserved_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set tracks [layer_tracks $layer_name]
    set first [lindex $tracks 0]
    set period [expr {$reserved_every * ([lindex $tracks 1] - $first)}]
    set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set shapes 0
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          foreach {low high} [supply_extent $box $layer $horizontal] {
            set nearest [expr {$first + round(double(($low + $high) / 2 - $first) / $period) * $period}]
            foreach track [list [expr {$nearest - $period}] $nearest [expr {$nearest + $period}]] {
              if {$track + $keep > $low && $track - $keep < $high} {
                error "rules: [$net getName] shape on $layer_name from $low to $high crosses the reserved track at $track"
              }
            }
            incr shapes
          }
        }
      }
    }
    puts "rules: $shapes supply shapes on $layer_name clear of reserved tracks"
  }
}

# extents across the track direction of a wire or a via's shapes on one layer
proc supply_extent {box layer horizontal} {
  set extents {}
  if {![$box isVia]} {
    if {[$box getTechLayer] eq $layer} {
      if {$horizontal} { return [list [$box yMin] [$box yMax]] }
      return [list [$box xMin] [$box xMax]]
    }
    return {}
  }
  set via [$box getBlockVia]
  if {$via eq "NULL"} { set via [$box getTechVia] }
  lassign [$box getViaXY] x y
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] ne $layer} continue
    if {$horizontal} {
      lappend extents [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]
    } else {
      lappend extents [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]
    }
  }
  return $extents
}

# clock nets that reach no register or macro clock pin, the levels above the last buffers, route on the
# trunk layers; signal layers stay as the specification's
proc restrict_clock_trunks {} {
  global signal_layers clock_trunk_layers
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
}

# one site each side of flops, clock gates and cells with five or more signal pins, for every such master
# in the libraries so that cells added by later repairs are covered too
proc pad_cells {} {
  global padding_sites padding_min_signal_pins
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]] || $signals >= $padding_min_signal_pins} {
        lappend padded [$master getName]
      }
    }
  }
  set_placement_padding -masters $padded -left $padding_sites -right $padding_sites
  puts "rules: [llength $padded] masters padded by $padding_sites site each side"
}
