# a routed database with one SRAM turned to R0, for the floorplan check of a database to refuse
read_db $::env(DATABASE)
set macro [[ord::get_db_block] findInst {g_chan[0].u_channel.u_ram0.u_macro}]
if {$macro eq "NULL"} {
  puts "flip_macro: no macro g_chan\[0\].u_channel.u_ram0.u_macro"
  exit 1
}
puts "flip_macro: [$macro getName] from [$macro getOrient] to R0"
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus $status
write_db $::env(BAD_DATABASE)
