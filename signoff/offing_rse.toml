include = ["signoff/offing_rse.limits.toml", "signoff/offing_rse_7200.limits.toml", "signoff/offing_rse_power.limits.toml"]
design = "design.json"
patience = 3

# the flow's build folder; a trial layout is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/offing_rse.v"
def = "$flow/final/offing_rse.def"
gds = "$flow/final/offing_rse.gds"

# release 2.0's footprint, equal to release 1.2's, rebuilt from its commit by make release-2.0: the chip's
# integration keeps its outline, every pin's layer, shape and place, and the pin order, while the macros and
# logic move inside the core
[frozen]
start = "build/release_2.0/build/flow/final/offing_rse.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the DDR5-7200 grade first, as the main and power mode, then the requirements' own modes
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge", "u_regs.regfile_active"]
reason = "request and acknowledge of the register handshake, and the register file's state, each through a two-flop rse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_address", "u_regs.cross_turn", "u_regs.cross_write", "u_regs.cross_field", "u_regs.cross_bit"]
reason = "address, data and turn of a register access, held on the clk_fab side from the request until the acknowledge returns, and read on the clk_mc side only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data_mc"]
to = ["u_regs.hrdata"]
reason = "the read word, loaded on the clk_mc side by the access that raises the acknowledge and held until the next access, which no reset clears, and taken on the clk_fab side only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate.select_lo"]
to = ["u_clk_mux.u_hi_sync.stage", "u_clk_mux.u_lo_sync.stage"]
gated_by = ["u_clk_mux.u_hi_sync.stage", "u_clk_mux.u_lo_sync.stage"]
reason = "the clock mux's select into the falling-edge enable chain of each source, gated by the other chain's gate state"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.u_hi_sync.stage", "u_clk_mux.u_lo_sync.stage"]
to = ["u_clk_mux.u_hi_sync.stage", "u_clk_mux.u_lo_sync.stage", "u_clk_mux.u_source_sync.stage"]
gated_by = ["u_rate.select_lo"]
reason = "each source's gate state into the other source's enable chain, and the lo state back to clk_mc through u_source_sync"

[[crossing]]
scheme = "reset"
from = ["mc_rst_n", "fab_rst_n"]
to = ["u_mc_rst_sync.stage", "u_fab_rst_sync.stage"]
reason = "each reset clears its rse_rst_sync chain as it asserts, and the chain releases it two edges later"

[[crossing]]
scheme = "reset"
from = ["mc_rst_n"]
to = ["u_clk_mux.u_lo_sync.stage", "u_clk_mux.u_source_sync.stage", "u_clk_mux.u_hi_sync.stage"]
reason = "mc_rst_n clears the lo enable chain and the source report of the clock mux as it asserts, and requests clk_mc_hi through the hi enable chain, each a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from = ["mc_rst_n"]
to = ["u_regs.u_alive_sync.stage"]
reason = "mc_rst_n gates the register file's state into u_alive_sync, the two-flop synchronizer through which the AHB side sees the clk_mc domain go down"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata", "host_req_last"]
reason = "the AHB-Lite slave treats sequential and non-sequential transfers alike, and its registers store only some bits of the write data; the host interface counts a request's beats from host_req_write, so host_req_last carries nothing it needs"
