# release 1.2's routed layout, rebuilt from its commit by make release-1.2, timed at the DDR5-7200 grade for
# the work list of release 2.0 (make worklist, slack only); this configuration signs nothing off
include = ["signoff/offing_rse.limits.toml", "signoff/offing_rse_7200.limits.toml"]
name = "offing_rse_1_2_at_7200"
design = "design.json"
patience = 3

[files]
synth = "build/release_1.2/build/eco/synth/offing_rse.v"
def = "build/release_1.2/build/eco/final/offing_rse.def"
gds = "build/release_1.2/build/eco/final/offing_rse.gds"

[[mode]]
name = "func_hi_7200"
sdc = ["constraints/func_hi_7200.sdc"]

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
