# clock plan of a grade: after the tree is built, registers that capture a macro's read data are moved onto
# the leaf net that clocks the macro, so that launch and capture share the whole tree down to the last buffer
# and only the last wires stand apart in the derates. A leaf buffer left without loads is taken out.
#   plan: pairs of a macro name's tail and the registers, named from the macro's parent, that go on its leaf
proc share_macro_leaves {plan} {
  set block [ord::get_db_block]
  set registers [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
    } elseif {[$master isSequential]} {
      # a register's name without the suffix that synthesis gives its flop
      regsub {\$_[A-Z0-9_]+_$} [plain_name $inst] {} name
      dict set registers $name $inst
    }
  }
  set moved 0
  set leaves 0
  set removed 0
  foreach macro $macros {
    set name [plain_name $macro]
    foreach {tail names} $plan {
      if {![string match "*.$tail" $name]} continue
      set parent [string range $name 0 end-[string length $tail]]
      set leaf [[$macro findITerm clk] getNet]
      incr leaves
      foreach register $names {
        if {![dict exists $registers $parent$register]} {
          error "clock_plan: no register $parent$register beside $name"
        }
        set clock_pin [[dict get $registers $parent$register] findITerm CLK]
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
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $old
          incr removed
        }
      }
    }
  }
  puts "clock_plan: $moved registers moved onto $leaves macro leaves, $removed leaf buffers taken out"
}
