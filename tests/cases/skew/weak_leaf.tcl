# a routed database whose widest core clock leaf buffer is swapped for the weakest RVT buffer, so that its
# registers clock late, for the skew check to refuse
read_db $::env(DATABASE)
set block [ord::get_db_block]

# leaf nets from the port, through buffers, inverters and clock gates
set pending [list [[$block findBTerm core_clk] getNet]]
set widest_fanout 0
set widest_buffer ""
while {[llength $pending]} {
  set pending [lassign $pending net]
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^(BUF|INV|HB|CKINV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    } else {
      incr sinks
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && $sinks > $widest_fanout} {
    set widest_fanout $sinks
    set widest_buffer $driver
  }
}
if {$widest_buffer eq ""} {
  puts "weak_leaf: no leaf buffer on core_clk"
  exit 1
}

set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "weak_leaf: [$widest_buffer getName] ([[$widest_buffer getMaster] getName], $widest_fanout clock pins) becomes [$weak getName]"
$widest_buffer swapMaster $weak

write_db $::env(BAD_DATABASE)
