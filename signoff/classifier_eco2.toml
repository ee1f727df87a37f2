include = "signoff/classifier_fast2.limits.toml"
name = "classifier-eco2"
design = "$eco2/grade/design.json"
patience = 3

# release 1.4: release 1.3's routed database changed in metal only with its spare cells (STATUS.ERROR), in
# release 1.3's place on the chip
[vars]
fast2 = "build/fast2"
eco2 = "build/eco2"

[files]
synth = "$eco2/synth/classifier.v"
def = "$eco2/final/classifier.def"
gds = "$eco2/final/classifier.gds"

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
start = "$fast2/flow/final/classifier.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.4 is a change of wiring on release 1.3's fixed base layers, made with its spare cells, below the chip's reserved M6 and M7 tracks and the clock trunks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the cone analysis: 7 new nets, the 8 nets that gain or lose a pin (the spare pins' inputs, the read data
# register's input and the clock leaf) and the spare cluster's tie net, and nothing else
[[goal]]
figure = "nets_rerouted"
max = 16

[[rebuilt]]
committed = "views/1.4/classifier.lef"
built = "$eco2/views/classifier.lef"

[[rebuilt]]
committed = "views/1.4/classifier_*.lib"
built = "$eco2/views/classifier_*.lib"

# the function of release 1.4: faults of STATUS.ERROR on the patched copy
[[fault]]
patch = "eco/eco2/faults/error_lost_command_not_set.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/faults/error_cleared_by_other_read.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/faults/error_not_cleared_by_read.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/faults/error_cleared_before_sampled.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/faults/error_set_by_command.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/faults/error_cleared_by_core_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/faults/error_kept_through_apb_reset.patch"
fails = "bench"

# the held layers: a changed DEF with one M6 wire of a signal net moved
[[fault]]
name = "eco2_m6_wire_moved"
build = "awk -f tests/cases/frozen/move_m6_wire.awk $eco2/final/classifier.def > $eco2/final/moved.def && mv $eco2/final/moved.def $eco2/final/classifier.def"
fails = "frozen"
needs = ["$eco2/final/classifier.def", "$fast2/flow/final/classifier.def"]

# bad inputs of the own checks on release 1.4's database, planted after the stage that wrote the file and run
# on one thread; $eco2 must stay a relative path, or a plant writes into the real build
[[fault]]
name = "eco2_rules_broken"
build = "awk -f tests/cases/rules/break_rules.awk $eco2/final/classifier.def $eco2/final/classifier.def > $eco2/final/broken.def && mv $eco2/final/broken.def $eco2/final/classifier.def"
command = "make eco2-run-check-rules ECO2_DIR=$eco2 THREADS=1"
says = "check_rules: reserved_track: key_data[0] M6"
needs = ["$eco2/final/*.odb", "$eco2/final/classifier.def"]

[[fault]]
name = "eco2_floorplan_flipped_macro"
build = "make -f tests/faults/plant.mk plant-flipped-macro FLOW_DIR=$eco2 CHECKS_DIR=$eco2/checks THREADS=1"
command = "make eco2-run-eco2-check-floorplan ECO2_DIR=$eco2 THREADS=1"
says = "check_floorplan: macro_facing: g_chan[0].u_channel.u_ram0.u_macro (R0) faces no partner across a channel"
needs = ["$eco2/final/*.odb"]

[[fault]]
name = "eco2_route_report_short"
build = "cp tests/cases/route/eco_short.rpt $eco2/route/eco_route_drc.rpt"
command = "make eco2-run-eco2-check-route-report ECO2_DIR=$eco2 THREADS=1"
says = "eco2-check-route-report: FAIL, 1 violations"
needs = ["$eco2/final/*.odb"]

[[fault]]
name = "eco2_scan_cut_link"
build = "make eco2-run-eco2-netlist ECO2_DIR=$eco2 THREADS=1 && sed -i -f tests/cases/scan/cut_link.sed $eco2/checks/final/classifier.v"
command = "make eco2-run-check-scan ECO2_DIR=$eco2 THREADS=1"
says = "scan_shift: FAIL, chains not carrying the pattern: 1"
needs = ["$eco2/final/*.odb"]

[[fault]]
name = "eco2_slvt_buffers"
build = "make -f tests/faults/plant.mk plant-slvt FLOW_DIR=$eco2 CHECKS_DIR=$eco2/checks THREADS=1"
command = "make eco2-run-check-slvt ECO2_DIR=$eco2 THREADS=1"
says = "check_slvt: FAIL"
needs = ["$eco2/final/*.odb"]

