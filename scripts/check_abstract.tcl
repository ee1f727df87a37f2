source flow/settings.tcl

set failures 0
set failed_rules [dict create]
proc fail {rule text} {
  global failures failed_rules
  puts "check_abstract: $rule: $text"
  incr failures
  dict incr failed_rules $rule
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_abstract: FAIL"
    exit 1
  }
  puts "check_abstract: PASS"
  exit 0
}

foreach {variable name} {ABSTRACT abstract NETLIST netlist TECH_LEF "technology LEF"} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fail input "no readable $name ([expr {[info exists ::env($variable)] ? $::env($variable) : "$variable unset"}])"
  }
}
set kit_tracks_file $platform/openRoad/make_tracks.tcl
if {![file readable $kit_tracks_file]} {
  fail input "no readable track definitions ($kit_tracks_file)"
}
if {$failures} finish

read_lef $::env(TECH_LEF)
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

proc box_text {box} {
  lassign $box x0 y0 x1 y1
  return "([um $x0], [um $y0]) to ([um $x1], [um $y1])"
}

# the abstract, statement by statement; a line outside the statements an abstract of this flow uses fails
set macro ""
set size {}
set origin {}
set pins [dict create]
set obstructions {}
set context top
set line_number 0
set source [open $::env(ABSTRACT)]
while {[gets $source line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
  set keyword [lindex $words 0]
  set statement "$context $keyword"
  set parsed 1
  switch -exact -- $statement {
    "top VERSION" - "top BUSBITCHARS" - "top DIVIDERCHAR" { }
    "top UNITS" { set context units }
    "units DATABASE" { }
    "units END" { set context top }
    "top PROPERTYDEFINITIONS" { set context properties }
    "properties PIN" - "properties MACRO" - "properties LAYER" { }
    "properties END" { set context top }
    "top MACRO" { set macro [lindex $words 1]; set context macro }
    "top END" { set parsed [expr {[lindex $words 1] eq "LIBRARY"}] }
    "macro CLASS" - "macro FOREIGN" { }
    "macro ORIGIN" { set origin [lrange $words 1 2] }
    "macro SIZE" {
      set size [list [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]]
    }
    "macro PIN" {
      set pin [lindex $words 1]
      dict set pins $pin [dict create direction "" use "" shapes {}]
      set context pin
    }
    "pin DIRECTION" { dict set pins $pin direction [lindex $words 1] }
    "pin USE" { dict set pins $pin use [lindex $words 1] }
    "pin PROPERTY" { }
    "pin PORT" { set layer_name ""; set context port }
    "pin END" { set context macro }
    "port LAYER" {
      set layer_name [lindex $words 1]
      set parsed [expr {[llength $words] == 3 && [lindex $words 2] eq ";"}]
    }
    "obstruction LAYER" {
      set layer_name [lindex $words 1]
      set rule_width 0
      if {[llength $words] == 5 && [lindex $words 2] eq "DESIGNRULEWIDTH" && [string is double [lindex $words 3]]} {
        set rule_width [expr {round([lindex $words 3] * $dbu)}]
      }
      set parsed [expr {[lindex $words end] eq ";" && ([llength $words] == 3 || $rule_width > 0)}]
    }
    "port RECT" - "obstruction RECT" {
      set numbers [lrange $words 1 4]
      if {$layer_name eq "" || [llength $words] != 6 || [lindex $words 5] ne ";" ||
          [llength [lmap value $numbers { expr {[string is double -strict $value] ? $value : [continue]} }]] != 4} {
        set parsed 0
      } else {
        lassign [lmap value $numbers { expr {round($value * $dbu)} }] x0 y0 x1 y1
        set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        if {$context eq "port"} {
          dict with pins $pin { lappend shapes [list $layer_name $box] }
        } else {
          lappend obstructions [list $layer_name $rule_width $box]
        }
      }
    }
    "port END" { set context pin }
    "macro OBS" { set layer_name ""; set context obstruction }
    "obstruction END" { set context macro }
    "macro END" { set context top }
    default { set parsed 0 }
  }
  if {!$parsed} {
    fail unparsed "line $line_number: [string trim $line]"
  }
}
close $source
if {$context ne "top"} {
  fail unparsed "the abstract ends inside its $context section"
}

if {$macro ne $design} {
  fail macro "the abstract holds macro '$macro', not $design"
}
if {[llength $size] != 2 || $origin ne {0 0}} {
  fail macro "no SIZE, or an ORIGIN other than 0 0"
}
if {$failures} finish
lassign $size die_width die_height

# expected pins: every port of the netlist, each bit its own pin
set ports [dict create]
set netlist [open $::env(NETLIST)]
set in_module 0
while {[gets $netlist line] >= 0} {
  if {!$in_module} {
    set in_module [regexp "^\\s*module\\s+$design\\M" $line]
    continue
  }
  if {[regexp {^\s*endmodule} $line] || [regexp {^\s*(wire|reg|assign)\M} $line]} break
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction high low name]} continue
  if {$high eq ""} {
    dict set ports $name [string toupper $direction]
  } else {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set ports "$name\[$bit\]" [string toupper $direction]
    }
  }
}
close $netlist
if {![dict size $ports]} {
  fail ports "no port of module $design found in $::env(NETLIST)"
}

