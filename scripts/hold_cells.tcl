# A chain starts at a hold cell whose input no hold cell drives and takes every hold cell behind it, forks
# included. Whatever cannot be read gives a line 'hold_cells: FAIL ...' and exit 1, never a zero.
source flow/setup.tcl

proc fail {text} {
  puts "hold_cells: FAIL $text"
  exit 1
}

# classes in the order in which a chain takes them: a chain whose end pins reach several takes the first
set class_order {{scan link} {SRAM write data} {SRAM address and control} {clock-gate enable} {register D input}
  {output port} other}
# levels of combinational cells passed forward from an end pin to find the register, macro or port it feeds
set cone_levels 4
# launching registers of the SRAM write data, by name
set write_data_groups {*.write_clear* write_clear *.op_lane_low* op_lane_low *.entry_copy* entry_copy}
set hold_masters {^(BUF|HB)}

if {![info exists ::env(DATABASE)] || $::env(DATABASE) eq ""} { fail "no DATABASE given" }
set database $::env(DATABASE)
if {![file isfile $database]} { fail "no database $database" }
if {[catch {load_design $database} message]} { fail "cannot read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $database" }
set dbu [$block getDbUnitsPerMicron]

proc master_name {inst} { [$inst getMaster] getName }
proc short_master {name} { regsub {_ASAP7_75t_\w+$} $name {} }
proc is_hold {inst} { string match hold* [$inst getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB|CKINV)} [master_name $inst] }
proc is_macro {inst} { [$inst getMaster] isBlock }
proc is_clock_gate {inst} { string match ICG* [master_name $inst] }
proc is_register {inst} {
  expr {![is_macro $inst] && ![is_clock_gate $inst] && [[$inst getMaster] findMTerm CLK] ne "NULL"}
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# the timing pin of a register's or a macro's clock input
proc clock_pin {inst} {
  foreach name {CLK clk} {
    if {[$inst findITerm $name] ne "NULL"} {
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {$pin eq ""} { fail "no timing pin for [plain_name $inst]/$name" }
      return $pin
    }
  }
  fail "no clock pin on [plain_name $inst]"
}

# first level of an instance name, generate indices folded
proc unit_of {name} {
  set first [lindex [split $name .] 0]
  regsub -all {\[[0-9]+\]} $first {[*]} first
  return $first
}

# register name without its bit indices and the synthesis suffix: the last level, for the launch split
proc register_base {name} {
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

# --- hold cells and their chains ---

set holds {}
set masters {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set master [master_name $inst]
  if {![regexp $hold_masters $master]} { fail "hold cell [$inst getName] is a $master, not a buffer or delay cell" }
  set inputs [signal_iterms $inst in]
  set outputs [signal_iterms $inst out]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} { fail "hold cell [$inst getName] ($master) has not one input and one output" }
  if {[[lindex $inputs 0] getNet] eq "NULL" || [[lindex $outputs 0] getNet] eq "NULL"} {
    fail "hold cell [$inst getName] has an unconnected pin"
  }
  lappend holds $inst
  dict incr masters $master
}
if {![llength $holds]} { fail "no hold cells (instances hold*) in $database" }

# area of each master from its LEF size
set master_area {}
foreach master [dict keys $masters] {
  set object [[ord::get_db] findMaster $master]
  set area [expr {double([$object getWidth]) * [$object getHeight] / $dbu / $dbu}]
  if {$area <= 0} { fail "no LEF size for $master" }
  dict set master_area $master $area
}

# chains: cells, end pins (iterms, or output ports as bterms)
set chains {}
set placed {}
foreach inst $holds {
  set driver [net_driver [[lindex [signal_iterms $inst in] 0] getNet]]
  if {$driver ne "" && [is_hold [$driver getInst]]} continue
  set cells {}
  set ends {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    if {[dict exists $placed [$cell getName]]} { fail "hold cell [$cell getName] reached twice" }
    dict set placed [$cell getName] 1
    lappend cells $cell
    set net [[lindex [signal_iterms $cell out] 0] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} { lappend ends [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold [$iterm getInst]]} { lappend pending [$iterm getInst] } else { lappend ends [list pin $iterm] }
    }
  }
  if {![llength $ends]} { fail "the chain from [$inst getName] ends at no pin" }
  lappend chains [dict create root $inst cells $cells ends $ends]
}
if {[dict size $placed] != [llength $holds]} {
  fail "[expr {[llength $holds] - [dict size $placed]}] hold cells in no chain (a loop of hold cells)"
}

