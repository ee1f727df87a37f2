# a routed database whose hold cells are the buffers of release 1.2 again, each delay cell on the BUFx4
# of its flavour, for the hold-cell area check to refuse
read_db $::env(DATABASE)
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  if {![regexp {^HB\dxp67_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} continue
  $inst swapMaster [$db findMaster BUFx4_ASAP7_75t_$flavour]
  incr swapped
}
if {$swapped == 0} {
  puts "buffers_for_delay_cells: no delay cells among the hold cells"
  exit 1
}
puts "buffers_for_delay_cells: $swapped hold cells moved from delay cells to BUFx4"

write_db $::env(BAD_DATABASE)
