include = "signoff/classifier_fast2.limits.toml"
design = "$fast2/design.json"
patience = 3

# release 1.3, the production layout of the 1.55 GHz grade: the RTL of release 1.1 (the patched copy in $eco)
# laid out afresh at 645 ps, in the place of release 1.2 ($fast) on the chip
[vars]
flow = "build/flow"
eco = "build/eco1"
fast = "build/fast"
fast2 = "build/fast2"

[files]
synth = "$fast2/flow/synth/classifier.v"
def = "$fast2/flow/final/classifier.def"
gds = "$fast2/flow/final/classifier.gds"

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
from = ["u_apb.cmd_req", "u_apb.cmd_tag", "u_ops.cmd_ack", "u_ops.cmd_ack_tag", "u_ops.cmd_busy", "u_core_reset.stage2"]
reason = "four-phase command handshake: request and tag into the core, acknowledge, tag, busy and the core-in-reset level back to the APB side, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cmd_write", "u_apb.target_table", "u_apb.target_index", "u_apb.entry"]
to = ["u_ops.op_write", "u_ops.op_table", "u_ops.op_index", "u_ops.op_entry"]
reason = "command fields held still while the request is high; the core loads them only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ops.cmd_read_data"]
to = ["u_apb.read_data"]
reason = "read data held still while the acknowledge is high; the APB side loads it only on the synchronised acknowledge"

[frozen]
start = "$fast/flow/final/classifier.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 drops into release 1.2's place on the chip with the same ports, pins, pin order and outline, and has cells, clock trees and wiring of its own"

[[rebuilt]]
committed = "views/1.3/classifier.lef"
built = "$fast2/views/classifier.lef"

[[rebuilt]]
committed = "views/1.3/classifier_*.lib"
built = "$fast2/views/classifier_*.lib"

# the function of release 1.1: the faults of its counters' clear on read, on the copy that release 1.3 lays out
[[fault]]
patch = "eco/eco1/faults/perr_same_cycle_dropped.patch"
fails = "bench"

[[fault]]
patch = "eco/eco1/faults/malformed_same_cycle_dropped.patch"
fails = "bench"

[[fault]]
patch = "eco/eco1/faults/perr_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "eco/eco1/faults/malformed_saturated_kept.patch"
fails = "bench"

# bad inputs of the own checks on release 1.3's database, planted after the stage that wrote the file and run
# on one thread; $fast2 must stay a relative path, or a plant writes into the real build. Each lists every
# stage database, since make sums the inputs of each stage before it runs a check
[[fault]]
name = "fast2_pin_moved"
build = "sed -i -f tests/cases/pins/moved_pin.sed $fast2/flow/floorplan/3_pins.def"
command = "make fast2-run-fast-check-pins FAST2_DIR=$fast2 THREADS=1"
says = "compare_pins: key_valid differs"
needs = ["$fast2/flow/synth/classifier.v", "$fast2/flow/floorplan/*.odb", "$fast2/flow/floorplan/3_pins.def", "$fast/flow/final/classifier.def"]

[[fault]]
name = "fast2_rules_broken"
build = "awk -f tests/cases/rules/break_rules.awk $fast2/flow/final/classifier.def $fast2/flow/final/classifier.def > $fast2/flow/final/broken.def && mv $fast2/flow/final/broken.def $fast2/flow/final/classifier.def"
command = "make fast2-run-check-rules FAST2_DIR=$fast2 THREADS=1"
says = "check_rules: reserved_track: key_data[0] M6"
needs = ["$fast2/flow/synth/classifier.v", "$fast2/flow/floorplan/*.odb", "$fast2/flow/place/*.odb", "$fast2/flow/cts/*.odb", "$fast2/flow/route/*.odb", "$fast2/flow/final/*.odb"]

[[fault]]
name = "fast2_floorplan_flipped_macro"
build = "sed -i -f tests/cases/floorplan/flipped_macro.sed $fast2/flow/place/classifier.def"
command = "make fast2-run-check-floorplan FAST2_DIR=$fast2 THREADS=1"
says = "check_floorplan: pin_layer: key_valid on M5, not M4"
needs = ["$fast2/flow/synth/classifier.v", "$fast2/flow/floorplan/*.odb", "$fast2/flow/place/*.odb", "$fast2/flow/cts/*.odb", "$fast2/flow/route/*.odb", "$fast2/flow/final/*.odb", "$fast2/flow/place/classifier.def"]

[[fault]]
name = "fast2_scan_cut_link"
build = "make fast2-run-fast-netlist FAST2_DIR=$fast2 THREADS=1 && sed -i -f tests/cases/scan/cut_link.sed $fast2/checks/final/classifier.v"
command = "make fast2-run-check-scan FAST2_DIR=$fast2 CHECK_DATABASE=$fast2/flow/final/classifier.odb THREADS=1"
says = "scan_shift: FAIL, chains not carrying the pattern: 1"
needs = ["$fast2/flow/synth/classifier.v", "$fast2/flow/floorplan/*.odb", "$fast2/flow/place/*.odb", "$fast2/flow/cts/*.odb", "$fast2/flow/route/*.odb", "$fast2/flow/final/*.odb"]

