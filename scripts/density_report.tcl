# cell density of the placed design in square bins, over the free area of each bin (macros and their
# halos left out); prints the densest bins and the spread
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round([expr {[info exists ::env(BIN_UM)] ? $::env(BIN_UM) : 20}] * $dbu)}]
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / double($bin)))}]
set rows [expr {int(ceil([$die dy] / double($bin)))}]

proc add_overlap {name box weight} {
  upvar $name bins
  global bin columns rows
  for {set column [expr {[$box xMin] / $bin}]} {$column <= min($columns - 1, ([$box xMax] - 1) / $bin)} {incr column} {
    for {set row [expr {[$box yMin] / $bin}]} {$row <= min($rows - 1, ([$box yMax] - 1) / $bin)} {incr row} {
      set dx [expr {min([$box xMax], ($column + 1) * $bin) - max([$box xMin], $column * $bin)}]
      set dy [expr {min([$box yMax], ($row + 1) * $bin) - max([$box yMin], $row * $bin)}]
      if {$dx > 0 && $dy > 0} {
        set key "$column,$row"
        if {![info exists bins($key)]} {
          set bins($key) 0.0
        }
        set bins($key) [expr {$bins($key) + $weight * double($dx) * $dy}]
      }
    }
  }
}

array set cells {}
array set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    add_overlap blocked [$inst getBBox] 1.0
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && ![string match *TAP* [$master getName]]} {
    add_overlap cells [$inst getBBox] 1.0
  }
}

set densities {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set key "$column,$row"
    set free [expr {double($bin) * $bin - ([info exists blocked($key)] ? $blocked($key) : 0)}]
    if {$free < 0.25 * $bin * $bin} {
      continue
    }
    set used [expr {[info exists cells($key)] ? $cells($key) : 0}]
    lappend densities [list [expr {100.0 * $used / $free}] [expr {$column * $bin / double($dbu)}] [expr {$row * $bin / double($dbu)}]]
  }
}
set densities [lsort -real -decreasing -index 0 $densities]
puts [format "density_report: %d bins of %.0f um, densest %.1f%%, median %.1f%%" [llength $densities] \
  [expr {$bin / double($dbu)}] [lindex $densities 0 0] [lindex $densities [expr {[llength $densities] / 2}] 0]]
foreach entry [lrange $densities 0 4] {
  puts [format "density_report: %.1f%% at (%.0f, %.0f) um" {*}$entry]
}
