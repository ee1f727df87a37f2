# release 1.2, the 1.55 GHz grade: the constraints of the release at a core period of 645 ps, with the key and
# result budgets at the release's share of the period: 40.6% in (261.9 ps), 50% out (322.5 ps)
# times in ps, loads in fF

# clocks
array set period {core_clk 645 bus_clk 741 apb_pclk 10000}
foreach clock {core_clk bus_clk apb_pclk} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable is low in functional operation, and the scan ports are timed in shift mode
set_case_analysis 0 [get_ports scan_en]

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

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
foreach clock {core_clk bus_clk apb_pclk} {
  set outside($clock) [at_mean_arrival $clock]
}

# key and result interfaces
set key_inputs [get_ports {key_valid key_data[*] result_ready}]
set key_outputs [get_ports {key_ready result_valid result_data[*]}]
set_input_delay {*}$outside(core_clk) -max 261.9 $key_inputs
set_input_delay {*}$outside(core_clk) -min 0 $key_inputs
set_output_delay {*}$outside(core_clk) -max 322.5 $key_outputs
set_output_delay {*}$outside(core_clk) -min 0 $key_outputs

# packet bus
set_input_delay {*}$outside(bus_clk) -max 330 [get_ports pbus_in[*]]
set_input_delay {*}$outside(bus_clk) -min 0 [get_ports pbus_in[*]]
set_output_delay {*}$outside(bus_clk) -max 330 [get_ports pbus_out[*]]
set_output_delay {*}$outside(bus_clk) -min 0 [get_ports pbus_out[*]]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_pready apb_prdata[*] apb_pslverr}]
set_input_delay {*}$outside(apb_pclk) -max 4500 $apb_inputs
set_input_delay {*}$outside(apb_pclk) -min 0 $apb_inputs
set_output_delay {*}$outside(apb_pclk) -max 4500 $apb_outputs
set_output_delay {*}$outside(apb_pclk) -min 0 $apb_outputs

# scan enable, at 45% of the core period
set_input_delay {*}$outside(core_clk) -max [expr {0.45 * $period(core_clk)}] [get_ports scan_en]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports scan_en]

# scan ports, 45% of the clock of their chain; the stitch gives chains 0-26 to core_clk, 27-29 to bus_clk
# and 30-31 to apb_pclk
foreach {clock first last} {core_clk 0 26 bus_clk 27 29 apb_pclk 30 31} {
  set scan_inputs {}
  set scan_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_inputs [get_ports scan_in[$chain]]
    lappend scan_outputs [get_ports scan_out[$chain]]
  }
  set budget [expr {0.45 * $period($clock)}]
  set_input_delay {*}$outside($clock) -max $budget $scan_inputs
  set_input_delay {*}$outside($clock) -min 0 $scan_inputs
  set_output_delay {*}$outside($clock) -max $budget $scan_outputs
  set_output_delay {*}$outside($clock) -min 0 $scan_outputs
}

# the resets are asynchronous and carry no input delay: every path from them, into the clear pins of their
# synchroniser and on through its clear arc to the handshake outputs and the synchronous resets, is bounded
# by one period of its clock (half the APB period, which leaves room for the APB output budget); removal
# against an unrelated edge means nothing there
set_max_delay $period(core_clk) -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay [expr {$period(apb_pclk) / 2}] -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# request (and before release 2.0 the command tag) from the APB side, acknowledge, tag echo, busy and core reset
# level from the core side, each through a two-flop synchroniser; the bound keeps a crossing within one core
# period, and hold between unrelated clocks means nothing
set apb_registers [all_registers -clock apb_pclk]
set core_registers [all_registers -clock core_clk]
set core_first_stages [get_cells u_ops.*_sync.stage1*]
set apb_first_stages [get_cells u_apb.*_sync.stage1*]
set_max_delay $period(core_clk) -ignore_clock_latency -from $apb_registers -to $core_first_stages
set_false_path -hold -from $apb_registers -to $core_first_stages
set_max_delay $period(core_clk) -ignore_clock_latency -from $core_registers -to $apb_first_stages
set_false_path -hold -from $core_registers -to $apb_first_stages

# table, index, write flag and staged entry are held from the request until the acknowledge, and the read
# data from before the acknowledge until the next command, so the sampling registers take them at least two
# cycles of their clock after they settle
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