# --- where each chain ends ---

# the class of an input pin that ends a path, with its capture clock pin, or nothing for a combinational cell
proc sink_of {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[is_macro $inst]} {
    if {[string match wd_in* $pin]} { return [list {SRAM write data} [clock_pin $inst] $pin] }
    return [list {SRAM address and control} [clock_pin $inst] $pin]
  }
  if {[is_clock_gate $inst]} {
    if {$pin in {ENA SE}} { return [list {clock-gate enable} [clock_pin $inst] $pin] }
    return [list other "" "[short_master [master_name $inst]]/$pin"]
  }
  if {[is_register $inst]} {
    if {$pin eq "SI" && [string match SDFH* [master_name $inst]]} { return [list {scan link} [clock_pin $inst] $pin] }
    if {$pin eq "D"} { return [list {register D input} [clock_pin $inst] $pin] }
    return [list other "" "[short_master [master_name $inst]]/$pin"]
  }
  return ""
}

# the classes that an end pin reaches forward through at most cone_levels combinational cells; an SI pin
# is a scan link at the end pin or behind buffers and inverters alone, and 'other' behind logic
proc cone_sinks {iterm} {
  global cone_levels
  set found {}
  set frontier [list [list $iterm 0]]
  set seen {}
  for {set level 1} {$level <= $cone_levels + 1 && [llength $frontier]} {incr level} {
    set next {}
    foreach item $frontier {
      lassign $item pin behind_logic
      set sink [sink_of $pin]
      if {$sink ne ""} {
        if {$behind_logic && [lindex $sink 0] eq "scan link"} { set sink [list other "" "SI behind logic"] }
        lappend found $sink
        continue
      }
      if {$level > $cone_levels} continue
      set inst [$pin getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set logic [expr {$behind_logic || ![is_repeater $inst]}]
      foreach out [signal_iterms $inst out] {
        set net [$out getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] ne "INPUT"} { lappend found [list {output port} "" [$bterm getName]] }
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} { lappend next [list $load $logic] }
        }
      }
    }
    set frontier $next
  }
  if {![llength $found]} { lappend found [list other "" "nothing within $cone_levels levels"] }
  return $found
}

set mixed {}
set mixed_kinds {}
set other_ends {}
set chain_index 0
foreach chain $chains {
  set sinks {}
  foreach end [dict get $chain ends] {
    lassign $end kind object
    if {$kind eq "port"} {
      lappend sinks [list {output port} "" [$object getName]]
    } else {
      lappend sinks {*}[cone_sinks $object]
    }
  }
  set reached [lsort -unique [lmap sink $sinks { lindex $sink 0 }]]
  foreach class $class_order {
    if {$class in $reached} break
  }
  if {[llength $reached] > 1} {
    dict incr mixed $class
    dict incr mixed_kinds "[join $reached { + }] chains"
    dict incr mixed_kinds "[join $reached { + }] cells" [llength [dict get $chain cells]]
  }
  dict set chain reached $reached
  set captures {}
  foreach sink $sinks {
    lassign $sink sink_class pin detail
    if {$sink_class ne $class} continue
    if {$pin ne ""} { lappend captures $pin }
    if {$class eq "other"} { dict incr other_ends $detail }
  }
  dict set chain class $class
  dict set chain captures [lsort -unique $captures]
  lset chains $chain_index $chain
  incr chain_index
}

# --- where each chain is launched: back from the first cell's input through buffers and inverters ---

