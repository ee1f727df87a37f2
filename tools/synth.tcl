source flow/settings.tcl
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
set netlist $::env(SYNTH_NETLIST)
set report_dir [file dirname $netlist]

set_thread_count $threads

# slow corner, three threshold flavours; the first file sets the time unit, macros last
set lib_dir $platform/lib/NLDM
foreach vt $vt_flavours {
  foreach {group version} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$version.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/$trie_macro.lib
read_liberty $lib_dir/$bucket_macro.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$trie_macro.lef
read_lef $platform/lef/$bucket_macro.lef

# the layout's barred cells; scan flops come in after the floorplan and clock gates only from the RTL wrapper
set_dont_use [concat $dont_use SDF* ICG*]

# registers stay one for one with the RTL, stored true, for the register check at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top classifier {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# the inner stages guide the equivalence checker and leave the netlist as it is
synthesize -stages $report_dir/stages

write_netlist $netlist
report_design_area > $report_dir/area.rpt
report_cell_usage -flat > $report_dir/cells.rpt
report_checks -path_count 20 > $report_dir/timing.rpt
report_wns > $report_dir/wns.rpt
report_tns >> $report_dir/wns.rpt
