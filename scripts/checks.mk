# Spare pool, hand-off pin file, ID revision field and scan pattern grading

CHECKS_DIR ?= $(BUILD)/checks

.PHONY: check-spares check-spares-bad check-pin-file check-pin-file-bad check-revision check-revision-bad revision-map \
	gating-study
.PHONY: check-spares check-spares-bad check-pin-file check-pin-file-bad check-revision check-revision-bad gating-study \
	scan-patterns-grade scan-patterns-bad

# Spare pool, hand-off pin file, ID revision field and base layers of a routed outline

CHECKS_DIR ?= $(BUILD)/checks

.PHONY: check-spares check-spares-bad check-pin-file check-pin-file-bad check-revision check-revision-bad \
	base-layer-xor base-layer-xor-bad gating-study

# spare pool
# A metal-only fix must find a complete cluster within 200 um of every register. A change lists
# the spares that it takes, with every pin that it connects, and a cluster with a taken cell no
# longer counts as complete. A layout without a change has no list.
SPARES_DEF ?= $(LAYOUT_DIR)/final.def
SPARES_TAKEN ?= $(if $(ECO_OF),eco/write_gating_$(ECO_OF).txt)
SPARE_REACH_UM ?= 200
SPARE_KINDS ?= sg13g2_inv_1=2 sg13g2_nand2_1=2 sg13g2_nor2_1=2 sg13g2_and2_1=1 sg13g2_or2_1=1 sg13g2_xor2_1=1 \
	sg13g2_mux2_1=1 sg13g2_a21oi_1=1 sg13g2_o21ai_1=1 sg13g2_buf_4=1 sg13g2_sdfrbpq_1=1
CHECK_SPARES = python3 scripts/check_spares.py --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	$(addprefix --kind ,$(SPARE_KINDS)) --reach-um $(SPARE_REACH_UM)
SPARES_BAD_DIR = $(CHECKS_DIR)/spares_bad
SPARES_OUTLINE = $(if $(filter rev rev-eco,$(LAYOUT_VARIANT)),rev,base)
SPARES_BAD_TAKEN = $(or $(SPARES_TAKEN),tests/cases/taken_spares_$(SPARES_OUTLINE).txt)

check-spares:
	$(CHECK_SPARES) $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN)) $(SPARES_DEF)

# The check must fail on a copy with the pass_east clusters moved to the core's south-west
# corner, a nand2 input off its tie, an inverter output on a signal net and an input of a taken
# spare on another driver's net than the list gives. A layout without a change is first wired
# as the example list of its outline in tests/cases gives.
check-spares-bad:
	mkdir -p $(SPARES_BAD_DIR)
	python3 tests/cases/spare_faults.py $(SPARES_DEF) $(SPARES_BAD_DIR)/spare_faults.def \
		--taken $(SPARES_BAD_TAKEN) $(if $(SPARES_TAKEN),,--wire)
	@if $(CHECK_SPARES) --taken $(SPARES_BAD_TAKEN) $(SPARES_BAD_DIR)/spare_faults.def \
		> $(SPARES_BAD_DIR)/check.log 2>&1; then \
		cat $(SPARES_BAD_DIR)/check.log; echo "the spare check passed a faulty pool"; exit 1; fi
	@cat $(SPARES_BAD_DIR)/check.log
	@grep -q '^FAIL register u_pass_through\.east_stage.* (pass_east) is [0-9.]* um from the nearest complete cluster' \
		$(SPARES_BAD_DIR)/check.log || { echo "the spare check missed the moved pass_east clusters"; exit 1; }
	@grep -q '^FAIL spare_[a-z0-9_]*_nand2_1_[0-9]* [AB] is on no net' $(SPARES_BAD_DIR)/check.log \
		|| { echo "the spare check missed the untied nand2 input"; exit 1; }
	@grep -q '^FAIL spare_[a-z0-9_]*_inv_1_[0-9]* Y is on .* with [0-9]* other pins' $(SPARES_BAD_DIR)/check.log \
		|| { echo "the spare check missed the joined inverter output"; exit 1; }
	@grep -q '^FAIL spare_[a-z0-9_]* [A-Z0-9_]* is on .*, not on .* of .* as the list gives' $(SPARES_BAD_DIR)/check.log \
		|| { echo "the spare check missed the taken spare on the wrong net"; exit 1; }
	@echo "the spare check failed on all four faults, as expected"