proc launch_of {root} {
  set net [[lindex [signal_iterms $root in] 0] getNet]
  for {set step 0} {$step < 100} {incr step} {
    set port [input_port $net]
    if {$port ne ""} { return [list port [$port getName] ""] }
    set driver [net_driver $net]
    if {$driver eq ""} { fail "the chain from [$root getName] has an undriven input (net [$net getName])" }
    set inst [$driver getInst]
    if {[is_macro $inst]} {
      return [list sram "[plain_name $inst]/[[$driver getMTerm] getName]" [clock_pin $inst]]
    }
    if {[is_register $inst]} { return [list register [plain_name $inst] [clock_pin $inst]] }
    if {[is_repeater $inst] && [llength [signal_iterms $inst in]] == 1} {
      set net [[lindex [signal_iterms $inst in] 0] getNet]
      if {$net eq "NULL"} { fail "the chain from [$root getName] starts at an unconnected [$inst getName]" }
      continue
    }
    return [list logic "[plain_name $inst]/[[$driver getMTerm] getName]" "" [short_master [master_name $inst]]]
  }
  fail "the chain from [$root getName] has no launch within 100 buffers"
}

# --- timing: the built tree on extracted wires ---

foreach clock $clock_ports {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $clock" }
  set direct 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^(BUF|INV|HB|CKINV)} [master_name [$iterm getInst]]]} { incr direct }
  }
  if {$direct} { fail "no clock tree is built: $clock drives $direct clock pins from its port" }
}
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} { fail "the database has no routed wires to extract" }

set ::clock_tree_built 1
if {[catch {read_constraints} message]} { fail "cannot read the constraints $::func_sdc: $message" }
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing} message]} {
  fail "extraction: $message"
}

# the worst hold path at the fast corner through a chain's first input, or nothing
proc worst_hold_path {root} {
  set through [get_pins -quiet "[$root getName]/[[[lindex [signal_iterms $root in] 0] getMTerm] getName]"]
  if {$through eq ""} { fail "no timing pin at the input of [$root getName]" }
  set worst ""
  foreach path [find_timing_paths -through $through -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

# the class of the end of a timed path, as the chains take theirs
proc path_end_class {pin} {
  if {[$pin is_top_level_port]} { return {output port} }
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin lib_pin_name]
  if {$ref in [list $::trie_macro $::bucket_macro]} {
    return [expr {[string match wd_in* $port] ? {SRAM write data} : {SRAM address and control}}]
  }
  if {[string match ICG* $ref]} { return [expr {$port in {ENA SE} ? {clock-gate enable} : "other"}] }
  if {$port eq "SI" && [string match SDFH* $ref]} { return {scan link} }
  if {$port eq "D"} { return {register D input} }
  return other
}

# a chain launched through logic takes the start of its worst hold path
proc timed_launch {worst} {
  if {$worst eq ""} { return [list untimed "" ""] }
  set start [get_property $worst startpoint]
  if {[$start is_top_level_port]} { return [list port [get_full_name $start] ""] }
  set cell [get_cells -of_objects $start]
  set clock ""
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_clock] && [get_property $candidate direction] eq "input"} { set clock $candidate }
  }
  if {$clock eq ""} { fail "no clock pin on [get_full_name $cell], the start of a hold path" }
  set kind [expr {[get_property $cell ref_name] in [list $::trie_macro $::bucket_macro] ? "sram" : "register"}]
  set name [get_full_name $cell]
  if {$kind eq "sram"} { set name [get_full_name $start] }
  return [list $kind $name $clock]
}

set chain_index 0
foreach chain $chains {
  set launch [launch_of [dict get $chain root]]
  set worst [worst_hold_path [dict get $chain root]]
  if {$worst eq ""} {
    dict set chain timed_class untimed
    dict set chain slack ""
  } else {
    dict set chain timed_class [path_end_class [get_property $worst endpoint]]
    dict set chain slack [get_property $worst slack]
  }
  set through_logic 0
  if {[lindex $launch 0] eq "logic"} {
    set through_logic 1
    set gate [lindex $launch 1]
    dict set chain gate [lindex $launch 3]
    set launch [timed_launch $worst]
    if {[lindex $launch 0] eq "untimed"} { set launch [list untimed $gate ""] }
  }
  dict set chain launch $launch
  dict set chain through_logic $through_logic
  lset chains $chain_index $chain
  incr chain_index
}

