source flow/stage.tcl
source flow/setup.tcl
source flow/reports.tcl
source flow/rules.tcl
load_design $::env(STAGE_IN)
set report_dir [file dirname $::env(STAGE_OUT)]

# a grade may move logic cells with setup slack to spare to the regular threshold, which keeps their
# footprints and so the wiring. It runs here, in a session of its own on the written constraints: in the
# routed repair's session the port paths read up to 15 ps better than in a new one
if {[llength $threshold_recovery]} {
  set ::clock_tree_built 1
  read_sdc $func_sdc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  source flow/power_recovery.tcl
  recover_thresholds {*}$threshold_recovery
}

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
