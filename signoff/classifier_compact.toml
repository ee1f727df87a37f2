include = "signoff/classifier_compact.limits.toml"
name = "classifier-compact"
design = "$compact/design.json"
patience = 3

# release 2.0, the compact derivative: the RTL of release 1.4 with the mends of the table handshake (the patched
# copy in $eco3) laid out afresh at 645 ps in 90% of release 1.3's area, with release 1.3's ports, pin edges and
# pin order
[vars]
eco3 = "build/eco3"
fast2 = "build/fast2"
compact = "build/compact"

[files]
synth = "$compact/flow/synth/classifier.v"
def = "$compact/flow/final/classifier.def"
gds = "$compact/flow/final/classifier.gds"

[[mode]]
name = "func"
sdc = ["constraints/classifier_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/classifier_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "the registers are word aligned and the protection attributes are ignored, as the interface specification states"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its own two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cmd_req", "u_ops.cmd_ack", "u_ops.cmd_ack_tag", "u_ops.cmd_busy", "u_core_reset.stage2"]
reason = "four-phase command handshake: the request into the core, and the acknowledge, its tag, busy and the core-in-reset level back to the APB side, each through two flops. The core sets the tag at least one core cycle before the acknowledge rises and the APB side compares it in every cycle, so a late tag only delays the end of the transfer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cmd_write", "u_apb.cmd_tag", "u_apb.target_table", "u_apb.target_index", "u_apb.entry"]
to = ["u_ops.op_write", "u_ops.cmd_ack_tag", "u_ops.op_table", "u_ops.op_index", "u_ops.op_entry"]
reason = "command fields and the command tag, set at or before the edge that raises the request and held still while it is high; the core loads them only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cmd_taken"]
to = ["u_ops.perr_count", "u_ops.malformed_count"]
reason = "answer flags, written as a command transfer ends or is cut and held still until the next request rises; the core reads the flag of its last command's tag only as it takes the next command on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ops.cmd_read_data"]
to = ["u_apb.read_data"]
reason = "read data held still while the acknowledge is high; the APB side loads it only on the synchronised acknowledge"

[frozen]
start = "$fast2/flow/final/classifier.def"
keep = ["ports", "pin_order"]
reason = "release 2.0 keeps release 1.3's ports and the order of its pins along each edge, in an outline of its own"

[[rebuilt]]
committed = "views/2.0/classifier.lef"
built = "$compact/views/classifier.lef"

[[rebuilt]]
committed = "views/2.0/classifier_*.lib"
built = "$compact/views/classifier_*.lib"

# the function of release 2.0: faults of STATUS.ERROR, of release 1.1's counters and of the counts kept by a cut
# table 5 read, on the patched copy
[[fault]]
patch = "eco/eco3/faults/error_lost_command_not_set.patch"
fails = "bench"

[[fault]]
patch = "eco/eco3/faults/error_cleared_by_other_read.patch"
fails = "bench"

[[fault]]
patch = "eco/eco3/faults/error_not_cleared_by_read.patch"
fails = "bench"

[[fault]]
patch = "eco/eco3/faults/error_cleared_before_sampled.patch"
fails = "bench"

[[fault]]
patch = "eco/eco3/faults/error_set_by_command.patch"
fails = "bench"

[[fault]]
patch = "eco/eco3/faults/error_cleared_by_core_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/eco3/faults/error_kept_through_apb_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/eco3/faults/perr_same_cycle_dropped.patch"
fails = "bench"

[[fault]]
patch = "eco/eco3/faults/malformed_same_cycle_dropped.patch"
fails = "bench"

[[fault]]
patch = "eco/eco3/faults/perr_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "eco/eco3/faults/malformed_saturated_kept.patch"
fails = "bench"

[[fault]]
patch = "eco/eco3/faults/cut_read_counts_lost.patch"
fails = "bench"

[[fault]]
patch = "eco/eco3/faults/taken_read_restored.patch"
fails = "bench"

[[fault]]
patch = "eco/eco3/faults/restored_count_wraps.patch"
fails = "bench"

[[fault]]
patch = "eco/eco3/faults/answer_flag_not_cleared.patch"
fails = "bench"

# bad inputs of the own checks on release 2.0's database, planted after the stage that wrote the file and run
# on one thread; $compact must stay a relative path, or a plant writes into the real build. Each lists every
# stage database, since make sums the inputs of each stage before it runs a check
[[fault]]
name = "compact_pins_swapped"
build = "awk -f tests/cases/pin_order/swap_pins.awk $compact/flow/floorplan/3_pins.def $compact/flow/floorplan/3_pins.def > $compact/flow/floorplan/swapped.def && mv $compact/flow/floorplan/swapped.def $compact/flow/floorplan/3_pins.def"
command = "make compact-run-fast-check-pins COMPACT_DIR=$compact THREADS=1"
says = "compare_pin_order: east edge, pin 3: result_data[1] where the reference has result_data[0]"
needs = ["$compact/flow/synth/classifier.v", "$compact/flow/floorplan/*.odb", "$compact/flow/floorplan/3_pins.def", "$fast2/flow/final/classifier.def"]

