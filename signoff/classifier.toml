include = "signoff/classifier.limits.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/classifier.v"
def = "$flow/final/classifier.def"
gds = "$flow/final/classifier.gds"

[[mode]]
name = "func"
sdc = ["constraints/classifier_func.sdc"]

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

[[rebuilt]]
committed = "views/classifier.lef"
built = "build/views/classifier.lef"

[[fault]]
name = "blocked_reserved_track"
build = "sed -i -f tests/cases/abstract/blocked_track.sed build/views/classifier.lef"
command = "make check-abstract"
says = "comes within 0.048 um of the reserved track at x = 100.368"
needs = ["build/views/classifier.lef", "build/flow/final/classifier.v"]

[[rebuilt]]
committed = "views/classifier_*.lib"
built = "build/views/classifier_*.lib"

[[fault]]
name = "late_output_arc"
build = "awk -f tests/cases/timing_model/late_output.awk build/views/classifier_func_SS.lib > build/views/late_output.lib && mv build/views/late_output.lib build/views/classifier_func_SS.lib"
command = "make check-timing-model"
says = "check_timing_model: func SS: key_ready setup slack off by more than 5.0 ps"
needs = ["build/views/classifier_*.lib", "build/views/work/classifier_*"]

[[fault]]
patch = "tests/faults/counter_wraps.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/key_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_priority.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pbus_one_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ready_not_gated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_credits.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/row_range.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/spacing_short.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_or_writes.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stale_ack.patch"
fails = "bench"

# the bad inputs of the own checks are planted after the stage that wrote the file, so that make redoes no
# stage, and each command runs on one thread because the run counts one core for it. $flow must stay a
# relative path, or a plant writes into the real build instead of the copy. Each lists every stage database,
# since make sums the inputs of each stage before it runs a check
[[fault]]
name = "rules_broken"
build = "awk -f tests/cases/rules/break_rules.awk $flow/final/classifier.def $flow/final/classifier.def > $flow/final/broken.def && mv $flow/final/broken.def $flow/final/classifier.def"
command = "make check-rules FLOW_DIR=$flow THREADS=1"
says = "check_rules: reserved_track: key_data[0] M6"
needs = ["$flow/synth/classifier.v", "$flow/floorplan/*.odb", "$flow/place/*.odb", "$flow/cts/*.odb", "$flow/route/*.odb", "$flow/final/*.odb"]

[[fault]]
name = "floorplan_flipped_macro"
build = "sed -i -f tests/cases/floorplan/flipped_macro.sed $flow/place/classifier.def"
command = "make check-floorplan FLOW_DIR=$flow THREADS=1"
says = "check_floorplan: pin_layer: key_valid on M5, not M4"
needs = ["$flow/synth/classifier.v", "$flow/floorplan/*.odb", "$flow/place/*.odb", "$flow/cts/*.odb", "$flow/route/*.odb", "$flow/final/*.odb", "$flow/place/classifier.def"]

[[fault]]
name = "scan_cut_link"
build = "make build/checks/final/classifier.v FLOW_DIR=$flow THREADS=1 && sed -i -f tests/cases/scan/cut_link.sed build/checks/final/classifier.v"
command = "make check-scan CHECK_DATABASE=$flow/final/classifier.odb FLOW_DIR=$flow THREADS=1"
says = "scan_shift: FAIL, chains not carrying the pattern: 1"
needs = ["$flow/synth/classifier.v", "$flow/floorplan/*.odb", "$flow/place/*.odb", "$flow/cts/*.odb", "$flow/route/*.odb", "$flow/final/*.odb"]

[[fault]]
name = "slvt_buffers"
build = "make -f tests/faults/plant.mk plant-slvt FLOW_DIR=$flow THREADS=1"
command = "make check-slvt CHECK_DATABASE=$flow/final/classifier.odb FLOW_DIR=$flow THREADS=1"
says = "check_slvt: FAIL"
needs = ["$flow/synth/classifier.v", "$flow/floorplan/*.odb", "$flow/place/*.odb", "$flow/cts/*.odb", "$flow/route/*.odb", "$flow/final/*.odb"]

[[fault]]
name = "skew_ideal_clocks"
build = "cp $flow/place/classifier.odb $flow/final/classifier.odb"
command = "make check-skew CHECK_DATABASE=$flow/final/classifier.odb FLOW_DIR=$flow THREADS=1"
says = "check_skew: no clock tree is built"
needs = ["$flow/synth/classifier.v", "$flow/floorplan/*.odb", "$flow/place/*.odb", "$flow/cts/*.odb", "$flow/route/*.odb", "$flow/final/*.odb"]

[[fault]]
name = "skew_weak_leaf"
build = "make -f tests/faults/plant.mk plant-weak-leaf FLOW_DIR=$flow THREADS=1"
command = "make check-skew CHECK_DATABASE=$flow/final/classifier.odb FLOW_DIR=$flow THREADS=1"
says = "ps over the limit"
needs = ["$flow/synth/classifier.v", "$flow/floorplan/*.odb", "$flow/place/*.odb", "$flow/cts/*.odb", "$flow/route/*.odb", "$flow/final/*.odb"]

[[fault]]
name = "four_state_unreset_pslverr"
build = "sed -i -f tests/cases/four_state/unreset_pslverr.sed rtl/cls_apb_slave.sv"
command = "make check-four-state THREADS=1"
says = "BENCH FAIL control output unknown"

[[fault]]
name = "route_marker"
build = "make -f tests/faults/plant.mk plant-route-marker FLOW_DIR=$flow THREADS=1"
command = "make check-route-markers FLOW_DIR=$flow THREADS=1"
says = "check_route_markers: Metal Spacing: 1 "
needs = ["$flow/synth/classifier.v", "$flow/floorplan/*.odb", "$flow/place/*.odb", "$flow/cts/*.odb", "$flow/route/*.odb", "$flow/final/*.odb"]

# exit code 1 of the equivalence check is a difference, and any other code no answer
[[fault]]
name = "equiv_one_gate"
build = "make build/checks/final/classifier.v FLOW_DIR=$flow THREADS=1 && sed -i -f tests/cases/equiv/one_gate.sed build/checks/final/classifier.v"
command = "make equiv-place CHECK_DATABASE=$flow/final/classifier.odb FLOW_DIR=$flow THREADS=1"
says = "equiv-place] Error 1"
needs = ["$flow/synth/classifier.v", "$flow/floorplan/*.odb", "$flow/place/*.odb", "$flow/cts/*.odb", "$flow/route/*.odb", "$flow/final/*.odb", "$flow/synth/stages/*"]
