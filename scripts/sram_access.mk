# SRAM access counts of one testbench run, from the study harness around the bench top
SRAM_ACCESS_BUILD := $(BUILD)/sram_access
SRAM_ACCESS_BINARY := $(SRAM_ACCESS_BUILD)/verilator/Vsram_access_count
SRAM_ACCESS_RUN ?= workload
SRAM_ACCESS_ARGS ?=
SRAM_ACCESS_LOG ?= $(SRAM_ACCESS_BUILD)/$(SRAM_ACCESS_RUN).log

.PHONY: sram-access sram-access-study

$(SRAM_ACCESS_BINARY): $(RTL_FILES) $(BENCH_FILES) tb/sram_macro_model.sv design.json scripts/sram_access_count.sv scripts/sram_access.mk
	@mkdir -p $(SRAM_ACCESS_BUILD)
	verilator --binary --timing -j $(BENCH_JOBS) --top-module sram_access_count --timescale 1ns/1ps \
	  +define+FUNCTIONAL $(BENCH_DEFINES) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --no-sched-zero-delay \
	  -Mdir $(SRAM_ACCESS_BUILD)/verilator $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) scripts/sram_access_count.sv \
	  > $(SRAM_ACCESS_BUILD)/build.log 2>&1 || { tail -n 30 $(SRAM_ACCESS_BUILD)/build.log; exit 1; }

# The run counts only if the bench passed and every count agreed with its stage.
sram-access: $(SRAM_ACCESS_BINARY)
	$(SRAM_ACCESS_BINARY) +test=$(SRAM_ACCESS_RUN) +period_ns=$(BENCH_PERIOD_NS) $(SRAM_ACCESS_ARGS) \
	  > $(SRAM_ACCESS_LOG) 2>&1 || true
	@grep -qx 'BENCH PASS' $(SRAM_ACCESS_LOG) \
	  && grep -qx 'SRAM COUNT PASS' $(SRAM_ACCESS_LOG) \
	  || { grep -E 'FAIL|Error' $(SRAM_ACCESS_LOG) | head -n 20; exit 1; }
	@grep '^SRAM ' $(SRAM_ACCESS_LOG) | head -n 3

# The power run of sign-off is the workload with the simulator's seed 1, over the whole run.
SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
SRAM_SIGNOFF ?= $(BUILD)/signoff

sram-access-study:
	$(MAKE) --no-print-directory sram-access SRAM_ACCESS_RUN=workload SRAM_ACCESS_ARGS=+verilator+seed+1
	$(MAKE) --no-print-directory sram-access SRAM_ACCESS_RUN=mixed
	python3 scripts/sram_access_power.py --liberty $(SRAM_LIBERTY) --workload $(SRAM_ACCESS_BUILD)/workload.log \
	  --mixed $(SRAM_ACCESS_BUILD)/mixed.log --signoff $(SRAM_SIGNOFF)/hopak_sqt-base $(SRAM_SIGNOFF)/hopak_sqt-rev \
	  > $(SRAM_ACCESS_BUILD)/power.txt
	@cat $(SRAM_ACCESS_BUILD)/power.txt
