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
eqcheck-depth-24,equivalence,,,,,,,RTL against the synthesized netlist at TRACKER_DEPTH 24: undecided after 8 min 40 s with golden_x free and with dont_care; registers without partner in the issue queues' age matrix and the remap touch row
eqcheck-depth-32,equivalence,,,,,,,the same RTL at TRACKER_DEPTH 32: equivalent in about 1 minute
ci-e2c9825,detailed placement,14.8,0.0,17.0,,,16087,the whole CI run from a clean clone of commit e2c9825 in 9 min 41 s (61048 cells after synthesis); every check passed
