# scan chains in leaf order, once the tree stands. A shift link between flops on different leaves loses the
# derates of the tree below their common branch and most such links missed hold, while links on one leaf
# keep the whole tree in common. Each chain keeps its flops, its first and last flop and its synchroniser
# pairs: only the flops between its ends are taken again, leaf by leaf, the leaves in the order in which
# the placed chain first reached them, and the flops of a leaf in their placed order.

# the flops of a chain from its scan input, through the buffers and inverters of the links
proc chain_flops {port} {
  set flops {}
  set net [$port getNet]
  while {1} {
    set next NULL
    set pending [list $net]
    while {[llength $pending] && $next eq "NULL"} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
    if {$next eq "NULL"} break
    if {$next in $flops} { error "scan_order: chain from [$port getName] loops at [$next getName]" }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# buffers and inverters left without loads once the links are taken again, back along their inputs
proc remove_idle_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend nets $input }
  }
  return $removed
}

proc order_scan_chains_by_leaf {} {
  global sync_first_stage
  set block [ord::get_db_block]
  set chains 0
  set links_before 0
  set links_after 0
  set removed 0
  while {[set port [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
    set flops [chain_flops $port]
    if {[llength $flops] < 4} {
      incr chains
      continue
    }

    # units between the ends: a synchroniser's first stage and its second stage go as one
    set units {}
    set middle [lrange $flops 1 end-1]
    for {set index 0} {$index < [llength $middle]} {incr index} {
      set flop [lindex $middle $index]
      if {[matches_any [$flop getName] $sync_first_stage] && $index + 1 < [llength $middle]} {
        lappend units [list $flop [lindex $middle [incr index]]]
      } else {
        lappend units [list $flop]
      }
    }

    # leaves in the order the chain first reaches them
    set leaves {}
    set previous NULL
    foreach flop $flops {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous ne "NULL" && $leaf ne $previous} { incr links_before }
      set previous $leaf
    }
    set order {}
    foreach unit $units {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      if {![dict exists $order $leaf]} { dict set order $leaf {} }
      dict lappend order $leaf $unit
    }
    set ordered [list [lindex $flops 0]]
    dict for {leaf members} $order {
      foreach unit $members { lappend ordered {*}$unit }
    }
    lappend ordered [lindex $flops end]

    # each flop's SI on the output of the flop before it
    set old_nets {}
    for {set index 1} {$index < [llength $ordered]} {incr index} {
      set flop [lindex $ordered $index]
      set source [[[lindex $ordered [expr {$index - 1}]] findITerm QN] getNet]
      set si [$flop findITerm SI]
      set old [$si getNet]
      if {$old eq $source} continue
      $si disconnect
      $si connect $source
      lappend old_nets $old
    }
    incr removed [remove_idle_buffers $old_nets]

    set previous NULL
    foreach flop $ordered {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous ne "NULL" && $leaf ne $previous} { incr links_after }
      set previous $leaf
    }
    incr chains
  }
  puts "scan_order: $chains chains, links between leaves $links_before before and $links_after after, $removed link buffers taken out"
}
