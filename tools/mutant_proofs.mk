# the two mutants that survive the bench, put to the equivalence checker: tests/cases/mutant_*.patch
# against the release RTL, each mutant synthesized on its own and compared with the RTL as written
MUTANT_PROOFS ?= $(BUILD)/mutant_proofs
MUTANT_THREADS := 4
MUTANT_BUDGET_S := 1800
TRACKER_FILES := rtl/rse_pkg.sv rtl/rse_icg.sv rtl/rse_tracker.sv
RATE_FILES := rtl/rse_rate.sv

.PHONY: mutant-proofs mutant-proof-design mutant-proof-design-bad mutant-proof-context mutant-proof-tracker mutant-proof-rate

mutant-proofs: mutant-proof-rate mutant-proof-tracker mutant-proof-design-bad mutant-proof-design mutant-proof-context

mutant-proof-rate mutant-proof-tracker mutant-proof-design mutant-proof-design-bad mutant-proof-context: THREADS := $(MUTANT_THREADS)

# each unit alone, where both mutants must show at the unit's own ports
mutant-proof-rate:
	$(call mutant_source,$(MUTANT_PROOFS)/rate,tests/cases/mutant_rate_write_inverted.patch)
	$(call mutant_unit,$(MUTANT_PROOFS)/rate,rse_rate,$(RATE_FILES),)
	$(call mutant_verdict,$(MUTANT_PROOFS)/rate/proof,1)

mutant-proof-tracker:
	$(call mutant_source,$(MUTANT_PROOFS)/tracker,tests/cases/mutant_s3_broadcast_stuck.patch)
	$(call mutant_unit,$(MUTANT_PROOFS)/tracker,rse_tracker,$(TRACKER_FILES),constants: {scan_en: 0})
	$(call mutant_verdict,$(MUTANT_PROOFS)/tracker/proof,1)

# the whole block: the tracker mutant passes only if proved equal, and the rate mutant, which the ports
# show, must not pass the same proof
mutant-proof-design:
	$(call mutant_source,$(MUTANT_PROOFS)/design,tests/cases/mutant_s3_broadcast_stuck.patch)
	$(call mutant_design,$(MUTANT_PROOFS)/design)
	$(call mutant_verdict,$(MUTANT_PROOFS)/design/proof,0)

mutant-proof-design-bad:
	$(call mutant_source,$(MUTANT_PROOFS)/design_bad,tests/cases/mutant_rate_write_inverted.patch)
	$(call mutant_design,$(MUTANT_PROOFS)/design_bad)
	$(call mutant_verdict,$(MUTANT_PROOFS)/design_bad/proof,fail)

# the tracker with the swap slots and the remap cache that mask the mutant, the other units as black boxes
# whose inputs are compared and whose outputs are free
CONTEXT_BOXES := rse_host_if rse_issue rse_resp rse_regs rse_rate rse_linebuf

mutant-proof-context:
	$(call mutant_source,$(MUTANT_PROOFS)/context,tests/cases/mutant_s3_broadcast_stuck.patch)
	gatesyn --top $(TOP) $(addprefix --lib ,$(LIBERTY)) --boxes-by-parameters $(addprefix --blackbox ,$(CONTEXT_BOXES)) \
	  --same-polarity --threads $(MUTANT_THREADS) --stages $(MUTANT_PROOFS)/context/proof/in/stages \
	  -o $(MUTANT_PROOFS)/context/proof/in/netlist.v $(addprefix $(MUTANT_PROOFS)/context/source/,$(RTL)) > $(MUTANT_PROOFS)/context/synth.log 2>&1 || (tail -20 $(MUTANT_PROOFS)/context/synth.log; exit 1)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIBERTY)) --boxes-by-parameters $(addprefix --blackbox ,$(CONTEXT_BOXES)) \
	  --findings $(MUTANT_PROOFS)/context/proof/in/findings.txt -o $(MUTANT_PROOFS)/context/proof/in/reference.v $(RTL) > $(MUTANT_PROOFS)/context/proof/reference.log 2>&1
	$(call equivalence_job,$(MUTANT_PROOFS)/context/proof,hints: ['in/stages'])
	sed -i 's/^budget_wall_s: .*/budget_wall_s: $(MUTANT_BUDGET_S)/' $(MUTANT_PROOFS)/context/proof/job.yaml
	$(call mutant_verdict,$(MUTANT_PROOFS)/context/proof,0)

# a copy of the RTL with the mutant applied; fuzz would mean that the patch no longer fits the line it names
# $(call mutant_source,WORK_DIR,PATCH)
define mutant_source
	rm -rf $(1) && mkdir -p $(1)/source $(1)/proof/in
	cp -r rtl $(1)/source/
	cd $(1)/source && patch -p1 --forward --no-backup-if-mismatch -i $(abspath $(2)) > ../patch.log 2>&1 && ! grep -q fuzz ../patch.log
endef

# the block synthesized by the project's script, held to MUTANT_THREADS threads, against the reference
# of the unchanged RTL, with the job of the project's equivalence proof
# $(call mutant_design,WORK_DIR)
define mutant_design
	gatesyn -e 'rename set_thread_count project_thread_count' \
	  'proc set_thread_count {count} {project_thread_count $(MUTANT_THREADS)}' \
	  'set argv [list $(1)/synth $(MAIN_SDC) $(addprefix $(1)/source/,$(RTL))]' \
	  'source tools/synth.tcl' > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIBERTY)) --findings $(1)/proof/in/findings.txt -o $(1)/proof/in/reference.v $(RTL) > $(1)/proof/reference.log 2>&1
	cp $(1)/synth/$(TOP).v $(1)/proof/in/netlist.v
	cp -r $(1)/synth/stages $(1)/proof/in/stages
	$(call equivalence_job,$(1)/proof,hints: ['in/stages'])
	sed -i 's/^budget_wall_s: .*/budget_wall_s: $(MUTANT_BUDGET_S)/' $(1)/proof/job.yaml
endef

# one unit on its own clock and reset, synthesized by flags
# $(call mutant_unit,WORK_DIR,MODULE,FILES,EXTRA_JOB_LINE)
define mutant_unit
	gatesyn --top $(2) $(addprefix --lib ,$(LIBERTY)) --same-polarity --threads $(MUTANT_THREADS) --stages $(1)/proof/in/stages \
	  -o $(1)/proof/in/netlist.v $(addprefix $(1)/source/,$(3)) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	gatesyn ref --top $(2) $(addprefix --lib ,$(LIBERTY)) --findings $(1)/proof/in/findings.txt -o $(1)/proof/in/reference.v $(3) > $(1)/proof/reference.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBERTY),'$(lib)'))]" \
	  "mode: replace" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 2" \
	  "unset_registers: chosen_after_reset" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "$(4)" \
	  "hints: ['in/stages']" \
	  "threads: $(MUTANT_THREADS)" \
	  "budget_wall_s: $(MUTANT_BUDGET_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'equivalence.log'" \
	  "trace_vcd: 'difference.vcd'" > $(1)/proof/job.yaml
endef

# the checker exits 0 when equal, 1 when not, 2 without an answer; only the expected code passes, so an
# undecided proof fails. 'fail' asks for any code but 0, and says which one ended the run
# $(call mutant_verdict,PROOF_DIR,EXPECTED_EXIT)
define mutant_verdict
	cd $$(readlink -f $(1)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  echo $$status > exit_code; grep -E 'Verdict' run.log | tail -1; \
	  echo "equivalence checker exit $$status, expected $(2)"; \
	  if [ "$(2)" = fail ]; then test $$status -ne 0; else test $$status -eq $(2); fi
endef
