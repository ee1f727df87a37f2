source flow/settings.tcl
set_thread_count $threads
set mode $::env(MODE)
set corner $::env(CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$trie_macro.lef
read_lef $platform/lef/$bucket_macro.lef

# one corner a session: with both corners loaded, the fast model took the slow clock-to-output
set lib_dir $platform/lib/NLDM
foreach vt $vt_flavours {
  foreach {group version} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/$trie_macro.lib
read_liberty $lib_dir/$bucket_macro.lib

read_db $::env(DATABASE)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the mode's constraints without their driving cells, which belong to the chip. The model is the same
# either way, since its tables run over the transition at each pin, but with them the block's own port
# timing would count the port wire behind each driver that the model holds as pin capacitance only
rename set_driving_cell set_port_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/classifier_$mode.sdc"}]
rename set_driving_cell {}
rename set_port_driving_cell set_driving_cell

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

proc write_generated {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# puts the line of this target in place of the tool's own comment line at the top
proc restamp {path mark} {
  set file [open $path]
  set text [read $file]
  close $file
  if {[regexp {^(/\*|#)[^\n]*\n} $text first]} {
    set text [string range $text [string length $first] end]
  }
  write_generated $path "$mark\n$text"
}

# constraints as the session resolved them, the port budgets against the reference pins that the mean
# clock arrival chose at this corner
write_sdc $::env(CONSTRAINTS)
restamp $::env(CONSTRAINTS) "# generated from the routed database by make views-timing: mode $mode, corner $corner"

# block timing at the ports for the model check: the latency of each reference pin, then the worst setup
# and hold slack of each port, without and with the credit for the common clock path
set file [open $::env(CONSTRAINTS)]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $file]]]
close $file
set lines {}
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> name
  set pin [get_pins $name]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "write_timing_model: no rising arrival of $clock at $name"
  }
  lappend lines [list reference $name $clock $early $late]
}

set ports [concat [all_inputs] [all_outputs]]
set sta_crpr_enabled 0
foreach port $ports {
  set slack([get_full_name $port]) [list [get_property $port slack_max] [get_property $port slack_min]]
}
set sta_crpr_enabled 1
foreach port $ports {
  set name [get_full_name $port]
  lappend lines [list port $name [get_property $port direction] {*}$slack($name) \
    [get_property $port slack_max] [get_property $port slack_min]]
}
write_generated $::env(PORT_TIMING) "[join $lines \n]\n"

# the kit has one set of extraction rules, so both corners' SPEF hold the same resistance and capacitance
# on every net; they differ only in how the nodes of a few nets are split and numbered
if {[info exists ::env(SPEF)]} {
  write_spef $::env(SPEF)
}

set model $::env(LIBERTY).new
write_timing_model -library_name classifier_${mode}_$corner -cell_name $design $model
restamp $model "/* generated from the routed database by make views-timing: mode $mode, corner $corner */"
file rename -force $model $::env(LIBERTY)

# for release 1.1, the hold slack of each data input, rising and falling, at the ideal edge and behind each
# driver that the chip may use, with the resistance of the port wire in the extracted net
if {[info exists ::env(HOLD_DRIVERS)]} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_inputs $port
    }
  }
  set sta_crpr_enabled 0
  set lines {}
  foreach driver [list ideal {*}$::env(HOLD_DRIVERS)] {
    if {$driver ne "ideal"} {
      if {![llength [get_lib_cells -quiet */$driver]]} {
        error "write_timing_model: no driver $driver in the kit"
      }
      set_driving_cell -lib_cell $driver -pin Y $data_inputs
    }
    foreach port $data_inputs {
      lappend lines [list driven $driver [get_full_name $port] [get_property $port slack_min_rise] \
        [get_property $port slack_min_fall]]
    }
  }
  set file [open $::env(PORT_TIMING) a]
  puts $file [join $lines \n]
  close $file
}
