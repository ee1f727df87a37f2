# the placement of a routed database, for checks that judge cells, pins and macros and read no wiring
read_db $::env(DATABASE)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_def $::env(PLACED_DEF)