[[fault]]
name = "eco2_skew_weak_leaf"
build = "make -f tests/faults/plant.mk plant-weak-leaf FLOW_DIR=$eco2 CHECKS_DIR=$eco2/checks THREADS=1"
command = "make eco2-run-check-skew ECO2_DIR=$eco2 THREADS=1"
says = "ps over the limit"
needs = ["$eco2/final/*.odb"]

# exit code 1 of the equivalence check is a difference, and any other code no answer
[[fault]]
name = "eco2_equiv_one_gate"
build = "make eco2-run-eco2-netlist ECO2_DIR=$eco2 THREADS=1 && sed -i -f tests/cases/equiv/one_gate.sed $eco2/checks/final/classifier.v"
command = "make eco2-run-equiv-place ECO2_DIR=$eco2 THREADS=1"
says = "equiv-place] Error 1"
needs = ["$eco2/final/*.odb", "$eco2/synth/classifier.v", "$eco2/synth/stages/*"]

[[fault]]
name = "eco2_blocked_reserved_track"
build = "sed -i -f tests/cases/abstract/blocked_track.sed $eco2/views/classifier.lef"
command = "make eco2-run-check-abstract ECO2_DIR=$eco2 THREADS=1"
says = "comes within 0.048 um of the reserved track at x = 100.368"
needs = ["$eco2/views/classifier.lef", "$eco2/final/classifier.v", "$eco2/final/*.odb"]

[[fault]]
name = "eco2_kind_input_hold"
build = "awk -f tests/cases/timing_model/kind_hold.awk $eco2/views/classifier_func_FF.lib > $eco2/views/kind_hold.lib && mv $eco2/views/kind_hold.lib $eco2/views/classifier_func_FF.lib"
command = "make eco2-run-check-timing-model ECO2_DIR=$eco2 THREADS=1"
says = "check_timing_model: func FF: key_valid hold slack kinder than the block's"
needs = ["$eco2/final/*.odb", "$eco2/views/classifier_*.lib", "$eco2/views/work/classifier_*"]

# the patched bench on release 1.4's routed netlist: its first run on a netlist with result_valid cut
[[fault]]
name = "eco2_bench_netlist_cut_output"
build = "make eco2-run-eco2-netlist ECO2_DIR=$eco2 THREADS=1 && sed -i -f tests/cases/bench_netlist/cut_result_valid.sed $eco2/checks/final/classifier.v"
command = "make eco2-run-fast-bench-netlist ECO2_DIR=$eco2 FAST_BENCH_RUNS=1 THREADS=1"
says = "fast-bench-netlist: FAIL +test=tables"
needs = ["$eco2/final/*.odb"]

# the hold cells' area against its limit: a database whose hold cells are all BUFx6f
[[fault]]
name = "eco2_larger_hold_cells"
build = "make -f tests/faults/plant.mk plant-larger-hold-cells FLOW_DIR=$eco2 CHECKS_DIR=$eco2/checks THREADS=1"
command = "make eco2-run-hold-cells ECO2_DIR=$eco2 THREADS=1"
says = "over the limit of 540"
needs = ["$eco2/final/*.odb"]

# the supply grid of the changed DEF with one VDD M5 strap moved by one track
[[fault]]
name = "eco2_supply_strap_moved"
build = "awk -f tests/cases/supply/moved_strap.awk $eco2/final/classifier.def > $eco2/final/moved.def && mv $eco2/final/moved.def $eco2/final/classifier.def"
command = "make eco2-run-eco2-compare-supply ECO2_DIR=$eco2 THREADS=1"
says = "compare_supply: VDD: 281462 shapes, 2 differences"
needs = ["$eco2/final/*.odb", "$eco2/final/classifier.def", "$fast2/flow/final/classifier.def"]

# the changed GDS with an M2 block 10 nm from a changed wire, inside the clips
[[fault]]
name = "eco2_drc_clip_spacing_break"
build = "make eco2-run-eco2-plant-spacing-break ECO2_DIR=$eco2 THREADS=1"
command = "make eco2-run-eco2-drc-clip ECO2_DIR=$eco2 THREADS=1"
says = "drc_clip: new markers of rule M2.S.1: 1"
needs = ["$eco2/final/*.odb", "$eco2/final/classifier.def", "$eco2/final/classifier.gds", "$fast2/flow/final/classifier.def", "$fast2/flow/final/classifier.gds"]
