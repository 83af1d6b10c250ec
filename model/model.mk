# Murphi models: classification rules, classify pipeline and host command entry

BUILD ?= build
MODEL_DIR := $(BUILD)/model
RUMUR ?= rumur
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR_FLAGS := --value-type int32_t --counterexample-trace full
MODEL_CFLAGS := -std=c11 -O2 -mcx16

MODELS := classify pipeline command_entry
COUNTEREXAMPLES := pipeline_depth3 pipeline_counter_read3 classify_stale_acknowledge command_entry_separate command_entry_arrivals_ahead

.PHONY: model $(addprefix model-,$(MODELS)) $(addprefix model-,$(COUNTEREXAMPLES)) model-entry-bound

model: model-setup $(addprefix model-,$(MODELS)) $(addprefix model-,$(COUNTEREXAMPLES)) model-entry-bound

# rumur comes from the distribution's packages
.PHONY: model-setup
model-setup:
	@command -v $(RUMUR) >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }

# One verifier at a time, because each already runs MODEL_THREADS threads.
.NOTPARALLEL: model

$(MODEL_DIR):
	mkdir -p $@

# failing configurations, made from the models by changing one constant
$(MODEL_DIR)/pipeline_depth3.m: model/pipeline.m | $(MODEL_DIR)
	sed 's/^  FORWARD_DEPTH : 4;/  FORWARD_DEPTH : 3;/' $< > $@
	grep -q '^  FORWARD_DEPTH : 3;' $@

$(MODEL_DIR)/pipeline_counter_read3.m: model/pipeline.m | $(MODEL_DIR)
	sed 's/^  COUNTER_READ_EDGE : 4;/  COUNTER_READ_EDGE : 3;/' $< > $@
	grep -q '^  COUNTER_READ_EDGE : 3;' $@

$(MODEL_DIR)/classify_stale_acknowledge.m: model/classify.m | $(MODEL_DIR)
	sed 's/^  WITHHOLD_STALE_ACKNOWLEDGE : true;/  WITHHOLD_STALE_ACKNOWLEDGE : false;/' $< > $@
	grep -q '^  WITHHOLD_STALE_ACKNOWLEDGE : false;' $@

$(MODEL_DIR)/command_entry_separate.m: model/command_entry.m | $(MODEL_DIR)
	sed 's/^  JOINT_ENTRY : true;/  JOINT_ENTRY : false;/' $< > $@
	grep -q '^  JOINT_ENTRY : false;' $@

$(MODEL_DIR)/command_entry_arrivals_ahead.m: model/command_entry.m | $(MODEL_DIR)
	sed 's/^  HOLD_ENTRY_ARRIVALS : true;/  HOLD_ENTRY_ARRIVALS : false;/' $< > $@
	grep -q '^  HOLD_ENTRY_ARRIVALS : false;' $@

# verifiers
$(MODEL_DIR)/%.c: model/%.m | $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Each model must finish with no error.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log

# Each failing configuration must stop on its own check, to show the check still bites.
model-pipeline_depth3: EXPECTED := classify stage used a read that met a write
model-pipeline_counter_read3: EXPECTED := counter stage used a read that met a write
model-classify_stale_acknowledge: EXPECTED := acknowledge for a command that did not run
model-command_entry_separate: EXPECTED := bytes of a frame counted after a clear were added before it
model-command_entry_arrivals_ahead: EXPECTED := frame that reached its FIFOs in the entry cycle of a clear or later was taken before it

$(addprefix model-,$(COUNTEREXAMPLES)): model-%: $(MODEL_DIR)/%.verifier
	! timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1
	grep -q '$(EXPECTED)' $(MODEL_DIR)/$*.log
	@echo "$*: counterexample in $(MODEL_DIR)/$*.log"

# Longest command wait at line rate (interface, Throughput, FIFOs and arbitration), with frames
# of one beat and up: entries held for at most 40 cycles in a row, so a command enters within
# 41. The same search with one cycle of phase and no clock offset finds 34, so it must fail when
# held to 40.
ENTRY_BOUND = python3 model/entry_bound.py --min-beats 1
model-entry-bound: | $(MODEL_DIR)
	timeout 900 $(ENTRY_BOUND) --phase-cycles 2 --ppm 100 --expect 40 > $(MODEL_DIR)/entry_bound.log 2>&1 \
		|| { cat $(MODEL_DIR)/entry_bound.log; exit 1; }
	cat $(MODEL_DIR)/entry_bound.log
	! timeout 900 $(ENTRY_BOUND) --phase-cycles 1 --ppm 0 --expect 40 > $(MODEL_DIR)/entry_bound_bad.log 2>&1
	grep -q 'at most 34 cycles' $(MODEL_DIR)/entry_bound_bad.log
	@echo "entry bound: the search fails when held to a wrong figure, as expected"