# release 1.3's placed design judged as the derivative: its outline leaves the macros and cells 61.5% of the
# core, under the derivative's target
[[fault]]
name = "compact_floorplan_wide_outline"
build = "cp $fast2/flow/place/classifier.def $compact/flow/place/classifier.def"
command = "make compact-run-check-floorplan COMPACT_DIR=$compact THREADS=1"
says = "check_floorplan: utilization:"
needs = ["$compact/flow/synth/classifier.v", "$compact/flow/floorplan/*.odb", "$compact/flow/place/*.odb", "$compact/flow/cts/*.odb", "$compact/flow/route/*.odb", "$compact/flow/final/*.odb", "$compact/flow/place/classifier.def", "$fast2/flow/place/classifier.def"]

[[fault]]
name = "compact_floorplan_flipped_macro"
build = "sed -i -f tests/cases/floorplan/flipped_macro.sed $compact/flow/place/classifier.def"
command = "make compact-run-check-floorplan COMPACT_DIR=$compact THREADS=1"
says = "check_floorplan: pin_layer: key_valid on M5, not M4"
needs = ["$compact/flow/synth/classifier.v", "$compact/flow/floorplan/*.odb", "$compact/flow/place/*.odb", "$compact/flow/cts/*.odb", "$compact/flow/route/*.odb", "$compact/flow/final/*.odb", "$compact/flow/place/classifier.def"]

[[fault]]
name = "compact_rules_broken"
build = "awk -f tests/cases/rules/break_rules.awk $compact/flow/final/classifier.def $compact/flow/final/classifier.def > $compact/flow/final/broken.def && mv $compact/flow/final/broken.def $compact/flow/final/classifier.def"
command = "make compact-run-check-rules COMPACT_DIR=$compact THREADS=1"
says = "check_rules: reserved_track: key_data[0] M6"
needs = ["$compact/flow/synth/classifier.v", "$compact/flow/floorplan/*.odb", "$compact/flow/place/*.odb", "$compact/flow/cts/*.odb", "$compact/flow/route/*.odb", "$compact/flow/final/*.odb"]

[[fault]]
name = "compact_scan_cut_link"
build = "make compact-run-fast-netlist COMPACT_DIR=$compact THREADS=1 && sed -i -f tests/cases/scan/cut_link.sed $compact/checks/final/classifier.v"
command = "make compact-run-check-scan COMPACT_DIR=$compact CHECK_DATABASE=$compact/flow/final/classifier.odb THREADS=1"
says = "scan_shift: FAIL, chains not carrying the pattern: 1"
needs = ["$compact/flow/synth/classifier.v", "$compact/flow/floorplan/*.odb", "$compact/flow/place/*.odb", "$compact/flow/cts/*.odb", "$compact/flow/route/*.odb", "$compact/flow/final/*.odb"]

[[fault]]
name = "compact_slvt_buffers"
build = "make -f tests/faults/plant.mk plant-slvt FLOW_DIR=$compact/flow CHECKS_DIR=$compact/checks THREADS=1"
command = "make compact-run-check-slvt COMPACT_DIR=$compact CHECK_DATABASE=$compact/flow/final/classifier.odb THREADS=1"
says = "check_slvt: FAIL"
needs = ["$compact/flow/synth/classifier.v", "$compact/flow/floorplan/*.odb", "$compact/flow/place/*.odb", "$compact/flow/cts/*.odb", "$compact/flow/route/*.odb", "$compact/flow/final/*.odb"]

[[fault]]
name = "compact_skew_weak_leaf"
build = "make -f tests/faults/plant.mk plant-weak-leaf FLOW_DIR=$compact/flow CHECKS_DIR=$compact/checks THREADS=1"
command = "make compact-run-check-skew COMPACT_DIR=$compact CHECK_DATABASE=$compact/flow/final/classifier.odb THREADS=1"
says = "ps over the limit"
needs = ["$compact/flow/synth/classifier.v", "$compact/flow/floorplan/*.odb", "$compact/flow/place/*.odb", "$compact/flow/cts/*.odb", "$compact/flow/route/*.odb", "$compact/flow/final/*.odb"]

[[fault]]
name = "compact_route_marker"
build = "make -f tests/faults/plant.mk plant-route-marker FLOW_DIR=$compact/flow CHECKS_DIR=$compact/checks THREADS=1"
command = "make compact-run-check-route-markers COMPACT_DIR=$compact THREADS=1"
says = "check_route_markers: Metal Spacing: 1 "
needs = ["$compact/flow/synth/classifier.v", "$compact/flow/floorplan/*.odb", "$compact/flow/place/*.odb", "$compact/flow/cts/*.odb", "$compact/flow/route/*.odb", "$compact/flow/final/*.odb"]

