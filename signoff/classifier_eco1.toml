include = "signoff/classifier.limits.toml"
name = "classifier-eco1"
design = "$eco/design.json"
patience = 3

[vars]
flow = "build/flow"
eco = "build/eco1"

# the synthesis of the patched RTL, and the layout of release 1.0 changed by the scripted edit
[files]
synth = "$eco/synth/classifier.v"
def = "$eco/final/classifier.def"
gds = "$eco/final/classifier.gds"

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

# the change keeps the release's ports, pins, outline, clock trees and the place of every cell; the fill
# that gave way to the new cells is not counted as a change
[frozen]
start = "$flow/final/classifier.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# the edit: 15 AND gates a counter for bits 1 to 15, an AO21 and a NOR3 for bit 0 (the event of the read's
# own cycle, after the reset) and an inverter for the reset's polarity, a buffer for each counter, and the
# table decode of one NOR3 and one NAND2 beside the command registers; 40 cells, with no repair cells
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

# 40 new nets, and 39 that gain or lose a pin: the 32 next-state nets of the counter bits, the started and
# three table register outputs, the two event pulses and the reset leaf; the router may take up to ten
# neighbours again to clear spacing at the new pins
[[goal]]
figure = "nets_rerouted"
max = 89

[[rebuilt]]
committed = "views/1.1/classifier.lef"
built = "$eco/views/classifier.lef"

[[rebuilt]]
committed = "views/1.1/classifier_*.lib"
built = "$eco/views/classifier_*.lib"

# bad inputs of the own checks on the changed database, planted after the stage that wrote the file and run
# on one thread; $eco must stay a relative path, or a plant writes into the real build
[[fault]]
name = "kind_input_hold"
build = "awk -f tests/cases/timing_model/kind_hold.awk $eco/views/classifier_func_FF.lib > $eco/views/kind_hold.lib && mv $eco/views/kind_hold.lib $eco/views/classifier_func_FF.lib"
command = "make eco1-run-check-timing-model ECO_DIR=$eco THREADS=1"
says = "check_timing_model: func FF: key_valid hold slack kinder than the block's"
needs = ["$eco/final/*.odb", "$eco/views/classifier_*.lib", "$eco/views/work/classifier_*"]

[[fault]]
name = "eco_equiv_one_gate"
build = "make eco1-run-eco1-netlist ECO_DIR=$eco THREADS=1 && sed -i -f tests/cases/equiv/one_gate.sed $eco/checks/final/classifier.v"
command = "make eco1-run-equiv-place ECO_DIR=$eco THREADS=1"
says = "equiv-place] Error 1"
needs = ["$eco/final/*.odb", "$eco/synth/classifier.v", "$eco/synth/stages/*"]

# the counters' clear on read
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
