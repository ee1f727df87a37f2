# a routed database with every resizable buffer and inverter on its SLVT twin, as a repair free to pick
# any flavour would leave it, for the SLVT share check to refuse
read_db $::env(DATABASE)
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} continue
  if {![regexp {^((BUF|INV|HB)\w+_ASAP7_75t)_(R|L)$} [[$inst getMaster] getName] -> stem]} continue
  set twin [$db findMaster ${stem}_SL]
  if {$twin eq "NULL"} {
    puts "buffers_to_slvt: no SLVT twin of [[$inst getMaster] getName]"
    exit 1
  }
  $inst swapMaster $twin
  incr swapped
}
puts "buffers_to_slvt: $swapped buffers and inverters moved to SLVT"

write_db $::env(BAD_DATABASE)
