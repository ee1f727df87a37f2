# takes out a tree buffer whose output net has no loads, with its net, and then each buffer above it that
# is left without loads in turn; returns how many buffers above the first went
proc remove_emptied_buffer {driver} {
  set above 0
  while {1} {
    set input NULL
    set output NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    # the net above: its driver goes too when it is a buffer of the tree and nothing else is left on it
    if {$input eq "NULL" || [llength [$input getBTerms]]} break
    set loads 0
    set driver NULL
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} break
    incr above
  }
  return $above
}

# clock plan of a grade: after the tree is built, registers that capture a macro's read data are moved onto
# the leaf net that clocks the macro, so that launch and capture share the whole tree down to the last buffer
# and only the last wires stand apart in the derates. A leaf buffer left without loads is taken out, and so
# is each buffer above it that is then left without loads. The macro's leaf buffer then drives the registers
# too, which the tree builder placed beside the macro's clock pin: it moves midway between that pin and the
# registers, and takes the stronger cell of the settings, so that the edge at the registers stays as sharp
# as elsewhere in the tree.
#   plan: pairs of a macro name's tail and the registers, named from the macro's parent, that go on its leaf
#   buffer: the cell of the shared leaf buffers
proc share_macro_leaves {plan buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} { error "clock_plan: no cell $buffer" }
  set registers [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock]} {
      lappend macros $inst
    } elseif {[$cell isSequential]} {
      # a register's name without the suffix that synthesis gives its flop
      regsub {\$_[A-Z0-9_]+_$} [plain_name $inst] {} name
      dict set registers $name $inst
    }
  }
  set moved 0
  set leaves 0
  set removed 0
  set emptied 0
  foreach macro $macros {
    set name [plain_name $macro]
    foreach {tail names} $plan {
      if {![string match "*.$tail" $name]} continue
      set parent [string range $name 0 end-[string length $tail]]
      set macro_pin [$macro findITerm clk]
      set leaf [$macro_pin getNet]
      incr leaves
      set register_pins {}
      foreach register $names {
        if {![dict exists $registers $parent$register]} {
          error "clock_plan: no register $parent$register beside $name"
        }
        set clock_pin [[dict get $registers $parent$register] findITerm CLK]
        lappend register_pins $clock_pin
        set old [$clock_pin getNet]
        if {$old eq $leaf} continue
        $clock_pin disconnect
        $clock_pin connect $leaf
        incr moved
        # the old leaf buffer goes when nothing is left on its net
        set loads 0
        set driver NULL
        foreach iterm [$old getITerms] {
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0 && $driver ne "NULL"} {
          incr removed
          incr emptied [remove_emptied_buffer $driver]
        }
      }
      # the macro's leaf buffer: midway between the macro's clock pin and the middle of the registers
      set driver NULL
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL"} { error "clock_plan: $name has no leaf buffer" }
      lassign [$macro_pin getAvgXY] found macro_x macro_y
      set sum_x 0
      set sum_y 0
      foreach pin $register_pins {
        lassign [$pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {($macro_x + $sum_x / [llength $register_pins]) / 2}]
      set y [expr {($macro_y + $sum_y / [llength $register_pins]) / 2}]
      $driver swapMaster $master
      $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
  }
  detailed_placement
  puts "clock_plan: $moved registers moved onto $leaves macro leaves, $removed leaf buffers taken out, each macro's leaf buffer a $buffer midway between the macro and its registers"
  puts "clock_plan: $emptied buffers above them taken out, left without loads"
}
