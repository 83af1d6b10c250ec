# Testbench runs in Poppy, four-state, the same runs as the Verilator bench
POPPY_BUILD = $(BUILD)/bench/poppy
POPPY_SEED ?= 1

.PHONY: bench-four-state bench-four-state-one

bench-four-state:
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-four-state-one RUN=$$run || failed=1; \
	done; \
	exit $$failed

bench-four-state-one:
	@mkdir -p $(POPPY_BUILD)
	@printf '%s\n' +define+FUNCTIONAL $(BENCH_DEFINES) --timescale 1ns/1ps $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(POPPY_BUILD)/files.f
	@plusargs=$$($(call bench_plusargs,$(RUN))) || { echo "$(RUN): no run of that name in design.json"; exit 1; }; \
	start=$$(date +%s.%N); \
	poppy sim -f $(POPPY_BUILD)/files.f --top $(BENCH_TOP) --seed $(POPPY_SEED) --cache $(POPPY_BUILD)/cache \
	  $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $(POPPY_BUILD)/$(RUN).log 2>&1; \
	echo "$$(date +%s.%N) $$start" | awk '{ printf "%.1f\n", $$1 - $$2 }' > $(POPPY_BUILD)/$(RUN).log.seconds
	$(call bench_verdict,$(POPPY_BUILD)/$(RUN).log,$(RUN) in Poppy)