# clock arrival at a clock pin: the clock and its early and late arrival of the rising edge, derated as the
# constraints give it
set arrivals {}
proc arrival {pin corner} {
  global arrivals
  set key "$pin $corner"
  if {![dict exists $arrivals $key]} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      fail "$corner: no clock arrival at [get_full_name $pin]"
    }
    dict set arrivals $key [list $clock $early $late]
  }
  dict get $arrivals $key
}

# --- the report ---

set lines {}
proc line {text} {
  global lines
  lappend lines "hold_cells: $text"
}

proc stats {values} {
  if {![llength $values]} { return [format "%5d %7s %7s %7s" 0 - - -] }
  format "%5d %7.1f %7.1f %7.1f" [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [tcl::mathfunc::max {*}$values]
}

proc cells_area {cells} {
  global master_area
  set area 0.0
  foreach cell $cells { set area [expr {$area + [dict get $master_area [master_name $cell]]}] }
  return $area
}

proc master_counts {cells} {
  set counts {}
  foreach cell $cells { dict incr counts [short_master [master_name $cell]] }
  join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { format "%s %d" $master $count }] {, }
}

set all_cells $holds
set total_area [cells_area $all_cells]
line [format "%d hold cells, %.1f um2, in %d chains; database %s" [llength $holds] $total_area [llength $chains] $database]
line "masters: [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] { format "%s %d" $master $count }] {, }]"
line "constraints $::func_sdc[expr {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne "" ? ", settings $::env(GRADE_SETTINGS)" : ""}]; times in ps at extracted wires, areas in um2 from the LEF sizes"
line "class of a chain: the first, in the order of the table, that its end pins reach forward through at most $cone_levels"
line "levels of combinational cells (an SI pin directly or behind buffers and inverters alone)"
line ""

# cells, area and masters of each class
set by_class {}
foreach chain $chains { dict lappend by_class [dict get $chain class] $chain }
line [format "%-25s %6s %6s %8s %11s %6s  %s" class chains cells area cells/chain mixed masters]
foreach class $class_order {
  if {![dict exists $by_class $class]} {
    line [format "%-25s %6d %6d %8.1f %11s %6d" $class 0 0 0.0 - 0]
    continue
  }
  set cells [concat {*}[lmap chain [dict get $by_class $class] { dict get $chain cells }]]
  set count [llength [dict get $by_class $class]]
  line [format "%-25s %6d %6d %8.1f %11.2f %6d  %s" $class $count [llength $cells] [cells_area $cells] \
    [expr {double([llength $cells]) / $count}] [expr {[dict exists $mixed $class] ? [dict get $mixed $class] : 0}] \
    [master_counts $cells]]
}
line "mixed: chains whose end pins reach other classes too, taken by the first; they reach:"
foreach key [lsort -unique [lmap {key count} $mixed_kinds { regsub { (chains|cells)$} $key {} }]] {
  line [format "  %-60s %5d chains %5d cells" $key [dict get $mixed_kinds "$key chains"] [dict get $mixed_kinds "$key cells"]]
}
if {[dict size $other_ends]} {
  line "other ends: [join [lmap {detail count} [lsort -stride 2 -index 1 -integer -decreasing $other_ends] { format "%s %d" $detail $count }] {, }]"
}
line ""

