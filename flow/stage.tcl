set stage_start [clock milliseconds]

# steps that the layout tool offers beyond OpenROAD's commands are kept with the tool, one file a step;
# without the file the step is left out
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set path [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $path]} { uplevel #0 [list source $path] }
}

# nets of the clock trees that reach no register or macro clock pin: every net from a clock port down to
# the last buffers, clock gates counted as buffers
proc clock_trunk_nets {} {
  global clock_ports
  set block [ord::get_db_block]
  set trunks {}
  foreach port $clock_ports {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL")} {
          set leaf 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
      if {!$leaf} { lappend trunks $net }
    }
  }
  return $trunks
}

# wall time since the script began and peak memory of the process
proc stage_usage {} {
  global stage_start
  set peak 0
  set status [open /proc/self/status]
  foreach line [split [read $status] \n] {
    if {[regexp {^VmHWM:\s+([0-9]+) kB} $line -> peak]} break
  }
  close $status
  format "usage: wall %.1f s, peak %.0f MB" [expr {([clock milliseconds] - $stage_start) / 1000.0}] [expr {$peak / 1024.0}]
}
