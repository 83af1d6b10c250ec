# SRAM access counts of one testbench run, from the study harness around the bench top
SRAM_ACCESS_BUILD := $(BUILD)/sram_access
SRAM_ACCESS_BINARY := $(SRAM_ACCESS_BUILD)/verilator/Vsram_access_count
SRAM_ACCESS_RUN ?= workload
SRAM_ACCESS_ARGS ?=
SRAM_ACCESS_LOG ?= $(SRAM_ACCESS_BUILD)/$(SRAM_ACCESS_RUN).log

.PHONY: sram-access sram-access-runs sram-access-study sram-access-study-bad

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

# The power run of sign-off is the workload with the simulator's seed 1, over the whole run. The
# mixed and forwarding runs add the classes and carries that the workload lacks.
sram-access-runs:
	$(MAKE) --no-print-directory sram-access SRAM_ACCESS_RUN=workload SRAM_ACCESS_ARGS=+verilator+seed+1
	$(MAKE) --no-print-directory sram-access SRAM_ACCESS_RUN=mixed
	$(MAKE) --no-print-directory sram-access SRAM_ACCESS_RUN=forwarding \
	  SRAM_ACCESS_ARGS="$$($(call bench_plusargs,forwarding)) +verilator+seed+1"

# block power with each access charged once
# The goals are the access study's 66.2 mW (base) and 66.6 mW (rev) for the recipe's writes, with
# 0.7 mW for the added gates and wire. SRAM_SIGNOFF_OTHER_WRITES=1 accepts sign-off runs of other
# write enables, which checks the method on an earlier release.
SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
SRAM_SIGNOFF ?= $(BUILD)/signoff
SRAM_POWER_GOAL_BASE ?= 66.9
SRAM_POWER_GOAL_REV ?= 67.3
SRAM_SIGNOFF_OTHER_WRITES ?=
SRAM_POWER = python3 scripts/sram_access_power.py --liberty $(SRAM_LIBERTY) \
	--signoff $(SRAM_SIGNOFF)/hopak_sqt-base $(SRAM_SIGNOFF)/hopak_sqt-rev \
	--goal base=$(SRAM_POWER_GOAL_BASE) --goal rev=$(SRAM_POWER_GOAL_REV) \
	$(if $(SRAM_SIGNOFF_OTHER_WRITES),--other-writes)
sram_run_logs = --workload $(1)/workload.log --run mixed=$(1)/mixed.log --run forwarding=$(1)/forwarding.log

sram-access-study: sram-access-runs
	set -o pipefail; $(SRAM_POWER) $(call sram_run_logs,$(SRAM_ACCESS_BUILD)) | tee $(SRAM_ACCESS_BUILD)/power.txt

# The study must fail on a copy of the RTL with the write enables of release 1.3.
SRAM_ACCESS_BAD_DIR = $(SRAM_ACCESS_BUILD)/ungated

sram-access-study-bad:
	rm -rf $(SRAM_ACCESS_BAD_DIR)/rtl
	mkdir -p $(SRAM_ACCESS_BAD_DIR)
	cp -r rtl $(SRAM_ACCESS_BAD_DIR)/rtl
	patch -s -p1 -d $(SRAM_ACCESS_BAD_DIR) < tests/cases/ungated_writes.patch
	$(MAKE) --no-print-directory sram-access-runs SRAM_ACCESS_BUILD=$(SRAM_ACCESS_BAD_DIR) \
	  RTL_FILES="$(addprefix $(SRAM_ACCESS_BAD_DIR)/,$(RTL_FILES))"
	@if $(SRAM_POWER) $(call sram_run_logs,$(SRAM_ACCESS_BAD_DIR)) > $(SRAM_ACCESS_BAD_DIR)/power.txt 2>&1; then \
		cat $(SRAM_ACCESS_BAD_DIR)/power.txt; echo "the access study passed the write enables of release 1.3"; exit 1; fi
	@grep -E '^(FIGURE|FAIL|NOTE)' $(SRAM_ACCESS_BAD_DIR)/power.txt
	@for outline in base rev; do \
		grep -q "^FAIL sram_access_block_power_mw_$$outline [0-9.]* mW is above the goal" $(SRAM_ACCESS_BAD_DIR)/power.txt \
		|| { echo "the access study did not fail the $$outline figure"; exit 1; }; done
	@grep -q '^FAIL workload DUP in_order: [0-9]* writes for [0-9]* ops, the enables give 0$$' $(SRAM_ACCESS_BAD_DIR)/power.txt \
		|| { echo "the check of the enables missed the DUP writes of in-order records"; exit 1; }
	@echo "the access study failed on the write enables of release 1.3, as expected"