set supplies {VDD POWER VSS GROUND}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    fail ports "$name has no pin"
    continue
  }
  if {[dict get $pins $name direction] ne $direction} {
    fail ports "$name is [dict get $pins $name direction], the netlist has $direction"
  }
  set use [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}]
  if {[dict get $pins $name use] ne $use} {
    fail ports "$name is USE [dict get $pins $name use], not $use"
  }
}
dict for {name pin} $pins {
  if {![dict exists $ports $name] && ![dict exists $supplies $name]} {
    fail ports "pin $name is no port of the netlist"
  }
}

# signal pins: on the floorplan's layer for their edge, each shape touching that edge
proc touches {side box} {
  global die_width die_height
  lassign $box x0 y0 x1 y1
  switch $side {
    west { expr {$x0 <= 0 && $x1 > 0} }
    east { expr {$x1 >= $die_width && $x0 < $die_width} }
    south { expr {$y0 <= 0 && $y1 > 0} }
    north { expr {$y1 >= $die_height && $y0 < $die_height} }
  }
}

set signal_pins 0
set pin_sides_of [dict create]
dict for {name direction} $ports {
  if {![dict exists $pins $name]} continue
  set side ""
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} { set side $edge }
    }
  }
  if {$side eq ""} {
    fail pin_side "$name has no edge in the floorplan settings"
    continue
  }
  dict set pin_sides_of $name $side
  set layer_name [expr {$side in {west east} ? $edge_pin_layer : $north_south_pin_layer}]
  set shapes [dict get $pins $name shapes]
  if {![llength $shapes]} {
    fail pin_side "$name has no shape"
  }
  foreach shape $shapes {
    lassign $shape shape_layer box
    if {$shape_layer ne $layer_name} {
      fail pin_layer "$name on $shape_layer, not $layer_name"
    } elseif {![touches $side $box]} {
      fail pin_side "$name [box_text $box] does not touch the $side edge"
    }
  }
  incr signal_pins
}

# supply pins on the top supply layer
set supply_text {}
foreach {name use} $supplies {
  if {![dict exists $pins $name]} {
    fail supply "no $name pin"
    continue
  }
  if {[dict get $pins $name use] ne $use} {
    fail supply "$name is USE [dict get $pins $name use], not $use"
  }
  set shapes [dict get $pins $name shapes]
  if {![llength $shapes]} {
    fail supply "$name has no shape"
  }
  foreach shape $shapes {
    lassign $shape shape_layer box
    if {$shape_layer ne $top_supply_layer} {
      fail supply "$name [box_text $box] on $shape_layer, not $top_supply_layer"
    }
  }
  lappend supply_text "$name on [llength $shapes] shapes"
}

