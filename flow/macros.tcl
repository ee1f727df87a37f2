source flow/setup.tcl
load_design $::env(STAGE_IN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set trie_width [expr {[[$db findMaster $trie_macro] getWidth] / double($dbu)}]
set bucket_width [expr {[[$db findMaster $bucket_macro] getWidth] / double($dbu)}]
set macro_height [expr {[[$db findMaster $bucket_macro] getHeight] / double($dbu)}]
set site_width [expr {[[find_site $site] getWidth] / double($dbu)}]
proc snap {value} {
  global site_width
  expr {round($value / $site_width) * $site_width}
}

# rows: south and north flush with the core edge, middle between the channels, moved north by
# south_channel_extra
set channel_height [expr {($height - 3 * $macro_height) / 2}]
set row_y [list 0.0 [expr {$macro_height + $channel_height + $south_channel_extra}] [expr {$height - $macro_height}]]
set channel_heights [list [expr {$channel_height + $south_channel_extra}] [expr {$channel_height - $south_channel_extra}]]

# pair columns, west to east: trie 1-3, bucket 1-2, spine, bucket 3-4; the width left over goes to the
# vertical channels, the trie ones narrower
set spare [expr {$width - 6 * $trie_width - 8 * $bucket_width - $spine_width - 5 * $back_gap}]
set bucket_channel [expr {$spare / (3 * $trie_channel_weight + 4)}]
set trie_channel [expr {$trie_channel_weight * $bucket_channel}]
puts [format "macros: trie channels %.2f um, bucket channels %.2f um" $trie_channel $bucket_channel]

# left edge of the west macro of each pair column
set x 0.0
foreach column {trie1 trie2 trie3} {
  set pair_x($column) [snap $x]
  set x [expr {$x + 2 * $trie_width + $trie_channel + $back_gap}]
}
foreach column {bucket1 bucket2} {
  set pair_x($column) [snap $x]
  set x [expr {$x + 2 * $bucket_width + $bucket_channel + $back_gap}]
}
set pair_x(bucket4) [snap [expr {$width - 2 * $bucket_width - $bucket_channel}]]
set pair_x(bucket3) [snap [expr {$pair_x(bucket4) - $back_gap - 2 * $bucket_width - $bucket_channel}]]
set spine_x0 [expr {$pair_x(bucket2) + 2 * $bucket_width + $bucket_channel}]
set spine_x1 $pair_x(bucket3)
puts [format "macros: spine %.3f to %.3f um" $spine_x0 $spine_x1]

# each pair faces across its channel: the west macro mirrored so its pins face east, the east one as drawn
proc place_pair_member {inst column side row} {
  global pair_x row_y trie_width bucket_width trie_channel bucket_channel
  if {[string match trie* $column]} {
    set macro_width $trie_width
    set channel $trie_channel
  } else {
    set macro_width $bucket_width
    set channel $bucket_channel
  }
  set x $pair_x($column)
  set orientation MY
  if {$side eq "east"} {
    set x [snap [expr {$x + $macro_width + $channel}]]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x [lindex $row_y $row]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  global channel_x
  set channel_x($column,$row) [list [expr {$pair_x($column) + $macro_width}] [expr {$pair_x($column) + $macro_width + $channel}]]
}

# trie levels 1-3 stand in their own column, banks 0-1 in the south row and 2-3 in the middle row; level 4
# takes the north row of columns 2 and 3; the north-west slot stays free for the key register
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $trie_macro} continue
  if {![regexp {^u_trie([1-4])\.g_bank\[([0-3])\]\.} [plain_name $inst] -> level bank]} {
    error "macros: unexpected trie macro [$inst getName]"
  }
  set side [expr {$bank % 2 ? "east" : "west"}]
  if {$level < 4} {
    place_pair_member $inst trie$level $side [expr {$bank / 2}]
  } else {
    place_pair_member $inst trie[expr {2 + $bank / 2}] $side 2
  }
}

# bucket channel c holds macros 2c (west) and 2c+1 (east); channels 0-2 fill pair column 1 from south to
# north, 3-5 column 2, 6-8 column 3 and 9-11 column 4
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bucket_macro} continue
  if {![regexp {^g_chan\[([0-9]+)\]\.u_channel\.u_ram([01])\.} [plain_name $inst] -> channel half]} {
    error "macros: unexpected bucket macro [$inst getName]"
  }
  set side [expr {$half ? "east" : "west"}]
  place_pair_member $inst bucket[expr {$channel / 3 + 1}] $side [expr {$channel % 3}]
}

# rows stop a halo short of every macro
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# soft blockages at the channel mouths, where wires out of the vertical channels turn
set mouth_spans {}
foreach key [lsort [array names channel_x]] {
  lassign [split $key ,] column row
  lassign $channel_x($key) x0 x1
  lappend mouth_spans [list $x0 $x1]
  set bottom [lindex $row_y $row]
  set top [expr {$bottom + $macro_height}]
  set mouths {}
  if {$row > 0} { lappend mouths [list [expr {$bottom - $mouth_depth}] $bottom] }
  if {$row < 2} { lappend mouths [list $top [expr {$top + $mouth_depth}]] }
  foreach mouth $mouths {
    create_blockage -region [list $x0 [lindex $mouth 0] $x1 [lindex $mouth 1]] -soft
  }
}

# packet bus stages: fences in both horizontal channels, stage 1 a third of the way east unless a grade
# places it (moved west of a channel mouth it would cover) and stage 2 across the spine, so the three hops
# are about equal; bits below the half run in the south channel
proc fence_stage {name x0 x1 stage} {
  global block dbu row_y macro_height channel_heights macro_halo
  set regions {}
  foreach row {0 1} {
    set region [odb::dbRegion_create $block ${name}_$row]
    $region setRegionType INCLUSIVE
    set y0 [expr {[lindex $row_y $row] + $macro_height + $macro_halo}]
    set y1 [expr {$y0 + [lindex $channel_heights $row] - 2 * $macro_halo}]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    lappend regions [odb::dbGroup_create $region ${name}_$row]
  }
  set pattern [string cat ^ $stage {\.[^[]*\[([0-9]+)\]}]
  set members {}
  set bits 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [plain_name $inst] -> bit]} continue
    lappend members [list $bit $inst]
    set bits [expr {max($bits, $bit + 1)}]
  }
  foreach member $members {
    lassign $member bit inst
    [lindex $regions [expr {2 * $bit >= $bits}]] addInst $inst
  }
  puts "macros: [llength $members] flops of $stage fenced"
}

set stage1_centre [expr {[info exists pbus_stage1_centre] ? $pbus_stage1_centre : $width / 3}]
set stage1_x1 [expr {$stage1_centre + $pbus_fence_width / 2}]
foreach span $mouth_spans {
  lassign $span x0 x1
  if {$stage1_x1 > $x0 && $stage1_x1 - $pbus_fence_width < $x1} { set stage1_x1 $x0 }
}
fence_stage pbus_stage1 [expr {$stage1_x1 - $pbus_fence_width}] $stage1_x1 u_pbus_stage1
fence_stage pbus_stage2 [expr {$spine_x0 + $macro_halo}] [expr {$spine_x1 - $macro_halo}] u_pbus_stage2

save_stage $::env(STAGE_OUT)
