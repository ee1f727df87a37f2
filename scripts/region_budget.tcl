# standard-cell area of a placed DEF by floorplan region and by unit: the vertical gap of each macro
# pair column in each macro row, the spine, the two horizontal channels split under the pair columns, the
# north-west slot and the edges; for each region its free area (the row area between the macros' halos),
# the cells' area with and without the placement padding of cells with many signal pins, and the
# utilization. Reads DEF, writes BUDGET; settings from flow/settings.tcl (padding and halo)
source flow/settings.tcl
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$trie_macro.lef
read_lef $platform/lef/$bucket_macro.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

proc um {value} { expr {$value / double($::dbu)} }
proc plain_name {object} { string map {\\ {}} [$object getName] }

# macro rows and the pair columns' x spans, from the macros as placed
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [plain_name $inst]]
}
set row_bottoms [lsort -real -unique [lmap macro $macros { lindex $macro 1 }]]
set macro_height [expr {[lindex $macros 0 3] - [lindex $macros 0 1]}]
if {[llength $row_bottoms] != 3} { error "region_budget: [llength $row_bottoms] macro rows, not 3" }

# column of a macro by its name: trie level 1-3 are columns trie1-3, level 4 banks 0-1 column trie2 and
# banks 2-3 column trie3; bucket channel c is in column bucket(c/3+1)
proc macro_column {name} {
  if {[regexp {^u_trie([1-4])\.g_bank\[([0-3])\]} $name -> level bank]} {
    return [expr {$level < 4 ? "trie$level" : "trie[expr {2 + $bank / 2}]"}]
  }
  if {[regexp {^g_chan\[([0-9]+)\]} $name -> channel]} {
    return bucket[expr {$channel / 3 + 1}]
  }
  error "region_budget: unexpected macro $name"
}
foreach macro $macros {
  lassign $macro x0 y0 x1 y1 name
  set column [macro_column $name]
  set row [lsearch -real $row_bottoms $y0]
  lappend members($column,$row) [list $x0 $x1]
  foreach {key value} [list min $x0 max $x1] {
    if {![info exists span($column,$key)]} { set span($column,$key) $value }
  }
  set span($column,min) [expr {min($span($column,min), $x0)}]
  set span($column,max) [expr {max($span($column,max), $x1)}]
}
set columns {trie1 trie2 trie3 bucket1 bucket2 spine bucket3 bucket4}
set span(spine,min) $span(bucket2,max)
set span(spine,max) $span(bucket3,min)

# regions: name x0 y0 x1 y1, in um
set regions {}
foreach row {0 1 2} {
  set y0 [lindex $row_bottoms $row]
  set y1 [expr {$y0 + $macro_height}]
  foreach column $columns {
    if {$column eq "spine"} continue
    if {![info exists members($column,$row)]} {
      # the north-west slot, free of macros
      lappend regions [list "slot $column row$row" $span($column,min) $y0 $span($column,max) $y1]
      continue
    }
    set pair [lsort -real -index 0 $members($column,$row)]
    if {[llength $pair] != 2} { error "region_budget: column $column row $row holds [llength $pair] macros" }
    lappend regions [list "gap $column row$row" [lindex $pair 0 1] $y0 [lindex $pair 1 0] $y1]
  }
}
lappend regions [list "spine" $span(spine,min) 0.0 $span(spine,max) $height]
set channels [list south [expr {[lindex $row_bottoms 0] + $macro_height}] [lindex $row_bottoms 1] \
  north [expr {[lindex $row_bottoms 1] + $macro_height}] [lindex $row_bottoms 2]]
foreach {channel y0 y1} $channels {
  foreach column $columns {
    if {$column eq "spine"} continue
    lappend regions [list "$channel channel $column" $span($column,min) $y0 $span($column,max) $y1]
  }
}

proc region_of {x y} {
  foreach region $::regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $name }
  }
  return "elsewhere"
}

# unit of a cell: the first level of its name, with the tree, hold, repair and spare cells apart
proc unit_of {name} {
  if {[string match spare_* $name]} { return spares }
  if {[regexp {^(clkbuf|clkload|cts_|delaybuf)} $name]} { return "clock tree" }
  if {[regexp {^(hold|root_delay)} $name]} { return "hold" }
  if {[regexp {^([a-z_0-9]+(\[[0-9]+\])?)\.} $name -> unit]} { return $unit }
  return "top and repair"
}

set pad_um [expr {$padding_sites * 0.054}]
array set area {}
array set padded {}
array set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set w [um [$box getDX]]
  set h [um [$box getDY]]
  set region [region_of [expr {[um [$box xMin]] + $w / 2}] [expr {[um [$box yMin]] + $h / 2}]]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { incr signal_pins }
  }
  set pad [expr {$signal_pins >= $padding_min_signal_pins ? 2 * $pad_um : 0.0}]
  set unit [unit_of [plain_name $inst]]
  foreach {name value} [list area($region) [expr {$w * $h}] padded($region) [expr {($w + $pad) * $h}] \
                          unit_area($region,$unit) [expr {$w * $h}]] {
    if {![info exists $name]} { set $name 0.0 }
    set $name [expr {[set $name] + $value}]
  }
}

set out [open $::env(BUDGET) w]
puts $out [format "region_budget: core %.3f x %.3f um, macro rows at %s, halo %.1f um, padding %d site(s) on cells with %d or more signal pins" \
  $width $height [join [lmap y $row_bottoms { format %.3f $y }] " "] $macro_halo $padding_sites $padding_min_signal_pins]
puts $out [format "%-26s %9s %9s %8s %9s %9s %6s %6s  %s" region x0 x1 width height free cells padded util% "cells by unit (um2)"]
set total 0.0
foreach region [concat $regions [list [list elsewhere 0 0 0 0]]] {
  lassign $region name x0 y0 x1 y1
  set w [expr {$x1 - $x0}]
  set h [expr {$y1 - $y0}]
  # free: the region less a halo along each side that borders a macro; the spine and channels border
  # macros on their long sides only in part, so their whole area counts
  set free [expr {[string match gap* $name] ? max(0.0, $w - 2 * $macro_halo) * $h : $w * $h}]
  set cells [expr {[info exists area($name)] ? $area($name) : 0.0}]
  set pads [expr {[info exists padded($name)] ? $padded($name) : 0.0}]
  set total [expr {$total + $cells}]
  set units {}
  foreach key [lsort [array names unit_area "$name,*"]] {
    lappend units [list [lindex [split $key ,] 1] $unit_area($key)]
  }
  set units [lsort -real -decreasing -index 1 $units]
  set text [join [lmap item [lrange $units 0 5] { format "%s %.0f" {*}$item }] ", "]
  if {[llength $units] > 6} { append text ", ..." }
  puts $out [format "%-26s %9.2f %9.2f %8.2f %9.2f %9.0f %9.0f %6.0f %6.1f  %s" $name $x0 $x1 $w $h $free $cells $pads \
    [expr {$free > 0 ? 100.0 * $pads / $free : 0.0}] $text]
}
puts $out [format "region_budget: %.0f um2 of cells in all" $total]
puts $out "region_budget: done"
close $out
