# a routed database whose hold cells are all BUFx6f of their flavour, as a repair free to take any buffer
# might leave it, for the hold-cell area check to refuse
read_db $::env(DATABASE)
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  if {![regexp {^(BUF|HB)\w+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind flavour]} continue
  $inst swapMaster [$db findMaster BUFx6f_ASAP7_75t_$flavour]
  incr swapped
}
if {$swapped == 0} {
  puts "larger_hold_cells: no hold cells"
  exit 1
}
puts "larger_hold_cells: $swapped hold cells moved to BUFx6f"

write_db $::env(BAD_DATABASE)