# the same chains by the end of the worst hold path through their first input
line "cross-check: each chain by the end of its worst hold path at the fast corner through its first cell's input"
line "(chains, cells, chains of the same class both ways), each hold cell by the worst hold path through its own"
line "output (cells), and the slack of the chains' paths on this database, after the repair (worst, mean)"
line [format "%-25s %6s %6s | %6s %6s %6s | %6s | %7s %7s" class chains cells timed cells agree {cells} {worst} {mean}]
set timed {}
foreach chain $chains {
  dict incr timed "[dict get $chain timed_class] chains"
  dict incr timed "[dict get $chain timed_class] cells" [llength [dict get $chain cells]]
  foreach cell [dict get $chain cells] {
    set output [get_pins -quiet "[$cell getName]/[[[lindex [signal_iterms $cell out] 0] getMTerm] getName]"]
    if {$output eq ""} { fail "no timing pin at the output of [$cell getName]" }
    set worst ""
    foreach path [find_timing_paths -through $output -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    dict incr timed "[expr {$worst eq "" ? "untimed" : [path_end_class [get_property $worst endpoint]]}] own"
  }
}
foreach class [concat $class_order untimed] {
  set chains_of [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : {}}]
  set cells [llength [concat {*}[lmap chain $chains_of { dict get $chain cells }]]]
  set agree 0
  set slacks {}
  foreach chain $chains_of {
    if {[dict get $chain timed_class] eq $class} { incr agree }
    if {[dict get $chain slack] ne ""} { lappend slacks [dict get $chain slack] }
  }
  set timed_chains [expr {[dict exists $timed "$class chains"] ? [dict get $timed "$class chains"] : 0}]
  set timed_cells [expr {[dict exists $timed "$class cells"] ? [dict get $timed "$class cells"] : 0}]
  set own_cells [expr {[dict exists $timed "$class own"] ? [dict get $timed "$class own"] : 0}]
  if {![llength $chains_of] && !$timed_chains && !$own_cells} continue
  line [format "%-25s %6d %6d | %6d %6d %6d | %6d | %7s %7s" $class [llength $chains_of] $cells $timed_chains $timed_cells $agree $own_cells \
    [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}] \
    [expr {[llength $slacks] ? [format %.1f [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]] : "-"}]]
}
line ""

# launch side of each class
line "launch of each chain, back from its first cell's input through buffers and inverters; a chain driven by"
line "other logic takes the start of its worst hold path at the fast corner (through logic)"
line [format "%-25s %8s %8s %8s %8s | %s" class register sram port untimed {of them via logic}]
foreach class $class_order {
  if {![dict exists $by_class $class]} continue
  set counts [dict create register 0 sram 0 port 0 untimed 0]
  set via 0
  foreach chain [dict get $by_class $class] {
    dict incr counts [lindex [dict get $chain launch] 0]
    incr via [dict get $chain through_logic]
  }
  line [format "%-25s %8d %8d %8d %8d | %8d" $class [dict get $counts register] [dict get $counts sram] \
    [dict get $counts port] [dict get $counts untimed] $via]
}
set gates {}
foreach chain $chains {
  if {[dict exists $chain gate]} { dict incr gates "[dict get $chain class]|[dict get $chain gate]" }
}
foreach class $class_order {
  set counts {}
  foreach {key count} $gates {
    lassign [split $key |] gate_class gate
    if {$gate_class eq $class} { lappend counts $gate $count }
  }
  if {[llength $counts]} {
    line "  $class, gates driving the chain input: [join [lmap {gate count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { format "%s %d" $gate $count }] {, }]"
  }
}
line ""

# SRAM write data by launching register
proc write_data_group {launch} {
  global write_data_groups
  lassign $launch kind name
  switch $kind {
    sram { return "SRAM rd_out" }
    port { return "port" }
    untimed { return "untimed logic" }
  }
  foreach {pattern group} $write_data_groups {
    if {[string match $pattern $name]} { return $group }
  }
  return other
}
if {[dict exists $by_class {SRAM write data}]} {
  set groups {}
  set others {}
  foreach chain [dict get $by_class {SRAM write data}] {
    set group [write_data_group [dict get $chain launch]]
    dict lappend groups $group $chain
    if {$group eq "other"} { dict incr others [register_base [lindex [split [lindex [dict get $chain launch] 1] .] end]] }
  }
  line "SRAM write data by launching register"
  line "(a chain whose input a gate drives takes the start of its worst hold path: 'via logic', chains and cells)"
  line [format "  %-16s %6s %6s %8s %11s | %9s %6s" launch chains cells area cells/chain {via logic} cells]
  foreach group [concat [lmap {pattern group} $write_data_groups { set group }] {{SRAM rd_out} port {untimed logic} other}] {
    if {![dict exists $groups $group]} {
      line [format "  %-16s %6d %6d %8.1f %11s | %9d %6d" $group 0 0 0.0 - 0 0]
      continue
    }
    set members [dict get $groups $group]
    set cells [concat {*}[lmap chain $members { dict get $chain cells }]]
    set via [lsearch -all -inline -exact -index 1 [lmap chain $members { list [llength [dict get $chain cells]] [dict get $chain through_logic] }] 1]
    line [format "  %-16s %6d %6d %8.1f %11.2f | %9d %6d" $group [llength $members] [llength $cells] [cells_area $cells] \
      [expr {double([llength $cells]) / [llength $members]}] [llength $via] \
      [expr {[llength $via] ? [tcl::mathop::+ {*}[lmap item $via { lindex $item 0 }]] : 0}]]
  }
  if {[dict size $others]} {
    line "  other by register name: [join [lmap {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $others] 0 19] { format "%s %d" $name $count }] {, }]"
  }
  set launch_units {}
  foreach chain [dict get $by_class {SRAM write data}] {
    dict incr launch_units [unit_of [lindex [dict get $chain launch] 1]]
  }
  line "  chains by unit of the launch: [join [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $launch_units] { format "%s %d" $unit $count }] {, }]"
  line ""
}

