# setup slack (ps, as the kit's libraries give time) of a placed database at the slow corner by endpoint class, on placement wire estimates with
# the functional constraints (ideal clocks, uncertainty and OCV as the flow sets them): every class with an
# endpoint under BOUND_PS, its endpoint count, worst slack and worst path's startpoint class
#   DATABASE  placed database   MODE_SDC  constraints   BOUND_PS  slack bound   CLASSES  file written
source flow/setup.tcl
load_design $::env(DATABASE)
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement

proc class_name {pin} {
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
  } else {
    set name [get_full_name [$pin instance]]
  }
  regsub {\$_[A-Z_0-9]+_$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {^_[0-9]+_$} $name {_*_} name
  return $name
}

set bound $::env(BOUND_PS)
array set count {}
array set worst {}
array set start {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $bound -group_path_count 100000 \
                -endpoint_path_count 1] {
  set end [class_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![info exists count($end)]} {
    set count($end) 0
    set worst($end) $slack
    set start($end) [class_name [get_property $path startpoint]]
  }
  incr count($end)
  if {$slack < $worst($end)} {
    set worst($end) $slack
    set start($end) [class_name [get_property $path startpoint]]
  }
}

set out [open $::env(CLASSES) w]
puts $out [format "placed_classes: %s, endpoints under %.1f ps at the slow corner" $::env(DATABASE) $::env(BOUND_PS)]
set rows {}
foreach end [array names count] {
  lappend rows [list $worst($end) $count($end) $end $start($end)]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack endpoints end from
  puts $out [format "%8.1f ps %6d  %s  from %s" $slack $endpoints $end $from]
}
puts $out "placed_classes: done"
close $out
