# synthesis, place and route, and equivalence, with the options of the installed tools

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := \
  $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(LIB_DIR)/fakeram_256x128.lib \
  $(LIB_DIR)/fakeregfile_64x64.lib

# simulation of the rate switch under the bench's traffic: see simulate_rate.sh for its arguments
SIMULATE_RATE = tools/simulate_rate.sh

# synthesis: OUT_DIR SDC SOURCES..
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIS_SUMMARY = grep -E 'FLOW-040|Chip area'

# layout stage scripts, run from the project's root; a constraint that names nothing or is left
# with nothing to act on is only a warning there, so the log is searched for one
LAYOUT = laypnr -exit
# the router's own commands, which the layout scripts call by the procs of this file
export LAYOUT_HOOKS := tools/layout_hooks.tcl
CONSTRAINT_MISSES = grep -E 'WARNING STA-[0-9]+.* (not found|does nothing)'

# equivalence of a layout netlist with the RTL, in two proofs: the synthesized netlist against the RTL,
# guided by the inner stages of synthesis, then the layout netlist against the synthesized one; the
# layout's scan outputs, which synthesis ties low, come off the second pair as inner wires of the gates that hold them low, the shift enable is held
# off, and both resets are named, since the datapath registers have none
# $(call equivalence,WORK_DIR,NETLIST)
define equivalence
	rm -rf $(1) && mkdir -p $(1)/synthesis/in $(1)/layout/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIBERTY)) --findings $(1)/synthesis/in/findings.txt -o $(1)/synthesis/in/reference.v $(RTL) > $(1)/synthesis/reference.log 2>&1
	cp $(BUILD)/synth/$(TOP).v $(1)/synthesis/in/netlist.v
	cp -r $(BUILD)/synth/stages $(1)/synthesis/in/stages
	$(call equivalence_job,$(1)/synthesis,hints: ['in/stages'])
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out --findings $(1)/layout/in/findings.txt -o $(1)/layout/in/reference.v $(BUILD)/synth/$(TOP).v > $(1)/layout/reference.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' -e '/^ *assign scan_out\[/d' $(2) > $(1)/layout/in/netlist.v
	! grep -qE '^ *(output.*scan_out|scan_out,)' $(1)/layout/in/netlist.v
	$(call equivalence_job,$(1)/layout,)
	cd $$(readlink -f $(1)/synthesis) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status
	cd $$(readlink -f $(1)/layout) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status
endef

# the checker refuses paths through links and inputs in its working folder, so each job runs in the
# real folder with its inputs one folder below
define equivalence_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBERTY),'$(lib)'))]" \
	  "mode: replace" \
	  "reset: {mc_rst_n: 0, fab_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "unset_registers: chosen_after_reset" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_mc_hi', 'clk_mc_lo', 'clk_fab', 'scan_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "ignored_cells: ['TAPCELL_ASAP7_75t_R']" \
	  "$(2)" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" \
	  "log_file: 'equivalence.log'" > $(1)/job.yaml
endef

comma := ,
space := $(subst ,, )