# reserved tracks: every reserved_every-th track of the kit's definitions from the first, over the die
set kit [interp create]
$kit eval {
  set definitions {}
  proc make_tracks {layer args} {
    global definitions
    dict set definitions $layer $args
  }
}
$kit eval [list source $kit_tracks_file]
set definitions [$kit eval {set definitions}]
interp delete $kit

set reserved [dict create]
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || ![dict exists $definitions $layer_name]} {
    fail reserved_track "$layer_name has no layer or no track definition"
    continue
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set axis [expr {$horizontal ? "y" : "x"}]
  set offset [expr {round([dict get $definitions $layer_name -${axis}_offset] * $dbu)}]
  set pitch [expr {round([dict get $definitions $layer_name -${axis}_pitch] * $dbu)}]
  set extent [expr {$horizontal ? $die_height : $die_width}]
  set count [expr {($extent - $offset) / $pitch / $reserved_every + 1}]
  dict set reserved $layer_name [list $horizontal $offset [expr {$pitch * $reserved_every}] $count]
}
if {[dict size $reserved] != [llength $reserved_layers]} finish

# a shape on a reserved layer keeps half the track's wire and the spacing that the layer's table asks
# between that wire and the shape, at its design-rule width if it has one, from every reserved track
proc reserved_hit {layer_name rule_width box} {
  global reserved tech die_width die_height
  lassign [dict get $reserved $layer_name] horizontal offset period count
  set layer [$tech findLayer $layer_name]
  lassign $box x0 y0 x1 y1
  if {$horizontal} {
    lassign [list $y0 $y1 [expr {min($x1, $die_width) - max($x0, 0)}]] low high run
  } else {
    lassign [list $x0 $x1 [expr {min($y1, $die_height) - max($y0, 0)}]] low high run
  }
  if {$run <= 0} { return "" }
  set width [expr {$rule_width > 0 ? $rule_width : min($x1 - $x0, $y1 - $y0)}]
  set wire [$layer getWidth]
  set keep [expr {$wire / 2 + [$layer getSpacing [expr {max($width, $wire)}] $run]}]
  set first [expr {max(0, int(floor(double($low - $keep - $offset) / $period)))}]
  for {set k $first} {$k < $count && $offset + $k * $period - $keep < $high} {incr k} {
    if {$offset + $k * $period + $keep > $low} {
      return [list [expr {$offset + $k * $period}] $keep]
    }
  }
  return ""
}

set reserved_hits [dict create]
set reserved_shapes $obstructions
dict for {name pin} $pins {
  foreach shape [dict get $pin shapes] {
    lappend reserved_shapes [list [lindex $shape 0] 0 [lindex $shape 1] "pin $name"]
  }
}
foreach shape $reserved_shapes {
  lassign $shape layer_name rule_width box owner
  if {![dict exists $reserved $layer_name]} continue
  set hit [reserved_hit $layer_name $rule_width $box]
  if {$hit eq ""} continue
  lassign $hit track keep
  dict incr reserved_hits $layer_name
  if {[dict get $reserved_hits $layer_name] <= 20} {
    set axis [expr {[lindex [dict get $reserved $layer_name] 0] ? "y" : "x"}]
    set what [expr {$owner eq "" ? "$layer_name obstruction" : "$layer_name $owner"}]
    fail reserved_track "$what [box_text $box] comes within [um $keep] um of the reserved track at $axis = [um $track]"
  }
}
dict for {layer_name hits} $reserved_hits {
  if {$hits > 20} {
    fail reserved_track "$layer_name: [expr {$hits - 20}] more shapes on reserved tracks"
  }
}

