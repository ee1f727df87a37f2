source flow/settings.tcl
set tag check_timing_model
set tolerance 5.0
source scripts/model_cell.tcl

# release 1.1 models are held to the block's input hold behind the drivers the chip may use
set hold_drivers {}
if {[info exists ::env(HOLD_DRIVERS)] && [llength $::env(HOLD_DRIVERS)]} {
  set hold_drivers [list ideal {*}$::env(HOLD_DRIVERS)]
}

# the two sides port by port, without the common clock path credit, which no model carries across its pins
set model_ports [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]
foreach name $model_ports {
  if {![info exists block($name)]} { failure "port $name of the model is not in the block" }
}
set compared 0
set unbudgeted {}
set worst(setup) {0.0 ""}
set worst(hold) {0.0 ""}
set worst(credit) {0.0 ""}
set held {}
foreach name [lsort [array names block]] {
  lassign $block($name) direction slack(setup,block) slack(hold,block) credit(setup) credit(hold)
  if {$name ni $model_ports} {
    failure "port $name of the block is not in the model"
    continue
  }
  if {$name in $clock_ports} continue
  if {$name in $constants} {
    if {$slack(setup,block) ne "INF" || $slack(hold,block) ne "INF"} {
      failure "$name is held constant but timed in the block"
    }
    continue
  }
  if {$name ni $budgeted} {
    lappend unbudgeted $name
    continue
  }
  incr compared
  set port [get_ports $name]
  set slack(setup,model) [get_property $port slack_max]
  set slack(hold,model) [get_property $port slack_min]
  foreach check {setup hold} {
    if {$check eq "hold" && [llength $hold_drivers] && $direction eq "input"} {
      lappend held $name
      continue
    }
    set block_slack $slack($check,block)
    set model_slack $slack($check,model)
    if {$block_slack eq "INF" || $model_slack eq "INF"} {
      if {$block_slack ne $model_slack} {
        failure "$name $check slack unconstrained on one side only"
        say "$name $check: block [slack_text $block_slack], model [slack_text $model_slack]"
      }
      continue
    }
    set difference [expr {$model_slack - $block_slack}]
    if {abs($difference) > abs([lindex $worst($check) 0])} {
      set worst($check) [list $difference $name $block_slack $model_slack]
    }
    if {abs($difference) > $tolerance} {
      failure "$name $check slack off by more than $tolerance ps"
      say "$name $check: block [slack_text $block_slack], model [slack_text $model_slack]"
    }
    if {$credit($check) ne "INF" && $credit($check) - $block_slack > [lindex $worst(credit) 0]} {
      set worst(credit) [list [expr {$credit($check) - $block_slack}] "$name $check"]
    }
  }
}

say "$compared ports compared, [llength $clock_ports] clock ports, [llength $constants] held constant\
  ([join $constants { }]), [llength $unbudgeted] without a budget ([join $unbudgeted { }]), $skipped constraints\
  kept inside the block"
foreach check {setup hold} {
  lassign $worst($check) difference name block_slack model_slack
  if {$name eq ""} {
    failure "no $check slack on either side"
    continue
  }
  say [format "worst %s difference %+.1f ps at %s (block %s, model %s)" $check $difference $name \
    [slack_text $block_slack] [slack_text $model_slack]]
}
if {[lindex $worst(credit) 1] ne ""} {
  say [format "common clock path credit of the block left out: up to %.1f ps (%s)" {*}$worst(credit)]
}

# input hold, rising and falling: behind every driver no kinder than the block, and within the tolerance of
# the block behind the closest one
if {[llength $hold_drivers]} {
  foreach driver $hold_drivers {
    if {![dict exists $driven $driver]} {
      failure "no block hold slack behind $driver, the views were written without it"
      finish
    }
  }
  set model_driven [model_hold_slacks $hold_drivers]
  set worst(kind) {-Inf ""}
  set worst(gap) {0.0 "" ""}
  foreach name $held {
    set kinder {0.0 ""}
    foreach transition {rise fall} index {0 1} {
      set closest Inf
      foreach driver $hold_drivers {
        if {![dict exists $driven $driver $name] || ![dict exists $model_driven $driver $name]} {
          failure "no $transition hold slack of $name behind $driver"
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
        set difference [expr {$model_slack - $block_slack}]
        set where [list $name $transition $driver $block_slack $model_slack]
        if {$difference > [lindex $worst(kind) 0]} {
          set worst(kind) [list $difference {*}$where]
        }
        if {$difference > [lindex $kinder 0]} {
          set kinder [list $difference {*}$where]
        }
        set closest [expr {min($closest, -$difference)}]
      }
      if {$closest != Inf && $closest > [lindex $worst(gap) 0]} {
        set worst(gap) [list $closest $name $transition]
      }
    }
    if {[lindex $kinder 1] ne ""} {
      failure "$name hold slack kinder than the block's"
      lassign $kinder difference - transition driver block_slack model_slack
      say [format "%s %s hold behind %s: block %.2f ps, model %.2f ps (%+.2f ps)" $name $transition $driver \
        $block_slack $model_slack $difference]
    }
  }
  if {[lindex $worst(gap) 0] > $tolerance} {
    failure [format "%s %s hold slack more than %.1f ps below the block's behind every driver" \
      [lindex $worst(gap) 1] [lindex $worst(gap) 2] $tolerance]
  }
  say "[llength $held] inputs held at the ideal edge and behind [expr {[llength $hold_drivers] - 1}] drivers"
  if {[lindex $worst(kind) 1] eq ""} {
    failure "no input hold slack on either side"
  } else {
    say [format "worst input hold, model less block: %+.2f ps at %s %s behind %s (block %.1f ps, model %.1f ps)" \
      {*}$worst(kind)]
  }
  if {[lindex $worst(gap) 1] ne ""} {
    say [format "input hold below the block's behind the closest driver: up to %.2f ps (%s %s)" {*}$worst(gap)]
  }
}
finish
