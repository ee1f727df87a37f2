include = "signoff/classifier_fast2.limits.toml"
design = "$fast2/design.json"
patience = 3

# a metal-only trial on a copy of release 1.3's routed database: one spare cell of each kind joined to new
# nets and routed again, held against the untouched database. The trial writes no views and plants no faults
[vars]
flow = "build/flow"
eco = "build/eco1"
fast = "build/fast"
fast2 = "build/fast2"
trial = "build/fast2_spare_trial"

[files]
synth = "$fast2/flow/synth/classifier.v"
def = "$trial/classifier.def"
gds = "$trial/classifier.gds"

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
keep = ["base_layers"]
reason = "a metal-only change: every cell, fill included, stays where the routed release has it, and only the wiring changes"
