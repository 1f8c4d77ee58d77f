include = "signoff/offing_rse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/offing_rse.v"
def = "build/flow/final/offing_rse.def"
gds = "build/flow/final/offing_rse.gds"

[[mode]]
name = "func_hi"
sdc = ["constraints/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
