include = "signoff/classifier.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/classifier.v"
def = "build/flow/final/classifier.def"
gds = "build/flow/final/classifier.gds"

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