# register D input by unit of the capturing register, with the units that launch into it
if {[dict exists $by_class {register D input}]} {
  set units {}
  foreach chain [dict get $by_class {register D input}] {
    set capture [lindex [dict get $chain captures] 0]
    set unit [unit_of [get_full_name [get_cells -of_objects $capture]]]
    dict lappend units $unit $chain
  }
  line "register D input by unit of the capturing register (the first capture of a chain that reaches several)"
  line [format "  %-24s %6s %6s %8s %11s  %s" unit chains cells area cells/chain {launched from}]
  foreach {unit members} [lsort -stride 2 -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} -index 1 $units] {
    set cells [concat {*}[lmap chain $members { dict get $chain cells }]]
    set sources {}
    foreach chain $members {
      lassign [dict get $chain launch] kind name
      dict incr sources [expr {$kind eq "port" ? "port" : $kind eq "untimed" ? "untimed" : [unit_of $name]}]
    }
    line [format "  %-24s %6d %6d %8.1f %11.2f  %s" $unit [llength $members] [llength $cells] [cells_area $cells] \
      [expr {double([llength $cells]) / [llength $members]}] \
      [join [lmap {source count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $sources] 0 5] { format "%s %d" $source $count }] {, }]]
  }
  line ""
}

# clock arrivals at the launch and capture clock pins of each class
line "clock arrivals of each class, rising edge, with the constraints' derates (0.95 early, 1.05 late on the tree's"
line "cells and nets): the launch pins at their early arrival and the capture pins at their late one, the pair a hold"
line "check takes before its common-path credit; each pin counted once in a class; chains launched from ports have no"
line "launch pin"
line [format "  %-25s %-5s %-9s %-5s %7s %7s %7s | %-5s %7s %7s %7s" class corner clock pins min mean max pins min mean max]
foreach class $class_order {
  if {![dict exists $by_class $class]} continue
  set launch_pins {}
  set capture_pins {}
  foreach chain [dict get $by_class $class] {
    set pin [lindex [dict get $chain launch] 2]
    if {$pin ne ""} { dict set launch_pins $pin 1 }
    foreach pin [dict get $chain captures] { dict set capture_pins $pin 1 }
  }
  foreach corner {slow fast} {
    set values {}
    foreach pin [dict keys $launch_pins] {
      lassign [arrival $pin $corner] clock early late
      dict lappend values $clock launch $early
    }
    foreach pin [dict keys $capture_pins] {
      lassign [arrival $pin $corner] clock early late
      dict lappend values $clock capture $late
    }
    foreach clock [concat [lsearch -all -inline $clock_ports core_clk] [lsearch -all -inline -not $clock_ports core_clk]] {
      if {![dict exists $values $clock]} continue
      set launch {}
      set capture {}
      foreach {side value} [dict get $values $clock] {
        if {$side eq "launch"} { lappend launch $value } else { lappend capture $value }
      }
      line [format "  %-25s %-5s %-9s %s | %s" $class $corner $clock [stats $launch] [stats $capture]]
    }
  }
}
line "each chain's launch pin against its capture pins at the fast corner, the pair of the widest derated gap:"
line "nominal (capture - launch, midway between early and late) and derated (capture late - launch early)"
line [format "  %-25s %5s %7s %7s %7s | %7s %7s %7s" class pairs min mean max min mean max]
foreach class $class_order {
  if {![dict exists $by_class $class]} continue
  set nominal {}
  set derated {}
  foreach chain [dict get $by_class $class] {
    set pin [lindex [dict get $chain launch] 2]
    if {$pin eq "" || ![llength [dict get $chain captures]]} continue
    lassign [arrival $pin fast] launch_clock launch_early launch_late
    set widest ""
    foreach capture [dict get $chain captures] {
      lassign [arrival $capture fast] capture_clock capture_early capture_late
      set gap [expr {$capture_late - $launch_early}]
      if {$widest eq "" || $gap > [lindex $widest 0]} {
        set widest [list $gap [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2.0}]]
      }
    }
    lappend derated [lindex $widest 0]
    lappend nominal [lindex $widest 1]
  }
  if {![llength $nominal]} continue
  line [format "  %-25s %s | %7.1f %7.1f %7.1f" $class [stats $nominal] {*}[lrange [stats $derated] 1 end]]
}
line ""

