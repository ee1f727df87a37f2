# times in ps, loads in fF

# clocks, every one at the shift rate
array set period {core_clk 10000 bus_clk 10000 apb_pclk 10000}
foreach clock {core_clk bus_clk apb_pclk} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable is high through the whole shift, which also holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

# boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation; the macros have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# every port at 4.5 ns, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
foreach clock {core_clk bus_clk apb_pclk} {
  set outside($clock) [at_mean_arrival $clock]
}
set budget 4500
set inputs(core_clk) [get_ports {key_valid key_data[*] result_ready scan_en}]
set outputs(core_clk) [get_ports {key_ready result_valid result_data[*]}]
set inputs(bus_clk) [get_ports pbus_in[*]]
set outputs(bus_clk) [get_ports pbus_out[*]]
set inputs(apb_pclk) [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set outputs(apb_pclk) [get_ports {apb_pready apb_prdata[*] apb_pslverr}]

# scan ports go with the clock of their chain: chains 0-26 core_clk, 27-29 bus_clk and 30-31 apb_pclk
foreach {clock first last} {core_clk 0 26 bus_clk 27 29 apb_pclk 30 31} {
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend inputs($clock) [get_ports scan_in[$chain]]
    lappend outputs($clock) [get_ports scan_out[$chain]]
  }
}
foreach clock {core_clk bus_clk apb_pclk} {
  set_input_delay {*}$outside($clock) -max $budget $inputs($clock)
  set_input_delay {*}$outside($clock) -min 0 $inputs($clock)
  set_output_delay {*}$outside($clock) -max $budget $outputs($clock)
  set_output_delay {*}$outside($clock) -min 0 $outputs($clock)
}

# the resets are asynchronous and carry no input delay: every path from them, into the clear pins of their
# synchroniser and on through its clear arc, is bounded with room left for the 4.5 ns output budget; removal
# against an unrelated edge means nothing there
set_max_delay [expr {$budget + 500}] -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay [expr {$budget + 500}] -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# the clock-domain crossings are the same in both modes: request (and before release 2.0 the command tag),
# acknowledge, tag echo, busy and core reset level each pass a two-flop synchroniser, and the table, index,
# write flag, staged entry and read data are held steady by that handshake from before the request until after
# the acknowledge (see the functional constraints); hold between unrelated clocks means nothing, and the bound
# is one shift period
set apb_registers [all_registers -clock apb_pclk]
set core_registers [all_registers -clock core_clk]
set core_first_stages [get_cells u_ops.*_sync.stage1*]
set apb_first_stages [get_cells u_apb.*_sync.stage1*]
set_max_delay $period(core_clk) -ignore_clock_latency -from $apb_registers -to $core_first_stages
set_false_path -hold -from $apb_registers -to $core_first_stages
set_max_delay $period(core_clk) -ignore_clock_latency -from $core_registers -to $apb_first_stages
set_false_path -hold -from $core_registers -to $apb_first_stages
set command_fields [get_cells {u_apb.cmd_write* u_apb.target_table* u_apb.target_index* u_apb.entry*}]
set command_captures [get_cells {u_ops.op_write* u_ops.op_table* u_ops.op_index* u_ops.op_entry*}]
set_max_delay $period(core_clk) -ignore_clock_latency -from $command_fields -to $command_captures
set_false_path -hold -from $command_fields -to $command_captures
set read_data [get_cells u_ops.cmd_read_data*]
set read_captures [get_cells u_apb.read_data*]
set_max_delay $period(core_clk) -ignore_clock_latency -from $read_data -to $read_captures
set_false_path -hold -from $read_data -to $read_captures

# release 2.0 copies the command tag as a command field, and reads the answer flags, which change only while
# no request is high, as it takes a command; the flags exist in no earlier release
set answer_flags [get_cells -quiet u_apb.cmd_taken*]
if {[llength $answer_flags]} {
  set tag_field [get_cells u_apb.cmd_tag*]
  set tag_capture [get_cells u_ops.cmd_ack_tag*]
  set_max_delay $period(core_clk) -ignore_clock_latency -from $tag_field -to $tag_capture
  set_false_path -hold -from $tag_field -to $tag_capture
  set counters [get_cells {u_ops.perr_count* u_ops.malformed_count*}]
  set_max_delay $period(core_clk) -ignore_clock_latency -from $answer_flags -to $counters
  set_false_path -hold -from $answer_flags -to $counters
}
