# ports on which a repair hung logic beside their buffer get a buffer of their own again, kept through the
# later repairs as the first ones are; the clocks and scan_en are left out as at the tree
proc buffer_bare_ports {} {
  global clock_ports port_buffer
  set added 0
  set moved 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {[$bterm getIoType] ni {INPUT OUTPUT} || $net eq "NULL" || [$net isSpecial]} continue
    if {$name in $clock_ports || $name eq "scan_en"} continue
    set bare 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {!$bare} continue

    # an output whose own buffer a repair hung logic behind: the logic goes back to the buffer's input,
    # since a kept buffer takes no second one
    if {$driver ne "" && [string match port_buffer* [$driver getName]]} {
      set input [[$driver findITerm A] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      incr moved
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
    incr added
  }
  set_dont_touch [get_cells port_buffer*]
  puts "ports: $added ports buffered again"
  if {$moved} { puts "ports: logic behind $moved output buffers moved to their inputs" }
}
