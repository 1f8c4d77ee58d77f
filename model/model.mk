MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_SRC := $(abspath $(MODEL_DIR))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CPUS ?= 0-3
MODEL_TIME_LIMIT ?= 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_NAMES := rse_messages rse_pipeline

# fault switches, each expected to give a counterexample
MODEL_FAULTS_rse_messages := SWAP_READ_PASSES_OLDER WRITE_MERGES_PAST_READ \
  SECOND_SWAP_IN_GROUP SWAP_ERROR_DROPS_WRITES READ_PASSES_WAITING_WRITE \
  WRITES_MERGE_OUT_OF_ORDER DEFERRED_SWAP_WAITS_FOR_WORD
MODEL_FAULTS_rse_pipeline := ROW_WRITE_FROM_STALE_COPY SWAP_MISSES_SAME_CYCLE SLOW_TIER_HANGS

.PHONY: model model-faults
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).pass) $(MODEL_BUILD)/rse_pipeline_hold.pass

model-faults: $(foreach name,$(MODEL_NAMES),$(foreach fault,$(MODEL_FAULTS_$(name)),$(MODEL_BUILD)/faults/$(name).$(fault).fail))

# rumur's verifier takes no options, so its thread count is fixed when the C is generated
$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m
	mkdir -p $(@D)
	rumur --quiet --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# second pipeline run: tier responses may be held a cycle, with two tracker entries to fit the time limit
$(MODEL_BUILD)/rse_pipeline_hold.m: $(MODEL_SRC)/rse_pipeline.m
	mkdir -p $(@D)
	sed 's/^  ENTRIES: 3;/  ENTRIES: 2;/; s/^  MAX_HOLD: false;/  MAX_HOLD: true;/' $< > $@
	grep -q '^  MAX_HOLD: true;' $@

$(MODEL_BUILD)/rse_pipeline_hold.c: $(MODEL_BUILD)/rse_pipeline_hold.m
	rumur --quiet --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout $(MODEL_TIME_LIMIT) taskset -c $(MODEL_CPUS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; tail -n 4 $(MODEL_BUILD)/$*.log; \
	  if [ $$status -eq 124 ]; then echo "$*: did not finish in $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$*: verifier exit $$status, see $(MODEL_BUILD)/$*.log"; exit 1; fi
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	cp $(MODEL_BUILD)/$*.log $@

# one copy of the model per switch, run on one thread so that the trace is a shortest one
define model_fault
$(MODEL_BUILD)/faults/$(1).$(2).fail: $(MODEL_SRC)/$(1).m
	mkdir -p $$(@D)
	sed 's/^  $(2): false;/  $(2): true;/' $$< > $$(basename $$@).m
	grep -q '^  $(2): true;' $$(basename $$@).m
	rumur --quiet --deadlock-detection stuck --threads 1 --output $$(basename $$@).c $$(basename $$@).m
	$$(CC) $$(MODEL_CFLAGS) -o $$(basename $$@).bin $$(basename $$@).c -lpthread
	rm -f $$@
	timeout $$(MODEL_TIME_LIMIT) taskset -c $$(firstword $$(subst -, ,$$(MODEL_CPUS))) $$(basename $$@).bin > $$(basename $$@).log 2>&1; \
	  status=$$$$?; \
	  if [ $$$$status -ne 1 ]; then echo "$(1) $(2): expected a counterexample, verifier exit $$$$status"; exit 1; fi
	grep -m 1 -E 'Assertion failed|invariant .* failed|deadlock|liveness property' $$(basename $$@).log
	cp $$(basename $$@).log $$@
endef

$(foreach name,$(MODEL_NAMES),$(foreach fault,$(MODEL_FAULTS_$(name)),$(eval $(call model_fault,$(name),$(fault)))))