# hand-off pin file
# Both outlines of a later release are held to the pin files of release 1.1.
PIN_OUTLINE = $(if $(filter rev rev-eco,$(LAYOUT_VARIANT)),rev,base)
PIN_FILE ?= signoff/pins/hopak_sqt_$(PIN_OUTLINE)_pins.csv
PIN_DEF ?= $(LAYOUT_DIR)/final.def
PIN_FILE_BAD_DIR = $(CHECKS_DIR)/pin_file_bad

check-pin-file:
	python3 scripts/check_pin_file.py $(PIN_FILE) $(PIN_DEF)

# The check must fail on a copy with verdict_data[0] moved one track east.
check-pin-file-bad:
	mkdir -p $(PIN_FILE_BAD_DIR)
	python3 tests/cases/pin_file_fault.py $(PIN_DEF) $(PIN_FILE_BAD_DIR)/pin_moved.def
	@if python3 scripts/check_pin_file.py $(PIN_FILE) $(PIN_FILE_BAD_DIR)/pin_moved.def \
		> $(PIN_FILE_BAD_DIR)/check.log 2>&1; then \
		cat $(PIN_FILE_BAD_DIR)/check.log; echo "the pin file check passed a moved pin"; exit 1; fi
	@cat $(PIN_FILE_BAD_DIR)/check.log
	@grep -q '^FAIL verdict_data\[0\]: .* north in the DEF, .* north in the pin file' $(PIN_FILE_BAD_DIR)/check.log \
		|| { echo "the pin file check failed, but not on verdict_data[0]"; exit 1; }
	@echo "the pin file check failed on verdict_data[0], as expected"

# ID revision field
# Each bit is read at the multiplexer pin that the map gives and followed back through buffers
# and inverters to a tie cell. The map in eco/ holds the pins of the routed 1.3 netlists, which a
# metal change keeps. A netlist of a new synthesis names its cells afresh, so it takes a map made
# from its own constant cells (revision-map).
REVISION_NETLIST ?= $(LAYOUT_DIR)/final.v
REVISION_PACKAGE ?= rtl/hopak_pkg.sv
REVISION_MAP ?= eco/revision_map.txt
CHECK_REVISION = python3 scripts/check_revision.py --package $(REVISION_PACKAGE) --map $(REVISION_MAP) \
	--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF)
REVISION_BAD_DIR = $(CHECKS_DIR)/revision_bad

check-revision:
	$(CHECK_REVISION) $(REVISION_NETLIST)

# The check must fail on a copy whose bit 1 is read from a flop's output, and on one whose bit 0
# passes one inverter more, each time on that bit alone.
check-revision-bad:
	mkdir -p $(REVISION_BAD_DIR)
	python3 tests/cases/revision_fault.py $(REVISION_NETLIST) $(REVISION_MAP) $(REVISION_BAD_DIR)
	@for fault in flop polarity; do \
		if $(CHECK_REVISION) $(REVISION_BAD_DIR)/revision_$$fault.v > $(REVISION_BAD_DIR)/$$fault.log 2>&1; then \
			cat $(REVISION_BAD_DIR)/$$fault.log; echo "the revision check passed the $$fault fault"; exit 1; fi; \
		cat $(REVISION_BAD_DIR)/$$fault.log; \
		grep -q '^revision field: FAIL (1 faults)' $(REVISION_BAD_DIR)/$$fault.log \
			|| { echo "the revision check found more than the $$fault fault"; exit 1; }; \
	done
	@grep -q '^FAIL bit 1: .* leads to .*/Q, a sg13g2_s\?dfrbp' $(REVISION_BAD_DIR)/flop.log \
		|| { echo "the revision check failed, but not on bit 1 from a flop"; exit 1; }
	@grep -q "^FAIL bit 0: .* reads [01], the package's REVISION has [01]" $(REVISION_BAD_DIR)/polarity.log \
		|| { echo "the revision check failed, but not on the value of bit 0"; exit 1; }
	@echo "the revision check failed on bit 1 from a flop and on bit 0 inverted, as expected"

# The map of eco/ was made from the routed netlists of release 1.3, which give the same pins, with
# REVISION_MAP_SOURCE naming them for its header.
REVISION_MAP_NETLISTS ?= $(BUILD)/layout/base/final.v $(BUILD)/layout/rev/final.v
REVISION_MAP_SOURCE ?= the routed netlists of both outlines

revision-map:
	python3 scripts/revision_map.py $(REVISION_MAP_NETLISTS) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
		--source "$(REVISION_MAP_SOURCE)" --out $(REVISION_MAP)

