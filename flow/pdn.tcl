source flow/setup.tcl
source flow/rules.tcl
load_design $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# M5 to M8 stacks land on M6 and M7, so each M5 and M8 strap is centred on the free track midway between
# two reserved ones (pdngen offsets are to strap centres); pitches and the step from a VDD strap to its VSS
# strap are whole reserved periods
proc strap_centre {layer_name} {
  global reserved_every dbu
  set tracks [layer_tracks $layer_name]
  set period [expr {$reserved_every * ([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  list [expr {[lindex $tracks 0] / double($dbu) + $period / 2}] $period
}

# spacing of a strap pair: at least the layer's own for the strap's width over the die
proc strap_spacing {layer_name width period} {
  global dbu
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [[ord::get_db_block] getDieArea]
  set least [expr {[$layer getSpacing [expr {round($width * $dbu)}] [$die dx]] / double($dbu)}]
  expr {ceil(($width + $least) / $period) * $period - $width}
}

lassign [strap_centre M7] m5_offset reserved_period
lassign [strap_centre M6] m8_offset reserved_period
# a grade may move the M8 straps by whole reserved periods, to keep a pair off an edge where the pins cut the
# M5 straps short and pdngen would move the stacks' vias off the free track
if {[info exists m8_strap_shift]} { set m8_offset [expr {$m8_offset + $m8_strap_shift}] }
set m5_spacing [strap_spacing M5 $m5_strap_width $reserved_period]
set m8_spacing [strap_spacing M8 $m8_strap_width $reserved_period]
set m9_spacing [strap_spacing M9 $m9_strap_width $reserved_period]

define_pdn_grid -name core -voltage_domains Core -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# the first M5 pair stands one pitch in from the west edge, so that the via stacks' M4 pads leave the edge
# pins' M4 access free (the router marked corner and end-of-line spacing there with the pair at the edge)
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_spacing -pitch $m5_strap_pitch \
  -offset [expr {$m5_offset + $m5_strap_pitch}]
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_spacing -pitch $m8_strap_pitch \
  -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_spacing -pitch $m9_strap_pitch \
  -offset [expr {$m9_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the kit's single-cut vias keep the M6 and M7 pads of a stack on the free track; pdngen would refuse these
# stacks beside the reserved-track blockages, so those come after the grid
proc single_cut_via {bottom top} {
  foreach via [[ord::get_db_tech] getVias] {
    if {[$via isDefault] && [[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
      return [$via getName]
    }
  }
  error "pdn: the kit has no default via from $bottom to $top"
}
set stack_vias [list [single_cut_via M5 M6] [single_cut_via M6 M7] [single_cut_via M7 M8]]
add_pdn_connect -grid core -layers {M5 M8} -fixed_vias $stack_vias -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macros take the M5 straps on their M4 supply pins
define_pdn_grid -name macros -macro -cells [list $trie_macro $bucket_macro] -voltage_domains Core \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# pdngen carries the top straps 9 nm past the die edge, which the router marks: end them on the edge (the
# lower straps overshoot too, but their via stacks at the edge then leave M3 slivers, so they stay)
set die [$block getDieArea]
set clipped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $top_supply_layer} {
        continue
      }
      set x1 [expr {max([$box xMin], [$die xMin])}]
      set y1 [expr {max([$box yMin], [$die yMin])}]
      set x2 [expr {min([$box xMax], [$die xMax])}]
      set y2 [expr {min([$box yMax], [$die yMax])}]
      if {$x1 != [$box xMin] || $y1 != [$box yMin] || $x2 != [$box xMax] || $y2 != [$box yMax]} {
        odb::dbSBox_create $swire [$box getTechLayer] $x1 $y1 $x2 $y2 [$box getWireShapeType] [$box getDirection]
        odb::dbSBox_destroy $box
        incr clipped
      }
    }
  }
}
puts "pdn: $clipped top straps ended on the die edge"

# block supply pins: every top strap over its whole length, so that the chip's grid can land anywhere on
# it (pdngen's own pins end on the lower straps at the die edge, which the chip cannot reach)
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $top_supply_layer} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr straps
      }
    }
  }
  if {$straps == 0} {
    error "pdn: $net_name has no strap on $top_supply_layer for its pins"
  }
  puts "pdn: $net_name pins on $straps $top_supply_layer straps"
}

save_stage $::env(STAGE_OUT)