# --- scan links: flop QN to the next flop's SI along each chain from scan_in, through buffers ---

# the SI pins and scan outputs that a net reaches through buffers and inverters, each with the hold cells
# passed on the way
proc scan_loads {net holds} {
  # holds: the hold cells passed so far
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $holds] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [is_register $inst]} {
      lappend found [list flop $iterm $holds]
    } elseif {[is_repeater $inst]} {
      set output [lindex [signal_iterms $inst out] 0]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] [expr {[is_hold $inst] ? [concat $holds [list [$inst getName]]] : $holds}]]
      }
    }
  }
  return $found
}

# the classes that each hold cell's chain reaches, for the links whose hold cells also feed other ends
set reached_by_cell {}
foreach chain $chains {
  foreach cell [dict get $chain cells] { dict set reached_by_cell [$cell getName] [dict get $chain reached] }
}

set chain_count 0
foreach {clock count} $scan_plan { incr chain_count $count }
set links {}
set port_links {0 0}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no scan_in\[$chain\]" }
  set net [$bterm getNet]
  set from ""
  set length 0
  while 1 {
    set loads [scan_loads $net {}]
    if {[llength $loads] != 1} { fail "scan chain $chain reaches [llength $loads] scan inputs or outputs after $length flops" }
    lassign [lindex $loads 0] kind load passed
    set holds_passed [llength $passed]
    if {$kind eq "port"} {
      if {[$load getName] ne "scan_out\[$chain\]"} { fail "scan chain $chain ends at [$load getName]" }
      lset port_links 1 [expr {[lindex $port_links 1] + $holds_passed}]
      break
    }
    set flop [$load getInst]
    if {$from eq ""} {
      lset port_links 0 [expr {[lindex $port_links 0] + $holds_passed}]
    } else {
      lappend links [list $chain $from $flop $holds_passed $passed]
    }
    incr length
    if {$length > 100000} { fail "scan chain $chain does not end" }
    set from $flop
    set output [$flop findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { fail "scan flop [plain_name $flop] has no QN net" }
    set net [$output getNet]
  }
}
if {![llength $links]} { fail "no scan links between flops" }

