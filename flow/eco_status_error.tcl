source flow/stage.tcl
source flow/setup.tcl
load_design $::env(STAGE_IN)
set block [ord::get_db_block]

proc existing_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name in release 1.3" }
  return $net
}

# nets of release 1.3 that carry the inputs (eco/eco2/README.rst gives the cones)
set nets(pwrite) [existing_net net810]
set nets(not_status) [existing_net _053338_]
set nets(pready) [existing_net port_net16298]
set nets(not_pslverr) [existing_net _010984_]
set nets(reset_n) [existing_net _033548_]
set nets(read_status_bit) [existing_net _061692_]
set nets(access_start) [existing_net net9367]
set nets(clock) [existing_net clknet_leaf_6_apb_pclk]
set low [existing_net spare_apb_0_low]
set touched [list $nets(pwrite) $nets(not_status) $nets(pready) $nets(not_pslverr) $nets(reset_n) \
  $nets(read_status_bit) $nets(access_start) $nets(clock) $low]

# new nets
foreach name {status_read error_hold pslverr error_next error_n status_error read_value_2} {
  set nets($name) [odb::dbNet_create $block eco2_$name]
  lappend touched $nets($name)
}

# spare cells of cluster apb_0: pins from the tie to their nets, outputs to new nets
set wiring {
  nor_0 {A pwrite B not_status Y status_read}
  aoi_0 {A1 pready A2 status_read B error_n Y error_hold}
  inv_0 {A not_pslverr Y pslverr}
  ao_0 {A1 pready A2 pslverr B1 reset_n B2 error_hold Y error_next}
  flop_0 {CLK clock D error_next QN error_n}
  nor_1 {A not_status B error_n Y status_error}
  ao_1 {A1 read_status_bit A2 read_status_bit B1 access_start B2 status_error Y read_value_2}
}
set changes {}
foreach {spare pins} $wiring {
  set inst [$block findInst spare_apb_0_$spare]
  if {$inst eq "NULL"} { error "eco: no spare_apb_0_$spare" }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    set before [expr {[$iterm getNet] eq "NULL" ? "open" : [[$iterm getNet] getName]}]
    $iterm disconnect
    $iterm connect $nets($name)
    lappend changes "[$inst getName]/$pin $before -> [$nets($name) getName]"
  }
  $inst setDoNotTouch $kept
}

# the read data register's bit 2 takes the new read value
set register [$block findInst {u_apb.prdata_reg[2]$_DFFE_PP_}]
if {$register eq "NULL"} { error "eco: no read data register bit 2" }
set iterm [$register findITerm D]
$iterm disconnect
$iterm connect $nets(read_value_2)
lappend changes "[$register getName]/D [$nets(read_status_bit) getName] -> [$nets(read_value_2) getName]"

# every net that changed loses its wiring; no cell moves
set names {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend names [$net getName]
}
set file [open $::env(STAGE_OUT).nets w]
puts $file [join $names \n]
close $file
set file [open $::env(STAGE_OUT).changes w]
puts $file [join $changes \n]
close $file
foreach line $changes { puts "eco: $line" }
puts "eco: [llength $changes] pins changed, [llength $touched] nets to route"

save_stage $::env(STAGE_OUT)
puts [stage_usage]
