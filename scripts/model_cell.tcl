set mode $::env(MODE)
set corner $::env(CORNER)
set failures 0

proc say {text} {
  global tag mode corner
  puts "$tag: $mode $corner: $text"
}

proc failure {text} {
  global failures
  say $text
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    say FAIL
    exit 1
  }
  say PASS
  exit 0
}

proc need_file {path} {
  if {![file readable $path]} {
    failure "missing file $path"
    finish
  }
}

proc read_text {path} {
  need_file $path
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc slack_text {slack} {
  expr {$slack eq "INF" ? "unconstrained" : [format "%.1f ps" $slack]}
}

# block timing of the same session that wrote the model
set driven {}
foreach line [split [read_text $::env(PORT_TIMING)] \n] {
  switch -- [lindex $line 0] {
    reference {
      lassign $line - name clock early late
      set reference($name) [list $early $late]
    }
    port {
      lassign $line - name direction setup hold setup_credit hold_credit
      set block($name) [list $direction $setup $hold $setup_credit $hold_credit]
    }
    driven {
      lassign $line - driver name rise fall
      dict set driven $driver $name [list $rise $fall]
    }
    "" {}
    default {
      failure "unparsed line of the block timing: $line"
    }
  }
}
if {![array size block]} {
  failure "no port in the block timing"
  finish
}

need_file $::env(LIBERTY)
read_liberty $::env(LIBERTY)
set library classifier_${mode}_$corner
if {![llength [get_libs -quiet $library]]} {
  failure "the model holds no library $library"
  finish
}

# the model as the only instance of a top with the block's ports
set scalars {}
set buses {}
set bus_bits {}
foreach pin [get_lib_pins $library/$design/*] {
  if {[$pin is_bus]} continue
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict set buses $bus $direction
    dict lappend bus_bits $bus $bit
  } else {
    lappend scalars $name $direction
  }
}
set declarations {}
set connections {}
foreach {name direction} $scalars {
  lappend declarations "  $direction $name;"
  lappend connections ".$name\($name\)"
}
dict for {name direction} $buses {
  set bits [dict get $bus_bits $name]
  lappend declarations "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
  lappend connections ".$name\($name\)"
}
set ports [concat [dict keys $scalars] [dict keys $buses]]
set file [open $::env(WRAPPER) w]
puts $file "module ${design}_model_top ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file "  $design u_model ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $::env(WRAPPER)
link_design ${design}_model_top

# the block's constraints at the model's ports: clocks, budgets, loads, case analysis and derates. A budget
# against a reference pin counts from the clock port with the latency of that pin, early or late as the
# check takes it, and the exceptions inside the block stay with the block
set budgeted {}
set clock_ports {}
set constants {}
set skipped 0
proc apply_constraint {command} {
  global reference budgeted clock_ports constants skipped
  regexp {^(\S+)} $command -> verb
  switch -- $verb {
    create_clock {
      regexp {\[get_ports \{([^\}]*)\}\]} $command -> port
      lappend clock_ports $port
      uplevel #0 $command
    }
    set_clock_uncertainty - set_propagated_clock - set_load {
      uplevel #0 $command
    }
    set_case_analysis {
      regexp {\[get_ports \{([^\}]*)\}\]} $command -> port
      lappend constants $port
      uplevel #0 $command
    }
    set_timing_derate {
      # the clock-to-output arcs of the model are nominal, so the mode's derates apply to them here as they
      # will at the chip; those of the SRAMs are already inside the model
      if {[string first {[get_} $command] < 0} {
        uplevel #0 $command
      } else {
        incr skipped
      }
    }
    set_input_delay - set_output_delay {
      if {![regexp {^\S+ (\S+) (.*)$} $command -> delay rest] || ![string is double -strict $delay] ||
          ![regexp {\[get_ports \{([^\}]*)\}\]$} $rest -> port]} {
        failure "unparsed constraint: $command"
        return
      }
      if {[regexp {^(.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $rest -> head pin tail]} {
        if {![info exists reference($pin)]} {
          failure "no latency of the reference pin $pin"
          return
        }
        lassign $reference($pin) early late
        set side [regexp -inline -- {-(min|max)\M} $head]
        switch -- "$verb [lindex $side 1]" {
          "set_input_delay max" { set delay [expr {$delay + $late}] }
          "set_input_delay min" { set delay [expr {$delay + $early}] }
          "set_output_delay max" { set delay [expr {$delay - $early}] }
          "set_output_delay min" { set delay [expr {$delay - $late}] }
          default {
            failure "no -min or -max with a reference pin: $command"
            return
          }
        }
        set rest "$head$tail"
      }
      lappend budgeted $port
      uplevel #0 "$verb $delay $rest"
    }
    set_max_delay - set_false_path - current_design {
      incr skipped
    }
    default {
      failure "unparsed constraint: [string range $command 0 80]"
    }
  }
}

set command ""
foreach line [split [read_text $::env(CONSTRAINTS)] \n] {
  append command $line \n
  if {[string index $line end] eq "\\" || ![info complete $command]} continue
  set command [string trim $command]
  if {$command ne "" && [string index $command 0] ne "#"} {
    apply_constraint [string map {\\\n { }} $command]
  }
  set command ""
}
set budgeted [lsort -unique $budgeted]
if {!$failures && ![llength $budgeted]} {
  failure "no port budget in the constraints"
}
if {$failures} finish

# hold slack of each data input at the model's pins, rising and falling, at the ideal edge and then behind
# each driver, which must be a buffer or inverter of the kit
proc model_hold_slacks {drivers} {
  global platform vt_flavours corner clock_ports
  foreach vt $vt_flavours {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set slacks {}
  foreach driver $drivers {
    if {$driver ne "ideal"} {
      if {![llength [get_lib_cells -quiet */$driver]]} {
        failure "no driver $driver among the kit's buffers and inverters"
        finish
      }
      set_driving_cell -lib_cell $driver -pin Y $inputs
    }
    foreach port $inputs {
      dict set slacks $driver [get_full_name $port] \
        [list [get_property $port slack_min_rise] [get_property $port slack_min_fall]]
    }
  }
  return $slacks
}
