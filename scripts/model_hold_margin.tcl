source flow/settings.tcl
set tag model_hold_margin
source scripts/model_cell.tcl

set drivers [list ideal {*}$::env(HOLD_DRIVERS)]
foreach driver $drivers {
  if {![dict exists $driven $driver]} {
    failure "no block hold slack behind $driver"
    finish
  }
}
set model_driven [model_hold_slacks $drivers]

# The model lumps each port wire into its pin capacitance, so behind a real driver it reads input hold
# kinder than the block, most behind middle drives and not behind the strongest. The writer takes no
# driver into account, so each hold table of an input is raised afterwards by the most that the model's
# slack exceeds the block's behind any driver, rising and falling apart. A constant added to a table moves
# the slack by exactly that amount at every transition, and setup, outputs and table shapes stay as written.
set raised 0
set largest {0.0 ""}
set input_count 0
foreach name [dict keys [dict get $model_driven ideal]] {
  if {$name ni $budgeted || $name in $constants} continue
  incr input_count
  foreach transition {rise fall} index {0 1} {
    set excess -Inf
    foreach driver $drivers {
      if {![dict exists $driven $driver $name]} {
        failure "no block hold slack of $name behind $driver"
        continue
      }
      set block_slack [lindex [dict get $driven $driver $name] $index]
      set model_slack [lindex [dict get $model_driven $driver $name] $index]
      if {$block_slack eq "INF" || $model_slack eq "INF"} {
        if {$block_slack ne $model_slack} {
          failure "$name $transition hold slack behind $driver unconstrained on one side only"
        }
        continue
      }
      set excess [expr {max($excess, $model_slack - $block_slack)}]
    }
    # to the next 0.01 ps of the tables, at least 0.001 ps above, so that rounding never leaves it kinder
    if {$excess > -0.001} {
      set margin($name,$transition) [expr {ceil(($excess + 0.001) * 100.0) / 100.0}]
      incr raised
      if {$margin($name,$transition) > [lindex $largest 0]} {
        set largest [list $margin($name,$transition) "$name $transition"]
      }
    }
  }
}
if {$failures} finish

proc raise_values {line amount} {
  set result ""
  set start 0
  foreach range [regexp -all -inline -indices {"[^"]*"} $line] {
    lassign $range first last
    set values [split [string range $line [expr {$first + 1}] [expr {$last - 1}]] ,]
    set values [lmap value $values { format %.2f [expr {$value + $amount}] }]
    append result [string range $line $start $first] [join $values ,]
    set start $last
  }
  append result [string range $line $start end]
}

set lines {}
set port ""
set hold 0
set table ""
foreach line [split [read_text $::env(LIBERTY)] \n] {
  if {[regexp {^    pin\("([^"]+)"\) \{} $line -> port]} {
    set hold 0
    set table ""
  } elseif {[regexp {^\s+timing\(\) \{} $line]} {
    set hold 0
    set table ""
  } elseif {[regexp {^\s+timing_type : hold_(rising|falling);} $line]} {
    set hold 1
  } elseif {$hold && [regexp {^\s+(rise|fall)_constraint\(} $line -> kind]} {
    set table $kind
  } elseif {[regexp {^\s+\}} $line]} {
    set table ""
  } elseif {$table ne "" && [info exists margin($port,$table)]} {
    set line [raise_values $line $margin($port,$table)]
    set applied($port,$table) 1
  }
  lappend lines $line
}
foreach key [array names margin] {
  if {![info exists applied($key)]} {
    failure "no hold table of [join [split $key ,] { }] in the model"
  }
}
if {$failures} finish

# the first line names the target that wrote the model, the next ones this step and its drivers
set note [list "/* input hold arcs raised by scripts/model_hold_margin.tcl to the block's own hold at the ideal edge"]
lappend note "   and behind each of these drivers:"
set held [lrange $drivers 1 end]
for {set first 0} {$first < [llength $held]} {incr first 5} {
  lappend note "   [join [lrange $held $first [expr {$first + 4}]] { }]"
}
lset note end "[lindex $note end] */"
set lines [linsert $lines 1 {*}$note]
set file [open $::env(OUTPUT).new w]
puts -nonewline $file [join $lines \n]
close $file
file rename -force $::env(OUTPUT).new $::env(OUTPUT)
say [format "hold raised at %d of %d input transitions, up to %.2f ps (%s)" $raised \
  [expr {2 * $input_count}] {*}$largest]
finish
