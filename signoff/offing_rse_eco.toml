include = ["signoff/offing_rse.limits.toml", "signoff/offing_rse.common.toml"]
name = "offing_rse_eco"
design = "build/eco/source/design.json"
patience = 3

[files]
synth = "build/eco/synth/offing_rse.v"
def = "build/eco/final/offing_rse.def"
gds = "build/eco/final/offing_rse.gds"

# the release's routed layout, which the ECO changes only where the patch and the view fix need it; the
# exceptions are the cells of the old logic that the new netlist no longer needs, and the two full adders
# of the view fix, written by scripts/eco_except.py from the import stage's list of removed cells
[frozen]
start = "build/flow/final/offing_rse.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_051467_", "_062153_", "_062154_", "_062156_", "_062158_", "_062166_", "_062167_", "_062171_", "_062172_", "_062189_", "_062193_", "_062197_", "_062198_", "_062200_", "_062201_", "_062202_", "_062204_", "_062209_", "_062210_", "_062211_", "_062213_", "_062214_", "_062215_", "_062216_", "_062221_", "_062222_", "_062223_", "_062225_", "_062226_", "_062227_", "_062233_", "_062234_", "_062235_", "_062237_", "_062238_", "_062245_", "_062246_", "_062247_", "_062249_", "_062250_", "_062251_", "_062270_", "_062271_", "_062297_", "_062301_", "_062302_", "_062303_", "_062305_", "_062306_", "_062307_", "_062308_", "_062309_", "_062310_", "_062311_", "_081028_"]
reason = "cells of the logic that the patch replaces, removed by the import, and the two full adders that the view fix splits"

# bounds from the estimate before the first run: 32 registers and about 260 gates of the new netlist, 53
# cells of the old logic out, and about 480 nets with other pins, with room for the view fix and the repair
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
