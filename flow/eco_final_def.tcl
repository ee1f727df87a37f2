source flow/stage.tcl
source flow/setup.tcl
read_def $::env(STAGE_IN)
set_dont_use $::dont_use
source $::platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set report_dir [file dirname $::env(STAGE_OUT)]

check_placement -verbose
check_antennas -report_file $report_dir/antenna.rpt

save_stage $::env(STAGE_OUT)

# physical cells carry no logic and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_OUT).v
puts [stage_usage]