[[fault]]
name = "fast2_slvt_buffers"
build = "make -f tests/faults/plant.mk plant-slvt FLOW_DIR=$fast2/flow CHECKS_DIR=$fast2/checks THREADS=1"
command = "make fast2-run-check-slvt FAST2_DIR=$fast2 CHECK_DATABASE=$fast2/flow/final/classifier.odb THREADS=1"
says = "check_slvt: FAIL"
needs = ["$fast2/flow/synth/classifier.v", "$fast2/flow/floorplan/*.odb", "$fast2/flow/place/*.odb", "$fast2/flow/cts/*.odb", "$fast2/flow/route/*.odb", "$fast2/flow/final/*.odb"]

[[fault]]
name = "fast2_skew_weak_leaf"
build = "make -f tests/faults/plant.mk plant-weak-leaf FLOW_DIR=$fast2/flow CHECKS_DIR=$fast2/checks THREADS=1"
command = "make fast2-run-check-skew FAST2_DIR=$fast2 CHECK_DATABASE=$fast2/flow/final/classifier.odb THREADS=1"
says = "ps over the limit"
needs = ["$fast2/flow/synth/classifier.v", "$fast2/flow/floorplan/*.odb", "$fast2/flow/place/*.odb", "$fast2/flow/cts/*.odb", "$fast2/flow/route/*.odb", "$fast2/flow/final/*.odb"]

[[fault]]
name = "fast2_route_marker"
build = "make -f tests/faults/plant.mk plant-route-marker FLOW_DIR=$fast2/flow CHECKS_DIR=$fast2/checks THREADS=1"
command = "make fast2-run-check-route-markers FAST2_DIR=$fast2 THREADS=1"
says = "check_route_markers: Metal Spacing: 1 "
needs = ["$fast2/flow/synth/classifier.v", "$fast2/flow/floorplan/*.odb", "$fast2/flow/place/*.odb", "$fast2/flow/cts/*.odb", "$fast2/flow/route/*.odb", "$fast2/flow/final/*.odb"]

# exit code 1 of the equivalence check is a difference, and any other code no answer
[[fault]]
name = "fast2_equiv_one_gate"
build = "make fast2-run-fast-netlist FAST2_DIR=$fast2 THREADS=1 && sed -i -f tests/cases/equiv/one_gate.sed $fast2/checks/final/classifier.v"
command = "make fast2-run-equiv-place FAST2_DIR=$fast2 CHECK_DATABASE=$fast2/flow/final/classifier.odb THREADS=1"
says = "equiv-place] Error 1"
needs = ["$fast2/flow/synth/classifier.v", "$fast2/flow/floorplan/*.odb", "$fast2/flow/place/*.odb", "$fast2/flow/cts/*.odb", "$fast2/flow/route/*.odb", "$fast2/flow/final/*.odb", "$fast2/flow/synth/stages/*"]

[[fault]]
name = "fast2_blocked_reserved_track"
build = "sed -i -f tests/cases/abstract/blocked_track.sed $fast2/views/classifier.lef"
command = "make fast2-run-check-abstract FAST2_DIR=$fast2 THREADS=1"
says = "comes within 0.048 um of the reserved track at x = 100.368"
needs = ["$fast2/views/classifier.lef", "$fast2/flow/final/classifier.v", "$fast2/flow/final/classifier.odb"]

[[fault]]
name = "fast2_kind_input_hold"
build = "awk -f tests/cases/timing_model/kind_hold.awk $fast2/views/classifier_func_FF.lib > $fast2/views/kind_hold.lib && mv $fast2/views/kind_hold.lib $fast2/views/classifier_func_FF.lib"
command = "make fast2-run-check-timing-model FAST2_DIR=$fast2 THREADS=1"
says = "check_timing_model: func FF: key_valid hold slack kinder than the block's"
needs = ["$fast2/flow/final/*.odb", "$fast2/views/classifier_*.lib", "$fast2/views/work/classifier_*"]

# the locked bench on release 1.3's routed netlist: its first run on a netlist with result_valid cut from its driver
[[fault]]
name = "fast2_bench_netlist_cut_output"
build = "make fast2-run-fast-netlist FAST2_DIR=$fast2 THREADS=1 && sed -i -f tests/cases/bench_netlist/cut_result_valid.sed $fast2/checks/final/classifier.v"
command = "make fast2-run-fast-bench-netlist FAST2_DIR=$fast2 FAST_BENCH_RUNS=1 THREADS=1"
says = "fast-bench-netlist: FAIL +test=tables"
needs = ["$fast2/flow/synth/classifier.v", "$fast2/flow/floorplan/*.odb", "$fast2/flow/place/*.odb", "$fast2/flow/cts/*.odb", "$fast2/flow/route/*.odb", "$fast2/flow/final/*.odb"]

# the hold cells' area against its limit: a database whose hold cells are all BUFx6f
[[fault]]
name = "fast2_larger_hold_cells"
build = "make -f tests/faults/plant.mk plant-larger-hold-cells FLOW_DIR=$fast2/flow CHECKS_DIR=$fast2/checks THREADS=1"
command = "make fast2-run-hold-cells FAST2_DIR=$fast2 THREADS=1"
says = "over the limit of 540"
needs = ["$fast2/flow/synth/classifier.v", "$fast2/flow/floorplan/*.odb", "$fast2/flow/place/*.odb", "$fast2/flow/cts/*.odb", "$fast2/flow/route/*.odb", "$fast2/flow/final/*.odb"]
