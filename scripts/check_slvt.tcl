read_db $::env(DATABASE)
set limit $::env(SLVT_LIMIT)

# standard cells without taps, fill and decap; the SLVT flavour ends in _SL
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
if {!$cells} {
  puts "check_slvt: no standard cells in $::env(DATABASE)"
  puts "check_slvt: FAIL"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "check_slvt: %d of %d standard cells are SLVT, %.2f%%, limit %s%%" $slvt $cells $share $limit]
if {$share > $limit} {
  puts "check_slvt: FAIL"
  exit 1
}
puts "check_slvt: PASS"
exit 0
