source flow/stage.tcl
source flow/setup.tcl
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
set report_dir [file dirname $::env(STAGE_OUT)]

set file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $file]] \n] { set routed($name) 1 }
close $file

# every other net is held: its wiring becomes special wiring, which the routers treat as fixed, so that
# they can neither move nor rip up a neighbour of the change
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists routed([$net getName])]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $held_shapes shapes"

# keep-outs of earlier rounds around runs that the deck refuses and the router does not know
set keepouts 0
if {[info exists ::env(ECO_KEEPOUTS)] && [file exists $::env(ECO_KEEPOUTS)]} {
  set file [open $::env(ECO_KEEPOUTS)]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    incr keepouts
  }
  close $file
}
puts "eco: $keepouts keep-outs"

# the change routes on M2 to M5 alone
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -congestion_report_file $report_dir/eco_congestion.rpt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $report_dir/eco_route_drc.rpt -verbose 1

write_def $::env(STAGE_OUT).def
puts [stage_usage]