# base layers
# A metal-only change compares each outline's GDS with the release it starts from. Every
# layer below Metal1 must stay as it was, fill cells included.
BASE_XOR_OUTLINE ?= $(or $(ECO_OF),$(LAYOUT_VARIANT))
BASE_XOR_REFERENCE ?= $(BUILD)/release-1.3/build/layout/$(BASE_XOR_OUTLINE)/final.gds
BASE_XOR_CHANGED ?= $(BUILD)/layout/$(BASE_XOR_OUTLINE)-eco/final.gds
BASE_XOR_THREADS ?= 3
KIT_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
BASE_XOR = $(PYTHON_EXE) scripts/base_layer_xor.py --layers $(KIT_LAYERS) --threads $(BASE_XOR_THREADS)
BASE_XOR_BAD_DIR = $(CHECKS_DIR)/base_layer_xor_bad/$(BASE_XOR_OUTLINE)

base-layer-xor:
	$(BASE_XOR) $(BASE_XOR_REFERENCE) $(BASE_XOR_CHANGED)

# The comparison must fail on a copy of the reference with one nand2 moved one site east.
base-layer-xor-bad:
	mkdir -p $(BASE_XOR_BAD_DIR)
	$(PYTHON_EXE) tests/cases/cell_moved_gds.py $(BASE_XOR_REFERENCE) $(BASE_XOR_BAD_DIR)/cell_moved.gds
	@if $(BASE_XOR) $(BASE_XOR_REFERENCE) $(BASE_XOR_BAD_DIR)/cell_moved.gds > $(BASE_XOR_BAD_DIR)/check.log 2>&1; then \
		cat $(BASE_XOR_BAD_DIR)/check.log; echo "the base layer comparison passed a moved cell"; exit 1; fi
	@cat $(BASE_XOR_BAD_DIR)/check.log
	@grep -q '^FAIL Activ.drawing 1/0: [0-9]* and [0-9]* shapes, xor [1-9]' $(BASE_XOR_BAD_DIR)/check.log \
		|| { echo "the base layer comparison failed, but not on Activ"; exit 1; }
	@grep -q '^base layers: FAIL' $(BASE_XOR_BAD_DIR)/check.log || { echo "no verdict line"; exit 1; }
	@echo "the base layer comparison failed on the moved cell, as expected"

# write gating study
# Plans the metal-only write gating of the SRAM words on a routed outline, times the nets it
# touches on the sign-off run's parasitics and estimates the new paths' slack. The revision
# takes the base's spare report, since it holds the same clusters.
GATING_LAYOUT_DIR ?= $(LAYOUT_DIR)
GATING_SIGNOFF_DIR ?= $(BUILD)/signoff/hopak_sqt-$(LAYOUT_VARIANT)
GATING_SPARES ?= $(BUILD)/layout/base/spares.rpt
GATING_DIR ?= $(BUILD)/gating/$(LAYOUT_VARIANT)
GATING_THREADS ?= 4
GATING_TIMING_ENV = GATING_DEF=$(GATING_LAYOUT_DIR)/final.def GATING_PINS=$(GATING_DIR)/pins.txt \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) LAYOUT_SDC=$(LAYOUT_SDC) \
	EXTRACTION_RULES=$(EXTRACTION_RULES) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow

gating-study:
	mkdir -p $(GATING_DIR)
	set -o pipefail; openroad -python -no_splash scripts/measure_gating_distances.py -- --def $(GATING_LAYOUT_DIR)/final.def \
		--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --spares $(GATING_SPARES) \
		--outline $(LAYOUT_VARIANT) --out $(GATING_DIR) | tee $(GATING_DIR)/distances.log
	$(GATING_TIMING_ENV) GATING_CORNER=slow GATING_OUT=$(GATING_DIR)/timing_slow.tsv \
		GATING_SPEF=$(GATING_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef CELL_LIB=$(CELL_LIB_SLOW) SRAM_LIB=$(SRAM_LIB_SLOW) \
		openroad -no_splash -threads $(GATING_THREADS) -exit scripts/report_gating_timing.tcl > $(GATING_DIR)/timing_slow.log 2>&1
	$(GATING_TIMING_ENV) GATING_CORNER=fast GATING_OUT=$(GATING_DIR)/timing_fast.tsv \
		GATING_SPEF=$(GATING_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef CELL_LIB=$(CELL_LIB_FAST) SRAM_LIB=$(SRAM_LIB_FAST) \
		openroad -no_splash -threads $(GATING_THREADS) -exit scripts/report_gating_timing.tcl > $(GATING_DIR)/timing_fast.log 2>&1
	set -o pipefail; python3 scripts/estimate_gating_slack.py --plan $(GATING_DIR)/plan.json \
		--timing slow=$(GATING_DIR)/timing_slow.tsv --timing fast=$(GATING_DIR)/timing_fast.tsv \
		--liberty slow=$(CELL_LIB_SLOW) --liberty slow=$(SRAM_LIB_SLOW) \
		--liberty fast=$(CELL_LIB_FAST) --liberty fast=$(SRAM_LIB_FAST) \
		--out $(GATING_DIR)/slack.json | tee $(GATING_DIR)/slack.log
	python3 scripts/apply_gating_plan.py $(GATING_DIR)/plan.json $(GATING_LAYOUT_DIR)/final.v \
		$(GATING_DIR)/final_gated.v --revision-load _18338_/A1

# slack of the gated write enables
# Setup at slow and hold at fast of every macro pin that the change puts on a new enable and of
# the carry flop's inputs, on the routed DEF with the parasitics of the outline's sign-off run.
ENABLE_SLACK_OUTLINE = $(patsubst %-eco,%,$(LAYOUT_VARIANT))
ENABLE_SLACK_SIGNOFF ?= $(BUILD)/signoff/hopak_sqt-$(ENABLE_SLACK_OUTLINE)
ENABLE_SLACK_DIR ?= $(CHECKS_DIR)/$(LAYOUT_VARIANT)/enable_slack
ENABLE_SLACK_ENV = SLACK_DEF=$(LAYOUT_DIR)/final.def SLACK_LIST=eco/write_gating_$(ENABLE_SLACK_OUTLINE).txt \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) LAYOUT_SDC=$(LAYOUT_SDC)

.PHONY: enable-slack
enable-slack:
	mkdir -p $(ENABLE_SLACK_DIR)
	$(ENABLE_SLACK_ENV) SLACK_CORNER=slow SLACK_OUT=$(ENABLE_SLACK_DIR)/setup_slow.tsv \
		SLACK_SPEF=$(ENABLE_SLACK_SIGNOFF)/parasitics/slow_1p08V_125C.spef CELL_LIB=$(CELL_LIB_SLOW) SRAM_LIB=$(SRAM_LIB_SLOW) \
		openroad -no_splash -threads 4 -exit scripts/report_enable_slack.tcl > $(ENABLE_SLACK_DIR)/setup_slow.log 2>&1
	$(ENABLE_SLACK_ENV) SLACK_CORNER=fast SLACK_OUT=$(ENABLE_SLACK_DIR)/hold_fast.tsv \
		SLACK_SPEF=$(ENABLE_SLACK_SIGNOFF)/parasitics/fast_1p32V_m40C.spef CELL_LIB=$(CELL_LIB_FAST) SRAM_LIB=$(SRAM_LIB_FAST) \
		openroad -no_splash -threads 4 -exit scripts/report_enable_slack.tcl > $(ENABLE_SLACK_DIR)/hold_fast.log 2>&1
	paste $(ENABLE_SLACK_DIR)/setup_slow.tsv $(ENABLE_SLACK_DIR)/hold_fast.tsv | cut -f 1,3,7 | column -t
# scan pattern grading
# The grader cuts the netlist at its scan flops and grades the stuck-at faults of every cell pin
# with random patterns, 256 in shift and the rest in capture. The bar stands just under what the
# 1.3 netlists reach (80.96% scan-stitched, 81.30% routed base, 81.36% routed revision).
SCAN_PATTERNS_DIR ?= $(CHECKS_DIR)/scan_patterns
SCAN_PATTERNS_PROGRAM := $(BUILD)/scan_patterns/scan_patterns
SCAN_PATTERNS_COUNT ?= 32768
SCAN_PATTERNS_THREADS ?= 2
SCAN_PATTERNS_BAR ?= 80.5
SCAN_PATTERNS_CHECKED ?= 8
GRADE_SCAN = $(SCAN_PATTERNS_PROGRAM) --liberty $(CELL_LIB_SLOW) --macro-liberty $(SRAM_LIB_SLOW) \
	--scan-enable scan_en --hold scan_mode=1 --hold rst_n=1 --hold axi_rst_n=1 --scan-in scan_in --scan-out scan_out \
	--spare-prefix spare_ --stitch-log $(SCAN_STITCH_LOG) --threads $(SCAN_PATTERNS_THREADS)
SCAN_PATTERNS_BAD_DIR = $(CHECKS_DIR)/scan_patterns_bad

$(SCAN_PATTERNS_PROGRAM): scripts/scan_patterns.cpp
	mkdir -p $(@D)
	g++ -std=c++17 -O2 -pthread -Wall -Wextra -o $@ $<

# It also writes the first patterns and a sample of its faults for the capture check.
scan-patterns-grade: $(SCAN_PATTERNS_PROGRAM)
	rm -rf $(SCAN_PATTERNS_DIR)
	mkdir -p $(SCAN_PATTERNS_DIR)
	set -o pipefail; $(GRADE_SCAN) --netlist $(SCAN_NETLIST) --patterns $(SCAN_PATTERNS_COUNT) \
	  --min-coverage $(SCAN_PATTERNS_BAR) --self-check 500 --report $(SCAN_PATTERNS_DIR)/undetected.txt \
	  --capture-check $(SCAN_PATTERNS_DIR)/scan_patterns.svh --capture-check-patterns $(SCAN_PATTERNS_CHECKED) \
	  --fault-sample $(SCAN_PATTERNS_DIR)/fault_sample.txt --fault-sample-count 2 | tee $(SCAN_PATTERNS_DIR)/grade.log

# The grader must refuse a copy with an unknown cell, one with a gate that feeds itself and one
# with a flop cut out of chain SCAN_BAD_CHAIN, and must fail a bar that its patterns do not reach.
scan-patterns-bad: $(SCAN_PATTERNS_PROGRAM)
	rm -rf $(SCAN_PATTERNS_BAD_DIR)
	mkdir -p $(SCAN_PATTERNS_BAD_DIR)
	python3 tests/cases/netlist_fault.py $(SCAN_NETLIST) $(SCAN_PATTERNS_BAD_DIR)/unknown_cell.v unknown-cell
	python3 tests/cases/netlist_fault.py $(SCAN_NETLIST) $(SCAN_PATTERNS_BAD_DIR)/loop.v loop
	python3 tests/cases/scan_chain_fault.py $(SCAN_NETLIST) $(SCAN_PATTERNS_BAD_DIR)/cut_chain.v $(SCAN_BAD_CHAIN)
	@for copy in unknown_cell loop cut_chain; do \
	  if $(GRADE_SCAN) --netlist $(SCAN_PATTERNS_BAD_DIR)/$$copy.v --patterns 64 > $(SCAN_PATTERNS_BAD_DIR)/$$copy.log 2>&1; then \
	    cat $(SCAN_PATTERNS_BAD_DIR)/$$copy.log; echo "the grader passed $$copy.v"; exit 1; fi; \
	  tail -n 1 $(SCAN_PATTERNS_BAD_DIR)/$$copy.log; \
	done
	@grep -q '^FAIL .*: cell sg13g2_nand2_9 of .* is in no Liberty file' $(SCAN_PATTERNS_BAD_DIR)/unknown_cell.log \
		|| { echo "the grader failed, but not on the unknown cell"; exit 1; }
	@grep -q '^FAIL combinational loop through 1 gates' $(SCAN_PATTERNS_BAD_DIR)/loop.log \
		|| { echo "the grader failed, but not on the loop"; exit 1; }
	@grep -q '^FAIL 1 scan flops are on no chain' $(SCAN_PATTERNS_BAD_DIR)/cut_chain.log \
		|| { echo "the grader failed, but not on the cut chain"; exit 1; }
	@if $(GRADE_SCAN) --netlist $(SCAN_NETLIST) --patterns 64 --shift-patterns 64 --min-coverage 99 \
		> $(SCAN_PATTERNS_BAD_DIR)/bar.log 2>&1; then \
		cat $(SCAN_PATTERNS_BAD_DIR)/bar.log; echo "the grader passed a bar of 99%"; exit 1; fi
	@tail -n 1 $(SCAN_PATTERNS_BAD_DIR)/bar.log
	@grep -q '^FAIL stuck-at coverage [0-9.]*% is below the bar of 99.00%' $(SCAN_PATTERNS_BAD_DIR)/bar.log \
		|| { echo "the grader failed, but not on the bar"; exit 1; }
	@echo "the grader failed on the unknown cell, the loop, the cut chain and the bar, as expected"
