source flow/settings.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc inverts {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# the scan inputs and the scan output that a net reaches through buffers and inverters, each with the
# number of inverters passed
proc scan_loads {net inverters} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $inverters] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $iterm $inverters]
    } elseif {[is_repeater $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] [expr {$inverters + [inverts $inst]}]]
      }
    }
  }
  return $found
}

# each chain from its scan input to its scan output: the flops passed, and the inverters and QN outputs
# between the two ports
set chains 0
foreach {clock count} $scan_plan { incr chains $count }
set report [open $::env(CHAINS) w]
set failures 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set inversions 0
  set ended ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      puts "scan_chain_report: chain $chain reaches [llength $loads] scan inputs or outputs after $length flops"
      break
    }
    lassign [lindex $loads 0] kind load inverters
    incr inversions $inverters
    if {$kind eq "port"} {
      set ended [$load getName]
      break
    }
    set flop [$load getInst]
    incr length
    incr inversions
    set net [[$flop findITerm QN] getNet]
  }
  if {$ended ne "scan_out\[$chain\]"} {
    puts "scan_chain_report: chain $chain does not end at scan_out\[$chain\]"
    incr failures
    continue
  }
  puts $report "$chain $length [expr {$inversions % 2}]"
  puts "scan_chain_report: chain $chain length $length [expr {$inversions % 2 ? "inverted" : "true"}]"
}
close $report

# flops off the chains: the spare flops take no clock and stay free for a metal-only change, which would
# otherwise have to break a chain to use one
set outside {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [regexp {^(SDFH|ICG)} [$master getName]]} continue
  lappend outside [string map {\\ {}} [$inst getName]]
}
set spares [lsearch -all -inline -glob $outside spare_*]
set others [lsearch -all -inline -not -glob $outside spare_*]

# a spare flop whose clock pin has left its cluster's tie is a register of a metal-only change
set used {}
foreach name $spares {
  set clock [[[ord::get_db_block] findInst $name] findITerm CLK]
  if {[$clock getNet] ne "NULL" && ![string match spare_*_low [[$clock getNet] getName]]} { lappend used $name }
}
puts "scan_chain_report: [llength $outside] flops off the chains: [expr {[llength $spares] - [llength $used]}] spare\
  flops, free for a metal-only change, [llength $used] spare flops in use as registers and not scanned\
  ([join $used {, }]), and [llength $others] others ([join [lrange $others 0 3] {, }][expr {[llength $others] > 4 ? ", ..." : ""}])"
exit [expr {$failures ? 1 : 0}]
