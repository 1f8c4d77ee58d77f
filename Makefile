TOP := offing_rse
BUILD := build/flow
THREADS := 8
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
MAIN_MODE := func_hi_7200
MAIN_SDC := constraints/$(MAIN_MODE).sdc
MODES := func_hi_7200 func_hi func_lo scan_shift
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl

include tools/tools.mk
include model/model.mk
include tools/mutant_proofs.mk

.DELETE_ON_ERROR:

export BUILD_DIR := $(BUILD)
export SDC := $(MAIN_SDC)

.PHONY: check-reset-cones check-reset-cones-bad check-rate-switch check-rate-switch-rtl check-rate-switch-bad check-clocks check-clocks-bad check-scan-shift check-scan-shift-bad checks check-four-state check-clk-mux check-regs check-counters check-core check-slvt-share
.PHONY: sram-turned-trial synth floorplan scan global-place place clock-tree route repair final signoff handoff check-views pin-order equivalence equivalence-global early check-floorplan check-floorplan-bad check-flow-bad ci-flow ci route-estimate route-trial picture clean-flow

# synthesis
synth: $(BUILD)/synth/$(TOP).v
$(BUILD)/synth/$(TOP).v: $(RTL) $(CONSTRAINTS) tools/synth.tcl design.json
	mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) $(MAIN_SDC) $(RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(SYNTHESIS_SUMMARY) $(@D)/synth.log

# floorplan, pins, macros, taps and power grid
floorplan: $(BUILD)/floorplan/$(TOP).odb
$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/synth/$(TOP).v $(CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl
	mkdir -p $(@D)
	$(LAYOUT) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)
	grep '^outline' $(@D)/floorplan.log

# scan flops
scan: $(BUILD)/scan/$(TOP).odb
$(BUILD)/scan/$(TOP).odb: $(BUILD)/floorplan/$(TOP).odb $(FLOW_COMMON) flow/scan.tcl
	mkdir -p $(@D)
	$(LAYOUT) flow/scan.tcl > $(@D)/scan.log 2>&1 || (tail -20 $(@D)/scan.log; exit 1)
	grep '^scan:' $(@D)/scan.log

# global placement, scan stitching and the flow's checks
global-place: $(BUILD)/global_place/$(TOP).odb
$(BUILD)/global_place/$(TOP).odb: $(BUILD)/scan/$(TOP).odb $(CONSTRAINTS) $(FLOW_COMMON) flow/global_place.tcl flow/stitch.tcl flow/checks.tcl
	mkdir -p $(@D)
	$(LAYOUT) flow/global_place.tcl > $(@D)/global_place.log 2>&1 || (tail -20 $(@D)/global_place.log; exit 1)
	! $(CONSTRAINT_MISSES) $(@D)/global_place.log
	grep -E '^(stitch|flow checks)' $(@D)/global_place.log

# repair, legalization and placed timing
place: $(BUILD)/place/$(TOP).def
$(BUILD)/place/$(TOP).def: $(BUILD)/global_place/$(TOP).odb $(CONSTRAINTS) $(FLOW_COMMON) flow/detail_place.tcl
	mkdir -p $(@D)
	$(LAYOUT) flow/detail_place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)
	grep -E '^(worst slack|tns|Design area|crossings)' $(@D)/place.log

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/$(TOP).def ;

# clock trees and timing repair at both corners
clock-tree: $(BUILD)/clock_tree/$(TOP).odb
$(BUILD)/clock_tree/$(TOP).odb: $(BUILD)/place/$(TOP).def $(CONSTRAINTS) $(FLOW_COMMON) flow/clock_tree.tcl
	mkdir -p $(@D)
	$(LAYOUT) flow/clock_tree.tcl > $(@D)/clock_tree.log 2>&1 || (tail -20 $(@D)/clock_tree.log; exit 1)
	grep -E '^(worst slack|tns|Design area)' $(@D)/clock_tree.log

