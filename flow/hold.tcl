# hold repair of a stage. A grade may free delay cells for this repair alone, and may give registers whose
# whole fan-out misses hold one delay at the output, ahead of the fan-out, before the repair pads each end.
proc repair_hold {margin {at_registers 0}} {
  global hold_cells root_delay_registers
  if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
  }
  if {$at_registers && [info exists root_delay_registers]} {
    delay_register_outputs $root_delay_registers $margin
  }
  repair_timing -hold -hold_margin $margin
  if {[info exists hold_cells]} {
    set_dont_use $hold_cells
  }
}

# hold slack over the paths from a register to the ends named, and its worst setup slack
proc register_slacks {inst end_patterns} {
  set name [$inst getName]
  set hold_worst 1e9
  set hold_best -1e9
  set ends 0
  foreach path [find_timing_paths -from [get_cells $name] -path_delay min -corner fast \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set counted 0
    foreach pattern $end_patterns {
      if {[string match $pattern $end]} { set counted 1 }
    }
    if {!$counted} continue
    set slack [get_property $path slack]
    set hold_worst [expr {min($hold_worst, $slack)}]
    set hold_best [expr {max($hold_best, $slack)}]
    incr ends
  }
  set setup 1e9
  foreach path [find_timing_paths -from [get_cells $name] -path_delay max -corner slow -group_path_count 1] {
    set setup [get_property $path slack]
  }
  list $ends $hold_worst $hold_best $setup
}

# a delay cell after the register's output for as long as every end of its fan-out still misses the margin
# and the slow corner keeps the reserve of setup slack
proc delay_register_outputs {patterns margin} {
  global root_delay_cell root_delay_setup_reserve root_delay_most root_delay_ends
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend registers $inst
        break
      }
    }
  }
  set added 0
  foreach inst $registers {
    set output [$inst findITerm QN]
    if {$output eq "NULL"} { set output [$inst findITerm Q] }
    set cells 0
    while {$cells < $root_delay_most} {
      lassign [register_slacks $inst $root_delay_ends] ends hold_worst hold_best setup
      if {$ends == 0 || $hold_best >= $margin || $setup < $root_delay_setup_reserve} break
      insert_buffer -net [[$output getNet] getName] -buffer_cell $root_delay_cell \
        -buffer_name hold_root -net_name hold_root_net
      estimate_parasitics -placement
      incr cells
      incr added
    }
    puts [format "hold: %s %d ends, hold %.1f to %.1f ps, setup %.1f ps, %d delay cells at the output" \
      [plain_name $inst] $ends $hold_worst $hold_best $setup $cells]
  }
  puts "hold: $added delay cells at the outputs of [llength $registers] registers"
}