# exit code 1 of the equivalence check is a difference, and 2 no answer; either fails the check, which prints
# the checker's verdict. On release 2.0's netlist the changed gate is in the APB completer's ready logic, and
# the checker, which compares from any power-up state, answers 2 (no relation between the registers found
# without a named reset) rather than naming a difference, so the fault expects that verdict
[[fault]]
name = "compact_equiv_one_gate"
build = "make compact-run-fast-netlist COMPACT_DIR=$compact THREADS=1 && sed -i -f tests/cases/equiv/one_gate.sed $compact/checks/final/classifier.v"
command = "make compact-run-equiv-place COMPACT_DIR=$compact CHECK_DATABASE=$compact/flow/final/classifier.odb THREADS=1"
says = "equivalence: INCONCLUSIVE"
needs = ["$compact/flow/synth/classifier.v", "$compact/flow/floorplan/*.odb", "$compact/flow/place/*.odb", "$compact/flow/cts/*.odb", "$compact/flow/route/*.odb", "$compact/flow/final/*.odb", "$compact/flow/synth/stages/*"]

[[fault]]
name = "compact_blocked_reserved_track"
build = "sed -i -f tests/cases/abstract/blocked_track.sed $compact/views/classifier.lef"
command = "make compact-run-check-abstract COMPACT_DIR=$compact THREADS=1"
says = "comes within 0.048 um of the reserved track at x = 100.368"
needs = ["$compact/views/classifier.lef", "$compact/flow/final/classifier.v", "$compact/flow/final/classifier.odb"]

[[fault]]
name = "compact_kind_input_hold"
build = "awk -f tests/cases/timing_model/kind_hold.awk $compact/views/classifier_func_FF.lib > $compact/views/kind_hold.lib && mv $compact/views/kind_hold.lib $compact/views/classifier_func_FF.lib"
command = "make compact-run-check-timing-model COMPACT_DIR=$compact THREADS=1"
says = "check_timing_model: func FF: key_valid hold slack kinder than the block's"
needs = ["$compact/flow/final/*.odb", "$compact/views/classifier_*.lib", "$compact/views/work/classifier_*"]

# the patched bench on release 2.0's routed netlist: its first run on a netlist with result_valid cut
[[fault]]
name = "compact_bench_netlist_cut_output"
build = "make compact-run-fast-netlist COMPACT_DIR=$compact THREADS=1 && sed -i -f tests/cases/bench_netlist/cut_result_valid.sed $compact/checks/final/classifier.v"
command = "make compact-run-fast-bench-netlist COMPACT_DIR=$compact FAST_BENCH_RUNS=1 THREADS=1"
says = "fast-bench-netlist: FAIL +test=tables"
needs = ["$compact/flow/synth/classifier.v", "$compact/flow/floorplan/*.odb", "$compact/flow/place/*.odb", "$compact/flow/cts/*.odb", "$compact/flow/route/*.odb", "$compact/flow/final/*.odb"]

# the hold cells' area against its limit: a database whose hold cells are all BUFx6f
[[fault]]
name = "compact_larger_hold_cells"
build = "make -f tests/faults/plant.mk plant-larger-hold-cells FLOW_DIR=$compact/flow CHECKS_DIR=$compact/checks THREADS=1"
command = "make compact-run-hold-cells COMPACT_DIR=$compact THREADS=1"
says = "over the limit of 540"
needs = ["$compact/flow/synth/classifier.v", "$compact/flow/floorplan/*.odb", "$compact/flow/place/*.odb", "$compact/flow/cts/*.odb", "$compact/flow/route/*.odb", "$compact/flow/final/*.odb"]

# the spare cells: one XOR taken out and the ops cluster moved 200 um east
[[fault]]
name = "compact_spares_broken"
build = "awk -f tests/cases/spares/broken_spares.awk $compact/flow/final/classifier.def > $compact/flow/final/broken.def && mv $compact/flow/final/broken.def $compact/flow/final/classifier.def"
command = "make compact-run-check-spares COMPACT_DIR=$compact THREADS=1"
says = "check_spares: 785 spare cells, 786 expected"
needs = ["$compact/flow/final/classifier.def"]

# hold at the fast corner against the kept margin: bus_clk's hold in the functional report at +9.9 ps
[[fault]]
name = "compact_hold_margin"
build = "sed -i -f tests/cases/hold_margin/low_hold.sed $compact/flow/final/func_slack.rpt"
command = "make compact-run-check-hold-margin COMPACT_DIR=$compact THREADS=1"
says = "bus_clk +9.9 ps, below +10.0"
needs = ["$compact/flow/final/func_slack.rpt", "$compact/flow/final/shift_slack.rpt"]