# global route, repair on the global routes, fill and detailed route
route: $(BUILD)/route/$(TOP).odb
$(BUILD)/route/$(TOP).odb: $(BUILD)/clock_tree/$(TOP).odb $(CONSTRAINTS) $(FLOW_COMMON) flow/route.tcl
	mkdir -p $(@D)
	$(LAYOUT) flow/route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; exit 1)
	grep -E '^(worst slack|tns)' $(@D)/route.log

# the last timing repair on extracted parasitics: a round in scan_shift for its hold and for the test nets,
# which are constant in the functional modes, with the nets that the main mode needs held, then the round in
# the main mode, and the clock gates behind the latest clk_mc registers upsized; every mode is timed at the end
repair: $(BUILD)/repair/$(TOP).odb
$(BUILD)/repair/$(TOP).odb: $(BUILD)/route/$(TOP).odb $(CONSTRAINTS) $(FLOW_COMMON) flow/repair.tcl flow/port_buffers.tcl flow/clock_insertion.tcl flow/report_modes.tcl tools/layout_hooks.tcl
	mkdir -p $(@D)
	REPORT_MODE=$(MAIN_MODE) REPORT_DB=$< REPORT_TIGHT_NETS=$(@D)/tight_nets.txt $(LAYOUT) flow/report_modes.tcl > $(@D)/route.$(MAIN_MODE).timing.log 2>&1 || (tail -20 $(@D)/route.$(MAIN_MODE).timing.log; exit 1)
	grep -E '^(mode|tight)' $(@D)/route.$(MAIN_MODE).timing.log
	REPAIR_MODE=scan_shift REPAIR_HELD_NETS=$(@D)/tight_nets.txt REPAIR_FROM=$< REPAIR_TO=$(@D)/scan_shift.odb $(LAYOUT) flow/repair.tcl > $(@D)/scan_shift.log 2>&1 || (tail -20 $(@D)/scan_shift.log; exit 1)
	grep -E '^(worst slack|tns)' $(@D)/scan_shift.log
	REPAIR_MODE=$(MAIN_MODE) REPAIR_FROM=$(@D)/scan_shift.odb REPAIR_TO=$(@D)/$(MAIN_MODE).odb $(LAYOUT) flow/repair.tcl > $(@D)/$(MAIN_MODE).log 2>&1 || (tail -20 $(@D)/$(MAIN_MODE).log; exit 1)
	grep -E '^(worst slack|tns)' $(@D)/$(MAIN_MODE).log
	REPAIR_FROM=$(@D)/$(MAIN_MODE).odb REPAIR_TO=$@ $(LAYOUT) flow/clock_insertion.tcl > $(@D)/clock_insertion.log 2>&1 || (tail -20 $(@D)/clock_insertion.log; exit 1)
	grep -E '^clock insertion' $(@D)/clock_insertion.log
	for mode in $(MODES); do \
	  REPORT_MODE=$$mode REPORT_DB=$@ $(LAYOUT) flow/report_modes.tcl > $(@D)/$$mode.timing.log 2>&1 || { tail -20 $(@D)/$$mode.timing.log; exit 1; }; \
	  grep -E '^mode' $(@D)/$$mode.timing.log; \
	done
	REPORT_NO_CASE=1 REPORT_MODE=$(MAIN_MODE) REPORT_DB=$@ $(LAYOUT) flow/report_modes.tcl > $(@D)/no_case.timing.log 2>&1 || { tail -20 $(@D)/no_case.timing.log; exit 1; }
	grep -E '^mode' $(@D)/no_case.timing.log

# the files that sign-off reads
final: $(BUILD)/final/$(TOP).gds
$(BUILD)/final/$(TOP).gds: $(BUILD)/repair/$(TOP).odb flow/gds.py
	mkdir -p $(@D)
	cp $(BUILD)/repair/$(TOP).def $(BUILD)/repair/$(TOP).odb $(BUILD)/repair/$(TOP).v $(@D)/
	$(PYTHON_EXE) flow/gds.py $(@D)/$(TOP).def $@

