source flow/settings.tcl
set tag check_timing_model
set tolerance 5.0
source scripts/model_cell.tcl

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
finish
