source flow/setup.tcl
load_design $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

proc macro_box {pattern} {
  global block dbu
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [plain_name $inst]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
  }
  error "pins: no macro matches $pattern"
}

# spine between bucket pair columns 2 and 3, horizontal channels between the macro rows
set spine_x0 [lindex [macro_box {g_chan\[5\].u_channel.u_ram1.*}] 2]
set spine_x1 [lindex [macro_box {g_chan\[6\].u_channel.u_ram0.*}] 0]
set south_channel [list [lindex [macro_box {g_chan\[0\].*}] 3] [lindex [macro_box {g_chan\[1\].*}] 1]]
set north_channel [list [lindex [macro_box {g_chan\[1\].*}] 3] [lindex [macro_box {g_chan\[2\].*}] 1]]
set north_row [list [lindex [macro_box {g_chan\[2\].*}] 1] $height]

proc port_bits {patterns} {
  global block
  set bits {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[([0-9]+)\]$} $name -> index
        lappend found [list [expr {[info exists index] ? $index : 0}] $name]
        unset -nocomplain index
      }
    }
    if {![llength $found]} { error "pins: no port matches $pattern" }
    lappend bits {*}[lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
  }
  return $bits
}

# origin and pitch of a layer's tracks across the given edge
proc track_step {edge} {
  global block dbu edge_pin_layer north_south_pin_layer
  if {$edge in {west east}} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $edge_pin_layer]]
    set tracks [$grid getGridY]
  } else {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $north_south_pin_layer]]
    set tracks [$grid getGridX]
  }
  list [expr {[lindex $tracks 0] / double($dbu)}] [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
}

# ports spread evenly over a stretch of one edge, on the tracks of the edge layer, no closer than
# pin_track_step tracks
proc spread_pins {edge ports from to} {
  global width height edge_pin_layer north_south_pin_layer pin_track_step
  set layer [expr {$edge in {west east} ? $edge_pin_layer : $north_south_pin_layer}]
  lassign [track_step $edge] origin pitch
  set count [llength $ports]
  set step [expr {max($pin_track_step * $pitch, ($to - $from) / double($count))}]
  set start [expr {($from + $to) / 2 - $step * ($count - 1) / 2}]
  if {$start < $from - 1e-6} { error "pins: $count ports do not fit between $from and $to on the $edge edge" }
  set index 0
  foreach port $ports {
    set along [expr {$origin + round(($start + $index * $step - $origin) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set pbus_in [port_bits {pbus_in*}]
set pbus_out [port_bits {pbus_out*}]
set half_bus [expr {[llength $pbus_in] / 2}]

# west: key interface beside the key register in the north-west slot, the packet bus in the two channels
spread_pins west [port_bits {key_valid key_ready key_data*}] {*}$north_row
spread_pins west [lrange $pbus_in 0 [expr {$half_bus - 1}]] {*}$south_channel
spread_pins west [lrange $pbus_in $half_bus end] {*}$north_channel

# east: result interface at the east end of the south channel, under the packet bus
lassign $south_channel south_bottom south_top
set result_ports [port_bits {result_valid result_ready result_data*}]
set result_top [expr {$south_bottom + ([llength $result_ports] + 4) * $pin_track_step * [lindex [track_step east] 1]}]
spread_pins east $result_ports $south_bottom $result_top
spread_pins east [lrange $pbus_out 0 [expr {$half_bus - 1}]] $result_top $south_top
spread_pins east [lrange $pbus_out $half_bus end] {*}$north_channel

# south: APB at the south end of the spine
spread_pins south [port_bits {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pprot* apb_pstrb*
                              apb_pwdata* apb_pready apb_pslverr apb_prdata*}] $spine_x0 $spine_x1

# north: clocks in the middle of the spine's north end, scan ports on either side
spread_pins north [port_bits {scan_in* core_rst_n core_clk bus_clk scan_en scan_out*}] $spine_x0 $spine_x1

save_stage $::env(STAGE_OUT)