# coverage: on every layer up to the top signal layer the obstructions cover the die, less the reserved
# channels and, around each pin, its shape and the spacing that a wire of its width needs
proc uncovered {boxes} {
  global die_width die_height
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set box [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $die_width)}] [expr {min($y1, $die_height)}]]
    if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
      lappend clipped $box
    }
  }
  set edges [list 0 $die_height]
  foreach box $clipped {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique $edges]
  set pending [lsort -integer -index 1 $clipped]
  set next 0
  set active {}
  set area 0
  set first ""
  for {set band 0} {$band < [llength $edges] - 1} {incr band} {
    set low [lindex $edges $band]
    set high [lindex $edges [expr {$band + 1}]]
    while {$next < [llength $pending] && [lindex $pending $next 1] <= $low} {
      lappend active [lindex $pending $next]
      incr next
    }
    set active [lmap box $active { expr {[lindex $box 3] > $low ? $box : [continue]} }]
    set cursor 0
    foreach box [lsort -integer -index 0 $active] {
      if {[lindex $box 0] > $cursor} {
        set area [expr {$area + ([lindex $box 0] - $cursor) * ($high - $low)}]
        if {$first eq ""} { set first [list $cursor $low [lindex $box 0] $high] }
      }
      set cursor [expr {max($cursor, [lindex $box 2])}]
    }
    if {$cursor < $die_width} {
      set area [expr {$area + ($die_width - $cursor) * ($high - $low)}]
      if {$first eq ""} { set first [list $cursor $low $die_width $high] }
    }
  }
  list $area $first
}

set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set covered_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  set layer_name [$layer getName]
  set boxes {}
  foreach obstruction $obstructions {
    if {[lindex $obstruction 0] eq $layer_name} { lappend boxes [lindex $obstruction 2] }
  }
  if {![llength $boxes]} {
    fail coverage "no obstruction on $layer_name"
    continue
  }
  if {[dict exists $reserved $layer_name]} {
    lassign [dict get $reserved $layer_name] horizontal offset period count
    set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing [$layer getWidth] [expr {$horizontal ? $die_width : $die_height}]]}]
    for {set k 0} {$k < $count} {incr k} {
      set track [expr {$offset + $k * $period}]
      if {$horizontal} {
        lappend boxes [list 0 [expr {$track - $keep}] $die_width [expr {$track + $keep}]]
      } else {
        lappend boxes [list [expr {$track - $keep}] 0 [expr {$track + $keep}] $die_height]
      }
    }
  }
  dict for {name pin} $pins {
    foreach shape [dict get $pin shapes] {
      lassign $shape shape_layer box
      if {$shape_layer ne $layer_name} continue
      lassign $box x0 y0 x1 y1
      set narrow [expr {max(min($x1 - $x0, $y1 - $y0), [$layer getWidth])}]
      set spacing [$layer getSpacing $narrow [expr {max($x1 - $x0, $y1 - $y0)}]]
      lappend boxes [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    }
  }
  lassign [uncovered $boxes] area first
  if {$area > 0} {
    fail coverage "$layer_name leaves [format %.6f [expr {$area / double($dbu * $dbu)}]] um2 of the block open outside the channels and pin openings, first [box_text $first]"
  } else {
    lappend covered_layers $layer_name
  }
}

# the router's own rule check: the block in a top level with a minimum-width wire along every reserved
# track and a wire of each pin's layer from outside the die onto the pin; the margin is a whole number of
# reserved periods so that the top level's tracks fall on the block's
set margin [expr {8 * [lindex [dict get $reserved [lindex $reserved_layers 0]] 2]}]
set half_margin [expr {$margin / 2}]
set top_width [expr {$die_width + 2 * $margin}]
set top_height [expr {$die_height + 2 * $margin}]
set nets {}
set wires 0
dict for {layer_name pattern} $reserved {
  lassign $pattern horizontal offset period count
  for {set k 0} {$k < $count} {incr k} {
    set track [expr {$margin + $offset + $k * $period}]
    if {$horizontal} {
      lappend nets "    - reserved_${layer_name}_$k + ROUTED $layer_name ( $half_margin $track ) ( [expr {$top_width - $half_margin}] * ) ;"
    } else {
      lappend nets "    - reserved_${layer_name}_$k + ROUTED $layer_name ( $track $half_margin ) ( * [expr {$top_height - $half_margin}] ) ;"
    }
    incr wires
  }
}
set access 0
dict for {name side} $pin_sides_of {
  foreach shape [dict get $pins $name shapes] {
    lassign $shape layer_name box
    if {![touches $side $box]} continue
    lassign $box x0 y0 x1 y1
    set end [expr {[[$tech findLayer $layer_name] getWidth] / 2}]
    set x [expr {$margin + ($x0 + $x1) / 2}]
    set y [expr {$margin + ($y0 + $y1) / 2}]
    switch $side {
      west { set path "( $half_margin $y ) ( [expr {$margin + $x1 - $end}] * )" }
      east { set path "( [expr {$margin + $x0 + $end}] $y ) ( [expr {$top_width - $half_margin}] * )" }
      south { set path "( $x $half_margin ) ( * [expr {$margin + $y1 - $end}] )" }
      north { set path "( $x [expr {$margin + $y0 + $end}] ) ( * [expr {$top_height - $half_margin}] )" }
    }
    lappend nets "    - $name ( block $name ) + ROUTED $layer_name $path ;"
    incr access
  }
}

