run,stage,wns_ps,tns_ps,hold_ps,overflow_pct,drc,area_um2,note
synth-first,synthesis,-167,,,,,16533,first synthesis of the complete RTL: 80253 cells and 16572 registers; slack is the synthesis estimate
place-turned-52,detailed placement,-181.0,-237173.7,20.4,128.4,,16631,quarter-turned SRAM row at 52%; 368.55 x 73.71 um die; overflow is global-route usage of all signal layers
route-turned-52,global route,,,,131.2,,16737,same floorplan with the port data packed at the centre; WNS -297.1 ps after placement
trial-turned-52,detailed route (SRAM nets),,,,,1672,,only the SRAM nets routed; every violation on M4 at the south pin edge of the SRAMs
place-turned-40,global route,-211.0,-155681.5,20.0,89.8,,,quarter-turned SRAM row at 40%; 418.50 x 83.70 um die; horizontal layers 124 to 189%
place-upright-flank,global route,-336.7,-519764.9,21.4,69.9,,16674,upright SRAMs beside the line buffers; 481.95 x 96.39 um die at 30.1%
place-upright-east,global route,-224.0,-50297.9,15.6,46.6,,15909,upright SRAMs at the east end; port data at a 0.144 um pin pitch
place-upright-east-pitch,global route,-226.1,-99763.2,19.4,46.8,,15929,as above with a 0.240 um pin pitch
place-upright-spread,global route,-208.2,-236573.1,20.4,65.7,,16506,placement density 0.42 in place of 0.62; not kept
trial-upright,detailed route (macro nets),,,,,0,,all 1167 nets of the SRAMs and register files routed clean
place-upright-adjacent,global route,-177.5,-43802.7,19.8,44.7,,15861,SRAMs one channel east of the last slow-tier pin; 0.144 um pin pitch; kept
trial-upright-adjacent,detailed route (macro nets),,,,,0,,all 1167 macro nets of the kept floorplan routed clean
ci-clean,detailed placement,-11.9,-13.2,14.4,,,16062,the whole CI flow from a clean build in 6 min 21 s on later RTL; every check passed
place-latest,global route,24.7,0.0,14.1,46.2,,15796,a later RTL (59570 cells); setup met at placement
route-full-adjacent,detailed route (all nets),,,,46.2,7596209,15796,the whole placement of place-latest without a clock tree; the router stopped after its first pass
place-spread-35,global route,-202.0,-12464.8,16.7,89.2,,17039,placement density 0.35 on the same floorplan; wire 3.58 m against 1.89 m; not routed further
ci-final,detailed placement,25.6,0.0,13.7,,,15865,the whole CI flow in 6 min 45 s on the latest RTL with synthesis that leaves out the rewrites hardest to prove (60575 cells); every check passed
synth-depth-24,synthesis,24,,,,,13235,TRACKER_DEPTH 24 on the RTL of rtl-timing-after: 56608 cells and 12406 registers; slack is the synthesis estimate
equivalence-depth-24,equivalence,,,,,,,RTL against the synthesized netlist at TRACKER_DEPTH 24: undecided after 8 min 40 s with golden_x free and with dont_care; registers without partner in the issue queues' age matrix and the remap touch row
equivalence-depth-32,equivalence,,,,,,,the same RTL at TRACKER_DEPTH 32: equivalent in about 1 minute
ci-e2c9825,detailed placement,14.8,0.0,17.0,,,16087,the whole CI run from a clean clone of commit e2c9825 in 9 min 41 s (61048 cells after synthesis); every check passed
place-spread-pins,global route,-53.7,-872.7,20.4,50.2,,16048,data pins spread over their edges in byte order; 481.95 x 96.39 um die; 842573 gcell overflow; 7454 nets still cross the core's middle
place-spread-pins-45,global route,-19.7,-42.6,20.1,60.0,,16365,as above at placement density 0.45; 1138656 gcell overflow
place-packed-120,global route,-0.2,-0.2,15.4,24.2,,15833,port data packed at the centre of each edge; 611.55 x 122.31 um die (18.8%); 560381 gcell overflow
place-packed-140,global route,42.9,0.0,17.6,18.2,,15894,port data packed at the centre; 711.45 x 142.29 um die (13.8%); 346475 gcell overflow
place-spread-120,global route,-326.6,-451045.7,20.5,36.2,,16446,data pins spread; 611.55 x 122.31 um die; 104411 gcell overflow; wire 2.48 m
place-spread-140,global route,-137.2,-31530.9,21.4,22.4,,16420,data pins spread; 711.45 x 142.29 um die (13.8%); 3291 gcell overflow; wire 2.07 m; kept
place-spread-190,global route,-227.5,-268011.5,24.4,11.1,,16843,data pins spread; 961.20 x 192.24 um die (7.5%); 939 gcell overflow
cts-first,clock tree,-64.9,-25187.9,9.9,,,16601,first tree on the kept outline of place-spread-140; rooted at the clock pins with the mux 250 um away; insertion 393 to 402 ps
route-first,detailed route (all nets),-65.4,-26025.4,13.0,,0,,the same layout: 2397 tracks of global-route overflow; the detailed route converged to no violation; slack after repair on the global routes
cts-mid-control,clock tree,23.8,0.0,9.8,,,16902,control pins in the middle of each port's data; output port registers held to edge strips; clock mux beside its pins; tree rooted at the mux output; 6360 nets cross the core's busiest line
route-mid-control,global route,-527.3,-177165.9,2.5,27.3,,,the same layout globally routed with 82989 gcell overflow; detours cost 550 ps; detailed route stopped at 26130 violations
place-mid-control-170,global route,-132.1,-31467.4,,16.7,,,the same with a core 170 um tall (9.4%); 38340 gcell overflow; 6389 nets cross
place-mid-control-nostrips,global route,-138.5,-7890.9,,30.3,,,control pins in the middle without the edge strips; 293694 gcell overflow; 6941 nets cross
place-end-control,global route,-115.7,-60278.4,,21.8,,,control pins at the east end of each port's data with the edge strips and the mux beside its pins; 3913 gcell overflow; 4825 nets cross; kept
cts-end-control,clock tree,5.2,0.0,9.6,,,16313,the kept layout after the clock tree and repair at both corners
signoff-2354134,whole sign-off,6.6,,12.4,,715,11105,SIGNOFF FAIL: gatesim placement crossings drc power ir electrical slack (scan_shift) clocks routing record; functional modes met at every corner; 2 h 49 min
cts-final,clock tree,-13.4,-359.9,10.1,,,16462,layout of the sign-off fixes (scan output gates; regions removed after global placement; port buffers; three-row M5 to M8 stacks); insertion 319 to 331 ps and skew 12 ps at SS
route-final,detailed route (all nets),-68.0,-7326.1,12.3,,0,,the same layout; slack after repair on the global routes; the detailed route converged to no violation
eco-final,ECO on extracted parasitics,5.7,0.0,15.6,,0,,func_hi round on the routed layout (routed +0.9 ps); a scan_shift round then mended shift hold from -312.2 ps to +10.7 ps
signoff-457f1a2,whole sign-off (ended by the stop),-731.7,,,,0,,checks ended: lvs placement drc grid crossings pass; gatesim (bench checked scan_out in test mode) electrical slack fail; func_hi setup -0.732 ns from hold buffers of the scan_shift ECO round
eco-shift-first,ECO on extracted parasitics,-719.9,-33792.9,15.6,,,,scan_shift round first then func_hi on route-final: shift hold +11.9 ps but func_hi setup -720 ps that the func_hi round could not mend; not kept
place-cb92831,detailed placement,-102.1,-60126.1,57.1,,,16453,the flow of commit cb92831 from a clean build: scan outputs buffered at their ports; a scan clock for each tree in scan_shift
cts-cb92831,clock tree,-17.4,-1104.5,9.9,,,16510,the same layout after the clock tree and repair at both corners
route-cb92831,detailed route (all nets),-77.9,-21137.2,11.8,,0,,the same layout; slack after repair on the global routes; the detailed route converged to no violation and no antenna violation
eco-cb92831,ECO on extracted parasitics,0.7,0.0,15.5,,0,,func_hi round with the slew target of 290 ps; no pin over its slew or load limit after it; func_lo +206.0 ps and scan_shift +758.3 ps setup with hold +15.5 ps in the flow's own timing
eco-area-per-period,ECO on extracted parasitics,1.7,0.0,15.5,,,,the same round with set_opt_config -area_per_period 20: 1 ps more for the area; not kept
eco-port-bufx6,ECO on extracted parasitics,12.3,0.0,15.9,,0,,port buffers of the scan outputs BUFx6f at placement (routed -73.4 ps): the func_hi round still shrank 7 of them to BUFx2 and 5 pins stayed over the slew limit in scan_shift; not kept
eco-port-drivers,ECO on extracted parasitics,12.9,0.0,15.9,,0,,commit b0c501a: the same with the scan output buffers and repeaters kept as placed; no pin over its slew or load limit in any mode; func_lo +218.0 ps and scan_shift +757.1 ps setup; judged in signoff-b0c501a-timing; not kept
signoff-cb92831,whole sign-off,5.55,,15.09,,0,11360,SIGNOFF FAIL in 4 h 0 min: constrained (port_hold in scan_shift) exceptions (1 of 32 matches no path) electrical (6 scan output pins over the slew limit at SS) and three pending rows under which nothing failed any more (scan_shift hold and output hold; record); every mode met setup and hold at every corner; IR drop 2.70% VDD and 2.64% VSS; 69.3 mW; recorded in runs/signoff.csv
signoff-b0c501a-timing,sign-off electrical and slack only,8.0,,16.0,,,,the layout of eco-port-drivers: the scan output pins mended but 14 pins of the scan_en tree over the slew limit at SS (0.340 ns) after the clock tree stage shrank one of its buffers; not kept
eco-test-trees,ECO on extracted parasitics,17.8,0.0,15.9,,,,test_mode and scan_en trees and scan output drivers held from placement on: 276 pins over the slew limit with the case analysis removed (the scan enables at up to 468 ps); not kept
eco-test-trees-held,ECO on extracted parasitics,-29.1,-833.7,16.1,,,,the same trees held only around timing repair in the clock tree and route and ECO stages: setup missed and 828 pins over with the case analysis removed; not kept
sdc-shift-port-hold,scan_shift timing on the layout of signoff-cb92831,758.3,,-4.2,,,,D-pin hold timed from the ports in shift: misses by 4.2 ps on fast_rsp_data to u_resp/buffer_beat; no path from scan_clk_mc to the clk_fab tree's registers outside the chains
sram-turned-2,detailed route of the SRAM nets alone,,,,,1785,,turned remap SRAMs in the 52% outline (371.25 x 74.25 um): every one of the 740 connected SRAM pins shorts to the macro's M4 obstruction; via in pin on M4 and a pin-wide via and drawn stubs and a 5 um halo changed nothing (1669 to 1785 violations); the SRAMs stay upright
place-free-94,global route of the placement,,,,55.8,,,netlist of signoff-cb92831 in a 481.95 x 96.39 um die with no regions: 7283 nets across the busiest line and a total overflow of 871422
place-slices-94,global route of the placement,,,,72.9,,,the same with the datapath banks in byte slices (runs/byte_slices_trial.patch): 7700 nets across and 1111567 of overflow; not kept
place-control-94,global route of the placement,,,,84.6,,,byte slices and the lookup and ordering logic held in the middle band: 8453 nets across and 1368524 of overflow; not kept
place-control-e94,global route of the placement,,,,84.2,,,byte slices and the control held beside the SRAMs with the host and slow data pins ending at its edge: 9530 nets across the block's edge and 1117079 of overflow; not kept
place-gated-94,global route of the placement,-56.5,-4722.8,23.7,49.2,,15110,clock-gated netlist of 48387 cells at 94 um: 6815 nets across and 641119 of overflow
place-gated-115,global route of the placement,-163.6,-23525.2,23.9,40.2,,15376,585.90 x 117.18 um: 5120 nets across and 184572 of overflow
place-gated-120,global route of the placement,-119.9,-12396.3,25.9,29.5,,15204,611.55 x 122.31 um: 4453 nets across and 19067 of overflow
place-gated-125,global route of the placement,-97.4,-14624.2,26.6,24.6,,15240,635.85 x 127.17 um: 4266 nets across and 5771 of overflow; taken as the least core height
place-gated-130,global route of the placement,-133.1,-27993.1,34.4,23.4,,15299,661.50 x 132.30 um: 4375 nets across and 4651 of overflow
cts-gated-one-pass,clock tree,8.6,0.0,9.9,,,15863,clock gates at the leaves of a tree built in one pass: clk_mc insertion 544.3 ps and skew 218.7 ps at SS; the registers behind the widest gates (swap merge masks; tracker cycle-3 fields; request headers) came last
cts-gated-skew-50,clock tree,8.7,0.0,9.2,,,,the same with the builder's skew bounded at 50 ps: insertion 402.3 ps and skew 100.5 ps; a bound of 30 ps or leave to copy clock gates changed nothing
cts-gated-two-pass,clock tree,-5.1,-29.3,9.8,,,,trees behind the gates built first and the main trees after them: insertion 302.7 to 341.1 ps and skew 38.4 ps at SS; 26.4 ps at FF; kept
route-gated-125,ECO on extracted parasitics,7.3,0.0,10.0,,0,15451,the clock-gated netlist through the whole flow at 635.85 x 127.17 um with the one-pass tree: routed with no violation; 79 clock pins behind the widest gates over the slew limit in func_hi
place-linebuf-quarters-125,global route of the placement,-92.2,-15440.0,32.6,26.3,,15268,the four line buffers one to each 64-bit quarter under the mean of that quarter's data pins instead of in two pairs: 4441 nets across the busiest line and 30384 of overflow against 4266 and 5771; not kept
eco-6df3c66,ECO on extracted parasitics,6.0,0.0,11.0,,0,,the clock-gated netlist at 635.85 x 127.17 um: a shift round with scan_en free and the nets under 60 ps of func_hi setup slack held then the func_hi round; func_lo +211.0 and +11.0 ps; scan_shift hold +10.1 ps; no slew or load violation in any mode nor with the case analysis removed
clocks-6df3c66,clock check on the final layout,,,,,,,clk_mc insertion 288.8 to 350.0 ps and skew 61.2 ps at SS with placement parasitics (func_hi insertion over the 350 ps limit by less than 0.1 ps); FF 181.2 to 217.9 ps and 36.8 ps; port registers within +36.9 ps of the mean
place-density-40-110,global route of the placement,-70.7,-4671.2,25.3,45.3,,15193,the clock-gated netlist at 561.60 x 112.32 um with the placement density at 0.40 against 0.62: 7073 nets across the busiest line and 612364 of overflow; spread thinner the logic crosses more
place-density-40-120,global route of the placement,-253.6,-57731.5,24.9,44.7,,15642,611.55 x 122.31 um at a density of 0.40: 5571 nets across and 261103 of overflow against 4453 and 19067 at 0.62
place-density-80-115,global route of the placement,-158.9,-44997.6,29.7,33.4,,15218,585.90 x 117.18 um at a density of 0.80: 4605 nets across and 62855 of overflow against 5120 and 184572 at 0.62; not enough to route
place-density-80-120,global route of the placement,-113.9,-23567.8,29.2,31.1,,15217,"611.55 x 122.31 um at a density of 0.80: 4771 nets across and 87502 of overflow, worse than at 0.62; the density is kept"
eco-port-held-all,ECO on extracted parasitics,-10.4,-87.0,10.6,,0,,every port buffer held unchanged through the repairs of the clock tree and route and ECO stages: the clock tree stage ended at -48.6 ps and the route stage at -128.9 ps; 13 slew violations in scan_shift; not kept
eco-port-restore,ECO on extracted parasitics,8.0,0.0,11.0,,0,,the port that setup repair left without a buffer (slow_rsp_valid) gets one again at the start of each ECO round and keeps it through the round: func_lo +212.9 and +11.0 ps; scan_shift hold +10.1 ps; no slew or load violation in any mode nor with the case analysis removed
signoff-f0c5f85,whole sign-off,24.5,,10.6,,0,10367,SIGNOFF FAIL in 2 h 17 min: electrical (slow_rsp_valid meets logic with no buffer) and goals open on the pending die area row; every mode met setup and hold at every corner; IR drop 2.73% VDD and 2.58% VSS; 68.0 mW; recorded in runs/signoff.csv
rebuild-bc223c1,clean rebuild to GDS,8.0,0.0,11.0,,0,,the flow of commit bc223c1 from an empty build gives the DEF of eco-port-restore byte for byte
clocks-bc223c1,clock check on the final layout,,,,,,,"the same tree as clocks-6df3c66 and the same figures: clk_mc insertion 350.0 ps at SS in func_hi with parasitics extracted from the routing, over the limit by under 0.1 ps; the scan shift simulation passes all 16 chains on the final netlist"
signoff-bc223c1-timing,sign-off electrical and slack only,25.0,,10.6,,,,the layout of commit bc223c1: electrical 19 of 19 and slack 69 of 69 pass; every port meets a buffer or inverter; worst data slew 0.280 ns at SS; func_lo setup +205.0 ps
eco-clock-gates,ECO on extracted parasitics,8.2,0.0,11.0,,0,,commit 7603e18: the last ECO step upsizes the one clock gate whose registers arrive after 342 ps at SS (u_resp/g_channel[1].g_entry[1].u_beat_gate[30] from ICGx2 to ICGx5) and routes its six nets again with no violation; func_lo +212.9 and +11.0 ps; scan_shift hold +10.1 ps; no slew or load violation in any mode nor with the case analysis removed
clocks-7603e18,clock check on the final layout,,,,,,,clk_mc insertion 288.8 to 339.8 ps and skew 51.0 ps at SS in func_hi (181.2 to 212.9 ps and 31.7 ps at FF); func_lo 288.3 to 339.3 ps at SS; port registers within +25.1 ps of the mean; every mode and corner passes
handoff-7603e18,hand-off views and comparison,,,,,,,make handoff on the layout of commit 7603e18 (one session a mode and corner) and make check-views: 1952 LEF pins equal to the DEF; 3770 port arcs a view within 2 ps but the setup of fast_rsp_valid at SS (-9.57 ps; the model writer skips the CON to SN arc of a full adder); check-views fails on that listed miss
rate-switch-096744d,rate switch under the bench's traffic,,,,,,,make check-rate-switch: switches take 3.4 to 4.8 clk_mc_lo cycles to the new source's first edge and 4.4 to 6.1 to the mux's report; RTL and netlist without delays pass with 588 ps phases; with SDF at SS and FF every clk_mc_hi high phase is 584 to 587 ps (the combining cell's rise and fall differ by 3.5 ps) and at SS two outputs fall 1.39 ns after mc_rst_n asserts; both listed misses
resets-dc5a3cc,sign-off bench coverage mutants gatesim,,,,,,,the resets run with every reset case of the specification: bench 18 of 18; coverage 99.34% lines 98.84% branches; mutants 28 of 30 (control 20 of 20); gatesim 24 of 24 on the synthesized and final netlists; nine spoiled RTL copies each fail the run
scan-shift-7603e18,scan shift simulation on the final netlist,,,,,,,all 16 chains shift their pattern unchanged on the final netlist of commit 7603e18
ci-b1e5f30,CI from a fresh clone,,,,,,,.ci/run with an empty HOME passes in 8 min 28 s beside a layout run
signoff-dc5a3cc,whole sign-off from a clean checkout (release 1.0),24.2,,10.6,,0,10367,SIGNOFF OPEN in 2 h 39 min with the flow: 27 checks pass; goals open on the pending die area row (80861 um2); electrical passes with every port buffered; clock skew 45.5 ps; port skew 24.3 ps; IR drop 2.73% VDD and 2.58% VSS; 67.96 mW; recorded in runs/signoff.csv
handoff-dc5a3cc,hand-off views from a clean checkout,,,,,,,make handoff and make pin-order in the clean checkout of commit dc5a3cc build every view; make check-views gives the same figures as handoff-7603e18 (fast_rsp_valid setup -9.57 ps at SS in both modes)
place-chains-125,global route of the placement,-174.0,-28896.7,23.5,12.2,,14544,release netlist with the scan chains in 2 um columns stitched after the last placement; 635.85 x 127.17 um: 1647 nets across the busiest line and 89 of overflow (4266 and 5771 in place-gated-125)
place-chains-120,global route of the placement,-78.6,-9110.6,23.3,12.9,,14513,the same at 611.55 x 122.31 um: 1636 nets across and 52 of overflow
place-chains-115,global route of the placement,-127.2,-21661.9,23.5,13.8,,14467,the same at 585.90 x 117.18 um: 1624 nets across and 81 of overflow
place-chains-105,global route of the placement,-44.7,-2274.0,23.4,15.8,,14407,the same at 535.95 x 107.19 um: 1735 nets across and 55 of overflow
place-chains-94,global route of the placement,-106.4,-10686.2,23.3,18.6,,14344,the same at 481.95 x 96.39 um with the SRAMs a halo below the north edge: 1870 nets across and 235 of overflow
place-floor-88,global route of the placement,-156.1,-28018.7,23.3,21.5,,14318,the same at the upright floor of 450.90 x 90.18 um: 1909 nets across and 189 of overflow; make check-floorplan passes
route-chains-94,ECO on extracted parasitics,28.6,0.0,13.5,,0,14606,the whole flow at 481.95 x 96.39 um with the SRAMs under the 8 um strip: routed with no violation; func_lo +251.5 ps; clk_mc insertion 287.4 ps at SS
route-floor-88,ECO on extracted parasitics,59.6,0.0,14.6,,0,14593,the whole flow at 450.90 x 90.18 um (named f88 in commit 64776a5): routed with no violation; func_lo +264.8 ps; scan_shift hold +12.3 ps; clk_mc insertion 281.6 ps at SS; 4829 hold buffers (680 flop to macro; 3032 flop to flop; 1117 on scan inputs) and 6010 repair buffers
handoff-1e855c2,hand-off views,,,,,,,make handoff and make check-views on the 88 um layout of commit 1e855c2: all 1952 LEF pins equal the DEF; 3770 arcs a view within 2 ps but the setup of slow_rsp_valid (-15.54 ps at SS) and fast_rsp_valid (-4.87 ps at SS)
ci-1e855c2,CI from a fresh clone,,,,,,,.ci/run with an empty HOME passes in 14 min 58 s beside two sign-off runs
rate-switch-1e855c2,rate switch on the RTL and the final netlist,,,,,,,"commit 1e855c2 (88 um layout): RTL and netlist without delays 4.01/5.01 cycles and 588 ps; SS 4.35/5.32 cycles with high phases down to 583 ps (7 misses); FF 3.89/4.99 with 585 ps (6 misses); bench passes in every run, the SS reset error of rate-switch-096744d is gone"
scan-shift-1e855c2,scan shift simulation on the final netlist,,,,,,,all 16 chains shift their pattern unchanged on the final netlist of commit 1e855c2
clocks-1e855c2,clock check on the final layout,,,,,,,func_hi SS: clk_mc insertion 238.2 to 281.6 ps (mean 257.8) and 43.4 ps of skew; worst port register -19.5 ps from the mean; passes in 4 mode and corner sessions
signoff-lt-88,sign-off's layout and timing groups on the 88 um layout (stopped),,,,,,,"signoff run --only layout,timing on the layout of route-floor-88 (the same DEF as the clean checkout of 1e855c2): placement grid macros power parasitics electrical corners slack and ir passed (IR drop 2.83% on VDD and 2.75% on VSS with every strap in place); stopped during routing and the scan_shift audit so that the whole release run had the cores"
signoff-1e855c2,whole sign-off from a clean checkout (release 1.1),70.5,,14.4,,0,9593,SIGNOFF OPEN in 74 min with the flow: 27 checks pass; goals open on the pending die area row (40662 um2); IR drop 2.83% VDD and 2.75% VSS; power 60.92 mW; clock skew 35.1 ps; port skew 14.8 ps; clock slew TT 26.1 ps; coverage 99.34% lines 98.84% branches; mutants 28 of 30; DEF sha256 620b9fe3 as in route-floor-88
s2-125,global route of the placement,-141.8,-22000.2,23.4,12.2,,14530,release netlist with the column-ordered chains of commit b908c35 and the SRAMs under the 8 um strip at 635.85 x 127.17 um: 1620 nets across and 78 of overflow
s2-115,global route of the placement,-110.8,-8557.8,23.4,13.8,,14489,the same at 585.90 x 117.18 um: 1600 nets across and 31 of overflow
s2-105,global route of the placement,-87.7,-12864.8,23.4,15.6,,14410,the same at 535.95 x 107.19 um: 1716 nets across and 56 of overflow
s2-94,global route of the placement,-56.1,-2768.0,23.3,19.0,,14348,the same at 481.95 x 96.39 um: 1865 nets across and 214 of overflow; route-chains-94 continued from it
ci-c92f4c7,CI from a fresh clone,,,,,,,.ci/run with an empty HOME passes in 15 min 23 s on a quiet machine; sign-off's early checks of the 88 um placement take 461 s of it
eco-import-plain,ECO import trial,,,,,,,resynthesized netlist alone brought into a copy of release 1.1's routed database: 12388 scan flops turned back into plain flops and 13999 cells out; not used (runs/eco_tracker_full.rst)
eco-import,ECO import,-386.6,-8352.2,14.6,,0,,target netlist with the layout's scan chains: 296 cells in and 53 out for the patch and 8 in and 2 out for the view fix; start cells locked; 0 router violations; timing before repair
eco-repair-margin-10,ECO repair,17.4,0.0,15.4,,0,,repair with the flow's hold margin of 10 ps: 656 hold buffers on frozen endpoints that met hold; 985 cells added against the goal of 450
eco-repair,ECO repair,24.4,0.0,14.6,,0,,repair with a hold margin just under 0 ps: 6 repair buffers and no hold buffer; 310 cells added; func_lo setup +88.5 ps and scan_shift hold +12.3 ps
signoff-eco-trial,ECO sign-off of the logic and timing groups,,,,,,,on eco-repair-margin-10: structure equivalence crossings frozen parasitics electrical slack and corners passed; stopped before the clock and constraint checks when the repair was run again
release-1.2-start,release run,,,,,,,make signoff from a clean checkout of b23205f stopped after the flow (DEF sha256 620b9fe3 as release 1.1) on an empty prerequisite of the ECO; fixed in a4b5537 and continued in the same checkout
signoff-a4b5537-eco,whole sign-off of the ECO configuration,42.1,0.0,14.4,,0,9625,release 1.2 run from the clean checkout: SIGNOFF OPEN offing_rse_eco with 28 passed and the die area goal open; frozen figures 310 added 55 removed 0 moved 558 nets rerouted; mutants 29 of 30; 69 min
eco-checks-a4b5537,project checks on the ECO layout,,,,,,,scan shift of 16 chains passes; clocks pass (281.9 ps and 43.7 ps at SS); views within 2 ps on every arc; four-state passes; the rate switch fails on the listed phases of 583 to 587 ps; the spoiled scan cases do not apply to the final netlist
ci-030457b,CI from a fresh clone,,,,,,,".ci/run with an empty HOME passes in 16 min 51 s beside the release run's sign-off: the ECO configuration's lock design bench coverage and mutants (29 of 30) in 6 min, the frozen flow through placement with equivalence, and the project's checks"
worklist-a4b5537,sign-off slack of release 1.2 at 900 MHz,-20.9,-70.8,14.4,,,,"make worklist on release 1.2 rebuilt from a4b5537 (DEF sha256 dd31068a as its release run): 6 of 26197 setup endpoints short at SS in func_hi_7200, all counters of u_regs; the flow's timer reads -38.6 ps with 14 OR3 levels of ripple carry (runs/worklist_7200.rst)"
flow-dc0d9ef,flow to GDS at 1111 ps,42.7,0.0,14.7,,0,,first 2.0 layout: parallel-prefix counters; synthesis 49862 cells; the flow's own timing after the repair stage in func_hi_7200; func_hi +82.8 ps
signoff-t1,sign-off timing power and IR of flow-dc0d9ef,47.1,0.0,13.8,,,,"func_hi +83.7 ps at SS; IR 2.96% VDD and 2.87% VSS peaking at the four register files (18.5 to 20.7 mV); its folder's layout was rebuilt while it ran (a make target rebuilt the flow), so its late checks may have read either of two layouts with the same grid; stopped before the audits"
hold-t1,hold buffers of flow-dc0d9ef by cause,,,,,,,4592 hold buffers: 2478 flop to flop (2455 of them input ports into gated banks in scan_shift at FF) 1650 scan 464 flop to macro; gated branches arrive 0.7 ps earlier than ungated on average (runs/hold_buffers_2_0.rst)
hold-margin-5,repair stage with a 5 ps hold margin,42.7,,12.1,,0,,4151 hold buffers; scan_shift hold +7.6 ps
hold-margin-2,repair stage with a 2 ps hold margin,42.7,,11.5,,0,,3817 hold buffers (2255 flop to flop 1106 scan 456 flop to macro); scan_shift hold +5.9 ps; adopted as the repair stage's margin
combine-stage,timing of the clock mux's combining stage,,,,,,,AOI21x1 and INVx3 pair: pin to u_combine/Y rise less fall -0.16 ps at SS and +0.55 ps at FF against +4.02 and +3.49 ps for the AO211x2 (runs/rate_switch_2_0.rst)
rate-grades-rtl,rate switch on the RTL at both grades,,,,,,,passes at 1.176 ns with 588 ps and 1.110 ns with 555 ps; both spoiled muxes fail at both grades
rate-grades-rel12,rate switch on release 1.2's netlist at both grades,,,,,,,old stage: high phases 583 and 585 ps at 1.176 ns and 550 and 552 ps at 1.110 ns (SS and FF); the bench's rate-write latency case fails in every run with delays
flow-4930d73,flow to GDS with the new combining stage and register-file straps,44.9,0.0,10.3,,0,,the flow's timing; synthesis 48928 cells; test_mode slew repaired on the global routes (390 ps before the fix)
rate-4930d73,rate switch on the trial layout at both grades,,,,,,,high phases meet the floors; low phases 587 ps (1.176 ns) and 554 ps (1.110 ns) at SS one step under; FF 588 and 555 ps; the bench's latency case fails in all four runs with delays; switches within 4.45 clk_mc_lo cycles
clocks-4930d73,clock check of the trial layout,,,,,,,func_hi_7200 and func_hi 237.3 to 271.4 ps and 34.0 ps at SS; func_lo 269.4 to 303.5 ps; port registers -13.9 ps at SS and +9.4 ps at FF; passes
views-4930d73,hand-off views of the trial layout,,,,,,,six views (func_hi_7200 func_hi func_lo at SS and FF) agree with the block within 2 ps on every arc (worst +1.08 ps) with no layout split; pin order equal to release 1.2's
signoff-trial-4930d73,whole sign-off of the trial layout,47.1,,,,0,,trial: every check passed up to the audits except IR (4.69% VDD and 5.30% VSS at the register files: the register-file grid cut the core straps and fed them sideways); the audits had not ended when the release run needed the machine
flow-t4,flow with stacks from the register-file straps to M8,37.5,0.0,10.9,,0,,the flow's timing
signoff-t4,sign-off power IR and slack of flow-t4,45.5,0.0,10.2,,,,IR 1.72% on VDD and VSS; power 64.09 mW on the workload at 1111 ps; 93 of 93 slack items pass
ci-a385551,CI from a fresh clone,,,,,,,.ci/run with an empty HOME passes in 23 min 21 s beside a whole sign-off: lock design bench coverage mutants (29 of 30) then the flow through placement and the project's checks
west-density-50,flow with a placement density of 0.50,20.8,0.0,11.0,,0,,14.6% of the cells in the west quarter against 6.5% at 0.62; placed setup -116.2 ps against -149.9 but final +20.8 ps against +37.5 in the flow's timing; not adopted (runs/west_quarter.rst)
signoff-b4f4965,release 2.0 run from a clean checkout,45.5,0.0,10.2,,0,9666,"make signoff: release 1.2 rebuilt (DEF dd31068a as signoff-a4b5537) and release 2.0 (DEF 94e29a5d as flow-t4); SIGNOFF OPEN with 28 passed and the die area goal open; func_hi +83.6 ps; IR 1.72%; power 64.09 mW; sign-off 2 h 27 min; its make release-checks pass but for the listed rate switch miss, so make signoff exits non-zero (runs/signoff_eighth.rst)"
release-checks-t4,project checks on the layout of flow-t4 (DEF equal to the release run's),,,,,,,scan shift of 16 chains passes; clocks pass (269.4 ps and 31.9 ps at SS); floorplan passes; four-state passes; views within 2 ps on every arc (+1.07 ps); pin order equal to release 1.2's; rate switch fails only on the listed phases and bench latency case
ci-c767328,CI from a fresh clone,,,,,,,.ci/run with an empty HOME passes in 21 min 29 s beside the release run's sign-off
rebuild-2.0,release 2.0 rebuilt to GDS (make final at 746c870; flow inputs as b4f4965),37.5,0.0,10.9,,0,,"final DEF 94e29a5d, equal to signoff-b4f4965's; flow timing func_hi_7200 +37.5 ps setup; 6 min 39 s on 8 threads"
power-2.0,sign-off power on rebuild-2.0,,,,,,,"power_mw 64.092 as signoff-b4f4965; 26.604 mW in the eleven macro clock pins, 5.619 mW clock tree, 8.950 mW free registers, 0.833 mW hold buffers (runs/power_2_0.rst)"
window-2.0,sign-off power on rebuild-2.0 over the mixed traffic window,,,,,,,power_mw 63.164 (signoff/offing_rse_window.toml)
duty-2.0,macro access duty on the RTL workload at 1.111 ns,,,,,,,"tag 36.9%, loc0 56.3%, loc1 34.7%, register file write 43.6% and read 43.8% of 11,645 cycles (scripts/access_duty.sh)"
trace-2.0,hold buffers of rebuild-2.0 by class and group,,,,,,,"4,479: 2,835 flop to flop (2,826 port to a gated bank, binding scan_shift FF), 1,109 scan inputs, 535 flop to macro (runs/power_2_0.rst)"
gates-t1,flow to GDS with the macro clock gates (RTL only),38.0,0.0,10.6,,0,,"power_mw 48.567 (clock pins 11.59 mW against 26.60); hold buffers 3,897 (2,176 flop to flop, 1,093 scan, 628 flop to macro); insertion 288.2 ps at SS (runs/power_recovery.rst)"
gates-t2,flow to GDS: scan clock repeaters, port delay cells, macro gate boxes,7.5,0.0,11.5,,0,,"power_mw 48.497; 827 delay cells, hold buffers 2,154 (695 flop to flop); the bare scan_clk net kept repair's RVT cells ahead of the repeaters (200.0 ps to the mux output at FF), and two shift hold buffers reached fast_cmd_ready's setup path"
gates-t3,flow to GDS: scan_clk port net held after the tree,20.0,0.0,11.5,,0,,"repair's RVT cells from the placement stage stayed on the port net (213.2 ps at FF); no power run"
gates-t4,flow to GDS: scan_clk port net held from the floorplan,29.6,0.0,10.0,,0,,"power_mw 48.132; scan clock 104.8 ps to the mux output at FF; 1,795 hold buffers (114 flop to flop, 1,225 scan, 456 flop to macro) and 811 delay cells; DEF 66fab9a0, equal to the release run's"
window-t4,sign-off power on gates-t4 over the mixed traffic window,,,,,,,"power_mw 50.247 against 63.164 for release 2.0 (signoff/offing_rse_window.toml); DEF equal to the release run's"
clocks-t4,project clock check on gates-t4,,,,,,,"func_hi_7200 256.2 to 289.4 ps and 33.1 ps skew at SS, 154.7 to 178.0 ps at FF; SRAM clock pins 262.7 to 277.0 ps at SS; port registers +15.5 ps"
ci-989a800,CI from a fresh clone,,,,,,,.ci/run with an empty HOME passes in 15 min 19 s beside the release run's sign-off; source checks and RTL checks now run beside the flow
signoff-da28090,release 2.1 run from a clean checkout,44.2,0.0,9.5,,0,9500,"make signoff: release 2.0 rebuilt (DEF 94e29a5d as signoff-b4f4965) and release 2.1 (DEF 66fab9a0 as gates-t4); SIGNOFF OPEN with 28 passed and the die area goal open; power 48.13 mW against the goal of 54.0; IR 0.98% and 1.06%; sign-off about 2 h 15 min (runs/signoff_ninth.rst)"
ci-9cd2dd9,CI from a fresh clone,,,,,,,.ci/run with an empty HOME passes in 15 min 57 s on a quiet machine at the release record commit
cross-base,sign-off crossing check on release 2.1's layout with the reset waiver narrowed,,,,,,,"crossings: 7 unlisted, all the raw mc_rst_n into the clock mux's enable chains and u_alive_sync; nothing from fab_rst_n into the register crossing (runs/crossing_and_tracker_mends.rst)"
cones-2.1,project reset cone check on release 2.1's RTL,,,,,,,"2078 flops for mc_rst_n and 21 for fab_rst_n take their next value from the reset's assertion without being cleared by it"
mends-t1,flow to GDS of the mended RTL before the register unit's last change,2.5,,10.1,,,,"flow timer; func_hi_7200 worst path slow_cmd_ready into the slow command buffer; 13721 registers"
mends-t2,flow to GDS of release 2.2's RTL,6.0,0.0,10.0,,,15090,"flow timer; DEF equal to signoff-fb11bea's (sha256 3f2183cb); 54843 cells, 13722 registers after synthesis"
ci-fb11bea,CI from a fresh clone,,,,,,,.ci/run with an empty HOME passes in 9 min 37 s at commit fb11bea with the reset cone checks among the RTL checks
signoff-fb11bea,release 2.2 run from a clean checkout,10.4,0.0,10.0,,0,10324,"make signoff: release 2.0 rebuilt (DEF 94e29a5d) and release 2.2 (DEF 3f2183cb as mends-t2); SIGNOFF OPEN with 28 passed and the die area goal open; power 48.83 mW against the goal of 54.0; IR 0.93% and 1.16%; make signoff 1 h 49 min; release checks pass but the bench's rate-write latency case with delays (runs/crossing_and_tracker_mends.rst)"
window-2.2,sign-off power on the release 2.2 layout over the mixed traffic window,,,,,,,"power_mw 51.139 (signoff/offing_rse_window.toml, activity 2774.9 to 12665.4 ns); DEF equal to signoff-fb11bea's"
ci-b6074c6,CI from a fresh clone,,,,,,,.ci/run with an empty HOME passes in 9 min 21 s at the release record commit
regs-fab-2.2,register unit test with the fab_rst_n sweep on release 2.2's RTL,,,,,,,"2 to 9 of 64 writes a seed taken twice at 900 and 850 MHz, none at 600 MHz (runs/waiting_places_and_crossing_turn.rst)"
core-waits-2.2,core smoke cases D to F on release 2.2's RTL,,,,,,,"10 of 10 unrelated reads answered only after the held swap read, slowest 614 to 632 cycles; in F the fifth to twelfth writes accepted only after it"
places-24,flow to repair with a waiting-write place per entry,-111.6,-67414.2,8.2,,,,"flow timer; 81514 cells and 28169 registers after synthesis, 128657 placed against the ceiling of 100000; clk_mc insertion 431.0 ps at SS"
places-13,flow to GDS with 13 shared places and the merge chosen a cycle ahead,-98.8,-24464.4,9.8,,,,"flow timer; 74246 cells, 21175 registers; 90050 placed; worst path slow_cmd_ready into the slow command register, 12 levels; insertion 326.6 ps"
places-14-gate,flow to GDS with 14 places and the command fields behind a clock gate,-25.0,-45.2,10.0,,,,"flow timer on seven threads; 76217 cells, 21859 registers; 96219 placed; worst path entry states to CNT_TRACKER_FULL; insertion 355.5 ps, 339.9 after the gate upsizing"
places-6-gate,flow to GDS with 6 places and the command fields behind a clock gate (trial),6.0,0.0,10.1,,,,"flow timer on seven threads; 60576 cells, 16443 registers; 74509 placed; insertion 292.3 ps"
places-14-full,flow to GDS of the mended RTL with the tracker-full flag registered,5.7,0.0,10.1,,,,"flow timer; 71912 cells, 21860 registers after synthesis; 92179 placed; insertion 334.1 ps"
ci-5fc38ef,CI from a fresh clone,,,,,,,".ci/run with an empty HOME passes in 16 min 17 s at commit 5fc38ef, while signoff-5fc38ef shared the machine"
signoff-5fc38ef,release 2.3 run from a clean checkout,17.1,0.0,10.0,,0,15289,"make signoff: release 2.0 rebuilt (DEF 94e29a5d) and release 2.3 (DEF e2b3fa80); SIGNOFF FAIL with 28 passed, the power goal missed (54.38 mW against 54.0) and the die area goal open; IR 1.10% and 1.36%; 71905 cells after synthesis, 92172 placed; make signoff 2 h 36 min; release checks fail on the func_lo clk_mc insertion at SS (364.8 ps against 350) and the bench's rate-write latency case with delays (runs/waiting_places_and_crossing_turn.rst)"
trial-nested-gates,flow to GDS of release 2.3 with each place's byte gates behind the place's gate and the command data behind byte-column gates (runs/nested_place_gates_trial.patch),-11.7,-15.9,7.0,,,,"flow timer; clk_mc insertion 401.6 ps at SS, 412.4 after the gate upsizing, against 334.1 in places-14-full; power not measured; not taken"
ci-241c845,CI from a fresh clone,,,,,,,".ci/run with an empty HOME passes in 17 min 15 s at the release record commit, partly beside the flow run trial-nested-gates; sign-off's mutants 1032 s"
ci-73ec7ae,CI from a fresh clone,,,,,,,".ci/run with an empty HOME passes in 17 min 44 s at commit 73ec7ae on an otherwise idle machine; sign-off's mutants 1062 s"
places-busy-gate,flow to GDS with the places' sets behind gates of their place and the command fields behind ten gates,24.1,0.0,8.0,,,,"flow timer; 71679 cells after synthesis; the mask gates drove 93 flops with 140 to 186 ps behind them; clk_mc insertion 356.3 ps at SS in func_hi_7200, 362.3 after the gate upsizing; the upsizing timed in func_lo touched 1369 gates and made the worst 394.5 ps against 388.0 (trial, not kept); its power check was stopped before a figure, for place-byte-gates"
cts-trial-rel22,clock trees on release 2.2's placed database (trial script outside the flow),,,,,,,"func_lo at SS on placement parasitics: 13648 registers, insertion 310.8 to 332.1 ps (mean 318.0), 980 SLVT buffers"
cts-trial-5fc38ef,clock trees on the candidate's placed database (trial script outside the flow),,,,,,,"func_lo at SS on placement parasitics: 21785 registers, insertion 334.1 to 360.2 ps (mean 343.8), 1656 SLVT buffers; latest a place's mask bits"
cts-trial-busy,clock trees on the placed database of places-busy-gate (trial script outside the flow),,,,,,,"func_lo at SS on placement parasitics: insertion 363.8 to 402.7 ps (mean 375.6), 1801 SLVT buffers; with the gates of up to 16 registers left out of the first pass 363.2 to 399.5 ps and 1250 buffers (not kept)"
place-byte-gates,flow to GDS of commit 4c7ef15 (every place and command-field gate beside its registers),42.6,0.0,10.2,,,,"flow timer; 70384 cells, 21860 registers after synthesis; 86549 instances with signal pins routed; project clock check 264.2 to 300.0 ps at SS in func_hi, 295.9 to 331.7 ps in func_lo, skew 35.8 ps, all six sessions pass; 3433 hold buffers"
power-place-byte-gates,sign-off's power check on place-byte-gates (signoff run --only power),,,,,,,"power_mw 52.227 against the goal of 54; clock tree buffers 7.149 mW (2129 cells), bank gates 1.727 mW (1426), registers behind a gate 3.684 mW, on the free tree 8.324 mW; 13 min on six threads"
ci-7b7c2e7,CI from a fresh clone,,,,,,,".ci/run with an empty HOME passes in 22 min 30 s at commit 7b7c2e7, beside the release run's flow and sign-off; sign-off's mutants 1348 s, the same four survivors"
window-2.3,sign-off power on the release 2.3 layout over the mixed traffic window,,,,,,,"power_mw 54.559 (signoff/offing_rse_window.toml, activity 2774.9 to 12916.7 ns, on the flow run place-byte-gates, whose DEF equals the release run's, sha256 19ee9d56...); 15 min on four threads"
signoff-7b7c2e7,release 2.3 run from a clean checkout,52.8,0.0,9.8,,0,14878,"make signoff: release 2.0 rebuilt (DEF 94e29a5d) and release 2.3 (DEF 19ee9d56, equal to place-byte-gates); SIGNOFF OPEN with 28 passed and the die area goal open; power 52.23 mW; IR 0.99% and 1.11%; 70377 cells after synthesis, 86542 placed; make signoff 2 h 52 min; release checks pass on scan shift, clocks (func_lo 331.7 ps at SS), floorplan, four-state, views and pin order, and fail on the rate switch with delays: the bench's rate-write latency case (7 edges) and the mux phases 1 ps under their floors (587.0 and 554.0 ps) (runs/waiting_places_and_crossing_turn.rst)"
ci-0478c6e,CI from a fresh clone,,,,,,,".ci/run with an empty HOME passes in 19 min 15 s at the release record commit 0478c6e on an otherwise idle machine; sign-off's mutants 1152 s"
core-deferred-swap,core smoke test at commit 2a19ab2,,,,,,,"tests/core/run_core_smoke.sh: seeds 1 to 3 pass, case J carries out the deferred swap of member 2 of group 13323 with all 16 slots taken; the bad input tests/cases/tracker_finish_frees_deferred.patch fails (tag 0, 16 swaps counted, not 17); 4 min 48 s"
ci-8aa0f27,CI from a fresh clone,,,,,,,".ci/run with an empty HOME passes in 20 min 44 s at commit 8aa0f27 on an otherwise idle machine; the core smoke test fails its five bad inputs, tracker_finish_frees_deferred.patch among them, and passes seeds 1 to 3; sign-off mutants 1242 s, the same four survivors"
