include = ["signoff/offing_rse.limits.toml", "signoff/offing_rse.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/offing_rse.v"
def = "build/flow/final/offing_rse.def"
gds = "build/flow/final/offing_rse.gds"