set work $::env(WORK_DIR)
file mkdir $work
set gcell [expr {15 * $dbu}]
set top_def [open $work/top.def w]
puts $top_def [join [list \
  "VERSION 5.8 ;" \
  "DIVIDERCHAR \"/\" ;" \
  "BUSBITCHARS \"\[\]\" ;" \
  "DESIGN abstract_top ;" \
  "UNITS DISTANCE MICRONS $dbu ;" \
  "DIEAREA ( 0 0 ) ( $top_width $top_height ) ;" \
  "GCELLGRID X 0 DO [expr {$top_width / $gcell + 2}] STEP $gcell ;" \
  "GCELLGRID Y 0 DO [expr {$top_height / $gcell + 2}] STEP $gcell ;" \
  "COMPONENTS 1 ;" \
  "    - block $design + PLACED ( $margin $margin ) N ;" \
  "END COMPONENTS" \
  "NETS [llength $nets] ;" \
  {*}$nets \
  "END NETS" \
  "END DESIGN"] \n]
close $top_def

read_lef $::env(ABSTRACT)
read_def $work/top.def
source $kit_tracks_file
drt::check_drc -output_file $work/violations.rpt

set violations {}
set report [open $work/violations.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    lappend violations [dict create type $type sources "" box ""]
  } elseif {[regexp {srcs: (.*)$} $line -> sources]} {
    lset violations end [dict replace [lindex $violations end] sources $sources]
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer_name]} {
    set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu) - $margin} }]
    lset violations end [dict replace [lindex $violations end] box $box layer $layer_name]
  }
}
close $report
set violations [lsort -command {apply {{a b} {
  string compare "[dict get $a layer] [dict get $a box]" "[dict get $b layer] [dict get $b box]"
}}} $violations]
foreach violation [lrange $violations 0 19] {
  set names [lmap source [dict get $violation sources] { expr {[string match net:* $source] ? [string range $source 4 end] : [continue]} }]
  fail router "[dict get $violation type] on [dict get $violation layer] [box_text [dict get $violation box]], [expr {[llength $names] ? "net [join $names {, }]" : "block shapes only"}]"
}
if {[llength $violations] > 20} {
  fail router "[expr {[llength $violations] - 20}] more violations"
}

if {![dict exists $failed_rules ports] && ![dict exists $failed_rules pin_side] && ![dict exists $failed_rules pin_layer]} {
  puts "check_abstract: $signal_pins signal pins on their edges and layers, every port of the netlist with a pin"
}
if {![dict exists $failed_rules supply]} {
  puts "check_abstract: [join $supply_text {, }], on $top_supply_layer"
}
dict for {layer_name pattern} $reserved {
  if {![dict exists $reserved_hits $layer_name]} {
    puts "check_abstract: [lindex $pattern 3] reserved $layer_name tracks clear of obstructions"
  }
}
if {[llength $covered_layers]} {
  puts "check_abstract: [join $covered_layers {, }] obstructed over the block outside the channels and pin openings"
}
if {![llength $violations]} {
  puts "check_abstract: the router finds no violation on $wires reserved-track wires and $access pin access wires"
}
finish