# hand-off views of the layout in VIEWS_BUILD: layout, abstract, timing views by functional mode and corner, parasitics, netlist, constraints
# and pin order
VIEWS_BUILD ?= $(BUILD)
HANDOFF := $(VIEWS_BUILD)/handoff
VIEW_MODES := func_hi_7200 func_hi func_lo
HANDOFF_VIEWS := $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,--view $(HANDOFF)/$(TOP)_$(mode)_$(corner).lib $(HANDOFF)/$(TOP)_$(mode)_$(corner).paths $(HANDOFF)/$(TOP)_$(mode).sdc))
COMPARE_VIEWS = scripts/compare_views.py --def $(VIEWS_BUILD)/final/$(TOP).def $(HANDOFF_VIEWS)
PIN_ORDER = scripts/pin_order.py $(VIEWS_BUILD)/final/$(TOP).def $(HANDOFF)/pin_order
handoff: $(VIEWS_BUILD)/final/$(TOP).gds flow/handoff.tcl scripts/pin_order.py scripts/def_pins.py
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for mode in $(VIEW_MODES); do for corner in slow fast; do \
	  BUILD_DIR=$(VIEWS_BUILD) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) $(LAYOUT) flow/handoff.tcl > $(HANDOFF)/$$mode.$$corner.log 2>&1 || { tail -20 $(HANDOFF)/$$mode.$$corner.log; exit 1; }; \
	done; done
	cp $(VIEWS_BUILD)/final/$(TOP).gds $(VIEWS_BUILD)/final/$(TOP).v $(HANDOFF)/
	mkdir -p $(HANDOFF)/constraints && cp constraints/*.sdc $(HANDOFF)/constraints/
	$(PIN_ORDER)
	ls -l $(HANDOFF)

# the views of make handoff against the block's own timing and DEF, a check that must also fail on the
# abstracts spoiled by tests/cases/compare_views_*.sed
check-views: scripts/compare_views.py scripts/def_pins.py
	sed -f tests/cases/compare_views_pin_moved.sed $(HANDOFF)/$(TOP).lef > $(HANDOFF)/pin_moved.lef
	! $(COMPARE_VIEWS) --lef $(HANDOFF)/pin_moved.lef > $(HANDOFF)/compare_pin_moved.log 2>&1
	grep '^COMPARE FAIL: pin host_req_valid' $(HANDOFF)/compare_pin_moved.log
	sed -f tests/cases/compare_views_supply_off_m8.sed $(HANDOFF)/$(TOP).lef > $(HANDOFF)/supply_off_m8.lef
	! $(COMPARE_VIEWS) --lef $(HANDOFF)/supply_off_m8.lef > $(HANDOFF)/compare_supply_off_m8.log 2>&1
	grep '^COMPARE FAIL: supply pin VDD has no shape on M8' $(HANDOFF)/compare_supply_off_m8.log
	rm $(HANDOFF)/pin_moved.lef $(HANDOFF)/supply_off_m8.lef
	$(COMPARE_VIEWS) --lef $(HANDOFF)/$(TOP).lef --table $(HANDOFF)/compare_views.txt > $(HANDOFF)/compare_views.log 2>&1; status=$$?; cat $(HANDOFF)/compare_views.log; exit $$status

# pin order of every edge from the final DEF, which must fail on the DEFs in tests/cases/pin_order_*.def
pin-order: $(VIEWS_BUILD)/final/$(TOP).def scripts/pin_order.py scripts/def_pins.py
	mkdir -p $(HANDOFF)
	! scripts/pin_order.py tests/cases/pin_order_no_pins.def $(HANDOFF)/pin_order_bad > $(HANDOFF)/pin_order_no_pins.log 2>&1
	grep '^PIN ORDER FAIL: .* no PINS section' $(HANDOFF)/pin_order_no_pins.log
	! scripts/pin_order.py tests/cases/pin_order_unplaced.def $(HANDOFF)/pin_order_bad > $(HANDOFF)/pin_order_unplaced.log 2>&1
	grep '^PIN ORDER FAIL: pin mc_rst_n is not placed' $(HANDOFF)/pin_order_unplaced.log
	$(PIN_ORDER)

# release 2.0, rebuilt from its own commit in a work tree of its own, for the footprint comparison of sign-off's
# [frozen] table
RELEASE_2_0 := b4f4965
RELEASE_2_0_DEF := build/release_2.0/build/flow/final/$(TOP).def
.PHONY: release-2.0
release-2.0: $(RELEASE_2_0_DEF)
$(RELEASE_2_0_DEF):
	rm -rf build/release_2.0
	git worktree prune
	git worktree add --detach build/release_2.0 $(RELEASE_2_0)
	$(MAKE) -C build/release_2.0 final > build/release_2.0.log 2>&1 || (tail -20 build/release_2.0.log; exit 1)

# release 1.2, rebuilt from its own commit in a work tree of its own, for the work list of release 2.0 at 900 MHz;
# its make builds release 1.1's layout and the functional ECO on it
RELEASE_1_2 := a4b5537
RELEASE_1_2_DEF := build/release_1.2/build/eco/final/$(TOP).def
.PHONY: release-1.2 release-checks
release-1.2: $(RELEASE_1_2_DEF)
$(RELEASE_1_2_DEF):
	rm -rf build/release_1.2
	git worktree prune
	git worktree add --detach build/release_1.2 $(RELEASE_1_2)
	$(MAKE) -C build/release_1.2 eco-final > build/release_1.2.log 2>&1 || (tail -20 build/release_1.2.log; exit 1)

# the work list of release 2.0: release 1.2's routed layout timed at 900 MHz by sign-off (which fails on the
# short paths it is run to find), every endpoint under 40 ps grouped by unit and kind, and the flow's own
# timing of the same endpoints with their logic levels
WORKLIST := build/worklist
.PHONY: worklist
worklist: $(RELEASE_1_2_DEF)
	mkdir -p $(WORKLIST)
	signoff run signoff/$(TOP)_1_2_at_7200.toml --only slack --out $(WORKLIST)/signoff -j 4 > $(WORKLIST)/signoff.log 2>&1 || true
	grep -E '^(SIGNOFF|figures)' $(WORKLIST)/signoff.log
	scripts/short_endpoints.py --signoff $(WORKLIST)/signoff/timing/func_hi_7200/SS/sta.tsv --margin 40 > $(WORKLIST)/signoff_setup.txt
	scripts/short_endpoints.py --signoff $(WORKLIST)/signoff/timing/func_hi_7200/FF/sta.tsv --check min --margin 0 > $(WORKLIST)/signoff_hold.txt
	REPORT_MODE=func_hi_7200 REPORT_DB=$(RELEASE_1_2_DEF:.def=.odb) SHORT_MARGIN=40 FLOW_THREADS=4 $(LAYOUT) flow/short_endpoints.tcl > $(WORKLIST)/flow.log 2>&1 || (tail -20 $(WORKLIST)/flow.log; exit 1)
	scripts/short_endpoints.py $(WORKLIST)/flow.log --margin 40 > $(WORKLIST)/flow_setup.txt
	cat $(WORKLIST)/signoff_setup.txt $(WORKLIST)/signoff_hold.txt $(WORKLIST)/flow_setup.txt

# the release: release 2.0 rebuilt, one whole sign-off in the four modes, then the project's own checks on the
# final layout; every step runs, and any failure fails the target
signoff: $(BUILD)/final/$(TOP).gds $(RELEASE_2_0_DEF)
	sha256sum $(RELEASE_2_0_DEF) $(BUILD)/final/$(TOP).def
	status=0; \
	signoff run signoff/$(TOP).toml --record --out $(BUILD)/signoff -j $(THREADS) || status=1; \
	$(MAKE) release-checks || status=1; \
	exit $$status

# the project's own checks on the final layout: scan shift through every chain, the clock figures, the rate
# switch at both grades, and the hand-off views with their comparison and pin order
release-checks: $(BUILD)/final/$(TOP).gds
	status=0; \
	$(MAKE) check-scan-shift SCAN_NETLIST=$(BUILD)/final/$(TOP).v SCAN_SHIFT=$(BUILD)/final_scan_shift || status=1; \
	$(MAKE) check-clocks CLOCK_DB=$(BUILD)/final/$(TOP).odb CLOCKS_DIR=$(BUILD)/final_clocks || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-rate-switch || status=1; \
	$(MAKE) check-four-state || status=1; \
	$(MAKE) handoff check-views pin-order || status=1; \
	exit $$status

# equivalence with the RTL of the placed netlist, or of the globally placed one
equivalence: $(BUILD)/place/$(TOP).def
	$(call equivalence,$(BUILD)/equivalence/place,$(BUILD)/place/$(TOP).v)

equivalence-global: $(BUILD)/global_place/$(TOP).odb
	$(call equivalence,$(BUILD)/equivalence/global_place,$(BUILD)/global_place/$(TOP).v)

# sign-off's early checks of constraints and taps
EARLY_DEF ?= $(BUILD)/place/$(TOP).def
early: $(EARLY_DEF)
	signoff run signoff/$(TOP).toml --early $(EARLY_DEF) --out $(BUILD)/signoff_early -j $(THREADS)

# floorplan and scan targets of the placed design
CHECK_DB ?= $(BUILD)/place/$(TOP).odb
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(LAYOUT) scripts/check_floorplan.tcl > $(CHECK_DB:.odb=.check.log) 2>&1; status=$$?; grep -E '^(CHECK|FLOORPLAN)' $(CHECK_DB:.odb=.check.log); exit $$status

# the same check on a layout spoiled by tests/cases/check_floorplan_bad.tcl, which must fail
check-floorplan-bad: $(CHECK_DB)
	! CHECK_DB=$(CHECK_DB) CHECK_EDIT=tests/cases/check_floorplan_bad.tcl $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1
	grep '^CHECK FAIL' $(BUILD)/check_floorplan_bad.log

# the flow's own checks on a layout and constraints spoiled by tests/cases/flow_checks_bad.*, which must fail
check-flow-bad: $(BUILD)/global_place/$(TOP).odb
	! CHECK_DB=$< SDC=tests/cases/flow_checks_bad.sdc CHECK_EDIT=tests/cases/flow_checks_bad.tcl $(LAYOUT) flow/check_layout.tcl > $(BUILD)/flow_checks_bad.log 2>&1
	$(CONSTRAINT_MISSES) $(BUILD)/flow_checks_bad.log
	grep '^FLOW CHECK FAILED' $(BUILD)/flow_checks_bad.log

# the continuous integration flow: the stages through placement with the flow's own checks, equivalence
# of the placed netlist, sign-off's early checks, and the floorplan check on the layout and on its bad case
ci-flow: place
	$(MAKE) equivalence early check-floorplan check-floorplan-bad check-flow-bad check-scan-shift check-scan-shift-bad

# scan shift through every chain of the placed netlist, or of the netlist named by SCAN_NETLIST
SCAN_NETLIST ?= $(BUILD)/place/$(TOP).v
SCAN_SHIFT ?= $(BUILD)/scan_shift
$(BUILD)/place/$(TOP).v: $(BUILD)/place/$(TOP).def ;
check-scan-shift: $(SCAN_NETLIST)
	scripts/check_scan_shift.sh $(SCAN_NETLIST) $(SCAN_SHIFT)/design

# the same check on copies spoiled by tests/cases/scan_shift_*.sed, each of which must fail
check-scan-shift-bad: $(SCAN_NETLIST)
	mkdir -p $(SCAN_SHIFT)
	! scripts/check_scan_shift.sh --edit tests/cases/scan_shift_si_tied_low.sed $(SCAN_NETLIST) $(SCAN_SHIFT)/si_tied_low > $(SCAN_SHIFT)/si_tied_low.log 2>&1
	grep -E '^chain .* FAIL .*engine_idle.* tied to 1.b0$$' $(SCAN_SHIFT)/si_tied_low.log
	! scripts/check_scan_shift.sh --edit tests/cases/scan_shift_se_tied_low.sed $(SCAN_NETLIST) $(SCAN_SHIFT)/se_tied_low > $(SCAN_SHIFT)/se_tied_low.log 2>&1
	grep -E '^chain 15 .* FAIL .*(bits wrong|unknown)' $(SCAN_SHIFT)/se_tied_low.log
	! scripts/check_scan_shift.sh --edit tests/cases/scan_shift_test_mode_inverted.sed $(SCAN_NETLIST) $(SCAN_SHIFT)/test_mode_inverted > $(SCAN_SHIFT)/test_mode_inverted.log 2>&1
	grep -E '^chain +0 .* FAIL +scan_out_gate_0 .* not gated by test_mode$$' $(SCAN_SHIFT)/test_mode_inverted.log

# clock figures of a layout with a clock tree, in both functional modes at SS and FF
CLOCK_DB ?= $(BUILD)/clock_tree/$(TOP).odb
CLOCKS_DIR ?= $(BUILD)/clocks
check-clocks: $(CLOCK_DB)
	LAYOUT="$(LAYOUT)" CHECK_DB=$(CLOCK_DB) scripts/check_clocks.sh $(CLOCKS_DIR)

# the same check on the tree spoiled by tests/cases/check_clocks_bad.tcl, which must fail on the late port register, the RVT buffer
# and the late SRAM clock pin
check-clocks-bad: $(CLOCK_DB)
	mkdir -p $(BUILD)
	! LAYOUT="$(LAYOUT)" CHECK_DB=$(CLOCK_DB) CHECK_EDIT=tests/cases/check_clocks_bad.tcl scripts/check_clocks.sh $(BUILD)/clocks_bad > $(BUILD)/clocks_bad.log 2>&1
	grep -qE 'CHECK FAIL: .*port register .* beyond (55.6|59.0) ps' $(BUILD)/clocks_bad.log
	grep -q 'CHECK FAIL: .*(BUFx2_ASAP7_75t_R) is not SLVT' $(BUILD)/clocks_bad.log
	grep -qE 'CHECK FAIL: .*SRAM clock pin insertion [0-9.]+ ps is over 350 ps' $(BUILD)/clocks_bad.log
	grep -E '^(func|mode|CHECK FAIL: [0-9])' $(BUILD)/clocks_bad.log

# the project's own checks of what sign-off does not measure
CHECKS ?= build/checks
FOUR_STATE_DESIGN ?= design.json
check-four-state:
	FOUR_STATE_DESIGN=$(FOUR_STATE_DESIGN) scripts/check_four_state.sh $(CHECKS)/four_state

check-clk-mux:
	scripts/check_clk_mux.sh $(CHECKS)/clk_mux

check-regs:
	tests/regs/run_regs_test.sh $(CHECKS)/regs

# clears in an event's cycle and reads at a carry of every counter, which must fail on tests/cases/counters_*.patch
check-counters:
	tests/regs/run_counters_test.sh $(CHECKS)/counters

check-core:
	tests/core/run_core_smoke.sh $(CHECKS)/core

check-slvt-share: $(BUILD)/synth/$(TOP).v
	scripts/check_slvt_share.py $(CHECKS)/slvt_share --netlist $(BUILD)/synth/$(TOP).v

# the bench's rate run with a monitor on clk_mc and on the end of each drain, on the RTL and on the routed
# netlist without delays and with the delays of SS and FF, at each speed grade; every run goes ahead, and any
# failure fails the target
RATE_SWITCH ?= $(CHECKS)/rate_switch
RATE_DB ?= $(BUILD)/final/$(TOP).odb
RATE_NETLIST ?= $(BUILD)/final/$(TOP).v
# each grade is the simulated clk_mc_hi period in ns and the least clk_mc phase in ps; 1.110 ns stands in for
# 1.111 ns, whose half is below the simulator's 1 ps step
RATE_GRADES ?= 1.176:588 1.110:555
RATE_CHECK = SIMULATE_RATE=$(SIMULATE_RATE) scripts/check_rate_switch.sh --period $${grade%%:*} --floor $${grade\#\#*:}
check-rate-switch: $(RATE_NETLIST) $(RATE_SWITCH)/$(TOP)_slow.sdf $(RATE_SWITCH)/$(TOP)_fast.sdf
	status=0; \
	for grade in $(RATE_GRADES); do \
	  out=$(RATE_SWITCH)/$${grade%%:*}; \
	  $(RATE_CHECK) $$out/rtl || status=1; \
	  $(RATE_CHECK) --netlist $(RATE_NETLIST) $$out/netlist || status=1; \
	  $(RATE_CHECK) --netlist $(RATE_NETLIST) --sdf $(RATE_SWITCH)/$(TOP)_slow.sdf max $$out/slow || status=1; \
	  $(RATE_CHECK) --netlist $(RATE_NETLIST) --sdf $(RATE_SWITCH)/$(TOP)_fast.sdf min $$out/fast || status=1; \
	done; \
	exit $$status

# delays of the routed layout, one corner a session
$(RATE_SWITCH)/$(TOP)_%.sdf: $(RATE_DB) $(CONSTRAINTS) $(FLOW_COMMON) flow/sdf.tcl tools/layout_hooks.tcl
	mkdir -p $(@D)
	SDF_CORNER=$* SDF_DB=$(RATE_DB) SDF_OUT=$@ $(LAYOUT) flow/sdf.tcl > $(@:.sdf=.log) 2>&1 || (tail -20 $(@:.sdf=.log); exit 1)
	grep '^sdf' $(@:.sdf=.log)

# the RTL runs alone, which need no layout
check-rate-switch-rtl:
	status=0; \
	for grade in $(RATE_GRADES); do \
	  $(RATE_CHECK) $(RATE_SWITCH)/$${grade%%:*}/rtl || status=1; \
	done; \
	exit $$status

# the same check on two spoiled muxes at each grade, which must fail: tests/cases/rate_switch_mux_no_wait.patch
# opens each gate as soon as the select moves, and tests/cases/clk_mux_no_wait.patch drops only the wait on the
# other side
check-rate-switch-bad:
	for grade in $(RATE_GRADES); do \
	  out=$(RATE_SWITCH)/$${grade%%:*}; \
	  mkdir -p $$out || exit 1; \
	  ! $(RATE_CHECK) --mux-patch tests/cases/rate_switch_mux_no_wait.patch $$out/no_wait > $$out/no_wait.log 2>&1 || exit 1; \
	  grep -qE 'ERROR .*: clk_mc (high|low) for [0-9.]+ ps' $$out/no_wait.log || exit 1; \
	  grep -E '^(CHECK FAIL|  (short phase|clk_mc_min))' $$out/no_wait.log; \
	  ! $(RATE_CHECK) --mux-patch tests/cases/clk_mux_no_wait.patch $$out/no_other_wait > $$out/no_other_wait.log 2>&1 || exit 1; \
	  grep -q 'ERROR .*: both source gates are open' $$out/no_other_wait.log || exit 1; \
	  grep -E '^CHECK FAIL' $$out/no_other_wait.log; \
	done

# no flop takes its next value from a reset's assertion unless that reset clears it; the bad input puts
# fab_rst_n back into the start of a register crossing, and must be caught on the crossing's address and data
check-reset-cones:
	scripts/check_reset_cones.sh $(CHECKS)/reset_cones

check-reset-cones-bad:
	rm -rf $(CHECKS)/reset_cones_bad && mkdir -p $(CHECKS)/reset_cones_bad/rtl
	cp rtl/*.sv $(CHECKS)/reset_cones_bad/rtl/
	patch --quiet $(CHECKS)/reset_cones_bad/rtl/rse_regs.sv tests/cases/regs_crossing_starts_on_reset.patch
	python3 -c 'import json, sys; d = json.load(open("design.json")); d["files"] = ["rtl/" + f.split("/")[-1] for f in d["files"]]; json.dump(d, open(sys.argv[1], "w"))' $(CHECKS)/reset_cones_bad/design.json
	if scripts/check_reset_cones.sh $(CHECKS)/reset_cones_bad/out $(CHECKS)/reset_cones_bad/design.json > $(CHECKS)/reset_cones_bad.log 2>&1; then \
	  echo "CHECK FAIL: the reset cone check passed fab_rst_n in the start of a register crossing"; exit 1; \
	fi
	grep -q 'fab_rst_n reaches u_regs.cross_address\[0\], which it does not clear' $(CHECKS)/reset_cones_bad.log
	grep -E '^(fab_rst_n|mc_rst_n):|^CHECK FAIL' $(CHECKS)/reset_cones_bad.log

RTL_CHECKS := check-four-state check-clk-mux check-rate-switch-rtl check-rate-switch-bad check-regs check-counters check-core check-reset-cones check-reset-cones-bad
checks: $(RTL_CHECKS) check-slvt-share

# continuous integration: sign-off's source checks, the flow through placement with its checks, and the
# project's checks; the source checks and the RTL checks run beside the flow, on four threads and one, and the
# SLVT share follows the flow's synthesis; every part runs, and any failure fails the target
CI_CHECKS := lock,design,bench,coverage,mutants
ci:
	mkdir -p $(BUILD)
	status=0; \
	signoff run signoff/$(TOP).toml --only $(CI_CHECKS) --out $(BUILD)/signoff_ci -j 4 > $(BUILD)/signoff_ci.log 2>&1 & source_checks=$$!; \
	$(MAKE) $(RTL_CHECKS) > $(BUILD)/rtl_checks.log 2>&1 & rtl_checks=$$!; \
	$(MAKE) ci-flow || status=1; \
	$(MAKE) check-slvt-share || status=1; \
	wait $$source_checks || status=1; \
	cat $(BUILD)/signoff_ci.log; \
	wait $$rtl_checks || status=1; \
	cat $(BUILD)/rtl_checks.log; \
	exit $$status

# global route of the placement for congestion, and a detailed route of the macro nets alone for pin access
route-estimate: $(BUILD)/place/$(TOP).def
	mkdir -p $(BUILD)/route_estimate
	$(LAYOUT) flow/route_estimate.tcl > $(BUILD)/route_estimate/route_estimate.log 2>&1 || (tail -20 $(BUILD)/route_estimate/route_estimate.log; exit 1)

route-trial: $(BUILD)/place/$(TOP).def
	mkdir -p $(BUILD)/route_trial
	$(LAYOUT) flow/route_trial.tcl > $(BUILD)/route_trial/route_trial.log 2>&1 || (tail -20 $(BUILD)/route_trial/route_trial.log; exit 1)
	grep '^route trial' $(BUILD)/route_trial/route_trial.log
	test ! -s $(BUILD)/route_trial/drc.rpt

# turned remap SRAMs in the 52% outline, their nets routed alone
sram-turned-trial: $(BUILD)/synth/$(TOP).v $(FLOW_COMMON) flow/sram_turned_trial.tcl flow/pins.tcl
	mkdir -p $(BUILD)/sram_turned
	TRIAL_DIR=$(BUILD)/sram_turned $(LAYOUT) flow/sram_turned_trial.tcl > $(BUILD)/sram_turned/trial.log 2>&1 || (tail -20 $(BUILD)/sram_turned/trial.log; exit 1)
	grep -E '^trial' $(BUILD)/sram_turned/trial.log

# pictures of the final layout: cells, the power grid and the signal routing
picture: $(BUILD)/final/$(TOP).gds
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final/$(TOP).def IMAGE_STEM=$(BUILD)/final/$(TOP) RESOLUTION=0.35 openroad -exit -no_init flow/picture.tcl > $(BUILD)/final/picture.log 2>&1

clean-flow:
	rm -rf $(BUILD)