set link_counts {}
set fork_counts {}
set histogram {}
set derated {}
foreach link $links {
  lassign $link chain from to holds_passed passed
  set with [expr {$holds_passed > 0 ? "with" : "without"}]
  if {$holds_passed} {
    set reached [lsort -unique [concat {*}[lmap cell $passed { dict get $reached_by_cell $cell }]]]
    set only [expr {$reached eq [list {scan link}] ? "only" : "shared"}]
    dict incr fork_counts "links $only"
    dict incr fork_counts "cells $only" $holds_passed
  }
  lassign [arrival [clock_pin $from] fast] launch_clock launch_early launch_late
  lassign [arrival [clock_pin $to] fast] capture_clock capture_early capture_late
  set shared [expr {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]}]
  set clock [expr {$launch_clock eq $capture_clock ? $launch_clock : "$launch_clock>$capture_clock"}]
  dict incr link_counts "$clock $with links"
  dict incr link_counts "$clock $with cells" $holds_passed
  dict incr link_counts "$clock $with shared" $shared
  set nominal [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2.0}]
  dict lappend derated "$clock $with nominal" $nominal
  dict lappend derated "$clock $with derated" [expr {$capture_late - $launch_early}]
  if {$clock eq "core_clk"} {
    dict incr histogram "[expr {int(floor($nominal / 5.0)) * 5}] $with [expr {$shared ? "shared" : "apart"}]"
  }
}

set link_cells 0
foreach {key value} $link_counts {
  if {[string match "* with cells" $key]} { incr link_cells $value }
}
line [format "scan links: %d flop-to-flop links in %d chains, %d with hold cells carrying %d hold cells; hold cells between" \
  [llength $links] $chain_count [tcl::mathop::+ {*}[lmap {key value} $link_counts { expr {[string match "* with links" $key] ? $value : 0} }]] $link_cells]
line "scan_in and the first flop [lindex $port_links 0], between the last flop and scan_out [lindex $port_links 1]"
foreach only {only shared} {
  if {![dict exists $fork_counts "links $only"]} { dict set fork_counts "links $only" 0; dict set fork_counts "cells $only" 0 }
}
line [format "of the links with hold cells: %d links with %d cells whose chains end at SI pins alone, %d links with %d cells" \
  [dict get $fork_counts "links only"] [dict get $fork_counts "cells only"] [dict get $fork_counts "links shared"] \
  [dict get $fork_counts "cells shared"]]
line "whose chains also feed functional ends (a fork before the SI)"
line "capture - launch clock arrival at the fast corner: nominal (midway between early and late, no derate) and derated"
line "(capture late - launch early, before the common-path credit); shared leaf: both flops' CLK on one clock net"
line [format "  %-9s %-7s %5s %5s %7s | nominal %5s %7s %7s %7s | derated %7s %7s %7s" clock {hold} links cells shared links min mean max min mean max]
foreach clock [lsort -unique [lmap key [dict keys $link_counts] { lindex $key 0 }]] {
  foreach with {with without} {
    if {![dict exists $link_counts "$clock $with links"]} continue
    set nominal [stats [dict get $derated "$clock $with nominal"]]
    set skewed [lrange [stats [dict get $derated "$clock $with derated"]] 1 end]
    line [format "  %-9s %-7s %5d %5d %7d | nominal %s | derated %7.1f %7.1f %7.1f" $clock $with \
      [dict get $link_counts "$clock $with links"] [dict get $link_counts "$clock $with cells"] \
      [dict get $link_counts "$clock $with shared"] $nominal {*}$skewed]
  }
}
line "core_clk scan links by nominal capture - launch arrival at the fast corner, 5 ps bins; with and without hold"
line "cells, each split by whether the two flops share a clock leaf net"
line [format "  %-14s %8s %8s %8s | %8s %8s %8s" {bin (ps)} with shared apart without shared apart]
set bins [lsort -integer -unique [lmap key [dict keys $histogram] { lindex $key 0 }]]
if {[llength $bins]} {
  for {set bin [lindex $bins 0]} {$bin <= [lindex $bins end]} {incr bin 5} {
    set counts {}
    foreach with {with without} {
      set parts [lmap leaf {shared apart} { expr {[dict exists $histogram "$bin $with $leaf"] ? [dict get $histogram "$bin $with $leaf"] : 0} }]
      lappend counts [tcl::mathop::+ {*}$parts] {*}$parts
    }
    line [format "  %-14s %8d %8d %8d | %8d %8d %8d" "\[$bin, [expr {$bin + 5}])" {*}$counts]
  }
}
line "done"

if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set report [open $::env(REPORT) w]
  puts $report [join $lines \n]
  close $report
}
foreach text $lines { puts $text }
exit 0
