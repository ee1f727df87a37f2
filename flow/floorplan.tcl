source flow/setup.tcl
source flow/scan.tcl
load_design $::env(SYNTH_NETLIST)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline: 60% utilization, width 1.5 times height; the height steps together with the rows and the M4
# tracks at the macro pins of all three rows, and the nearest step is taken
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set macro_height [expr {[[[ord::get_db] findMaster $bucket_macro] getHeight] / double($dbu)}]
set height [expr {round(sqrt($core_area / $aspect) / $die_height_step) * $die_height_step}]
set least_height [expr {3 * $macro_height + 2 * $min_channel_height}]
if {$height < $least_height} {
  set height [expr {ceil($least_height / $die_height_step) * $die_height_step}]
}
set site_width [expr {[[find_site $site] getWidth] / double($dbu)}]
set width [expr {round($aspect * $height / $site_width) * $site_width}]
set channel_height [expr {($height - 3 * $macro_height) / 2}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, channels %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height $channel_height \
  [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# a grade that drops into a release's place keeps that release's outline
if {[info exists die_size]} {
  lassign $die_size width height
  set channel_height [expr {($height - 3 * $macro_height) / 2}]
  puts [format "floorplan: outline of the release kept, %.3f x %.3f um, channels %.3f um, utilization %.1f%%" \
    $width $height $channel_height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform/openRoad/make_tracks.tcl

swap_scan_flops

save_stage $::env(STAGE_OUT)
