# Layout from the synthesized netlist to global route

LAYOUT_VARIANT ?= base
LAYOUT_DIR ?= $(BUILD)/layout/$(LAYOUT_VARIANT)
LAYOUT_THREADS ?= 8
LAYOUT_SDC ?= sdc/hopak_sqt_func.sdc

# The revised outline starts from the base's scan-inserted netlist, the last one before
# placement repair, and takes its side pins from the base's DEF of that stage.
BASE_LAYOUT_DIR ?= $(BUILD)/layout/base
# An ECO variant (base-eco, rev-eco) starts from its outline's routed database of release 1.3,
# built from that release's own commit, and applies the patch script ECO_PATCH with the
# connection list ECO_LIST. ECO_METAL_ONLY=1 holds it to the metal layers.
ECO_OF := $(patsubst %-eco,%,$(filter %-eco,$(LAYOUT_VARIANT)))
ECO_PATCH ?= eco/write_gating.tcl
ECO_LIST ?= $(if $(ECO_OF),eco/write_gating_$(ECO_OF).txt)
ECO_METAL_ONLY ?= 1
RELEASE_13_COMMIT := 06f689cc5ec34abea235a3fd18dac7067dd96182
RELEASE_13_DIR := $(BUILD)/release-1.3
RELEASE_13_DIGESTS := runs/release-1.3.sha256
RELEASE_14_DIGESTS := runs/release-1.4.sha256
ECO_START := $(if $(ECO_OF),$(RELEASE_13_DIR)/build/layout/$(ECO_OF)/final.odb)

ifeq ($(LAYOUT_VARIANT),rev)
LAYOUT_NETLIST ?= $(BASE_LAYOUT_DIR)/5_scan_stitch.v
BASE_DEF ?= $(BASE_LAYOUT_DIR)/5_scan_stitch.def
BASE_VARS ?= $(BASE_LAYOUT_DIR)/floorplan.vars
PLACED_STAGE := 4_global_place
ROUTE_THREADS := 6
else ifeq ($(ECO_OF),rev)
ROUTE_THREADS := 6
else
LAYOUT_NETLIST ?= $(BUILD)/synth/hopak_sqt.v
PLACED_STAGE := 5_scan_stitch
ROUTE_THREADS := 8
endif
SYNTH_AREA ?= $(BUILD)/synth/area.txt
PLACE_DENSITY ?= 0.6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
EXTRACTION_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# kit (the default) or platform, for a comparison of the wire estimates only
LAYOUT_WIRE_MODELS ?= kit

.PHONY: floorplan global-place place global-route layout-reports layout-picture closure-report floorplan-picture \
	check-floorplan check-floorplan-bad check-pins check-pins-bad layout-inputs clock-tree route gds \
	routed-picture signoff drc-extra

floorplan: $(LAYOUT_DIR)/3_pdn.odb
global-place: $(LAYOUT_DIR)/$(PLACED_STAGE).odb
place: $(LAYOUT_DIR)/6_place.odb
global-route: $(LAYOUT_DIR)/7_global_route.odb
clock-tree: $(LAYOUT_DIR)/8_clock_tree.odb
route: $(LAYOUT_DIR)/9_route.odb
gds: $(LAYOUT_DIR)/final.gds

LAYOUT_ENV = LAYOUT_VARIANT=$(LAYOUT_VARIANT) BASE_DEF=$(BASE_DEF) BASE_VARS=$(BASE_VARS) \
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) ROUTE_THREADS=$(ROUTE_THREADS) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_NETLIST=$(LAYOUT_NETLIST) SYNTH_AREA=$(SYNTH_AREA) \
	PLACE_DENSITY=$(PLACE_DENSITY) SRAM_MACRO=$(SRAM_MACRO) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	SRAM_LEF=$(SRAM_LEF) CELL_LIB_SLOW=$(CELL_LIB_SLOW) SRAM_LIB_SLOW=$(SRAM_LIB_SLOW) \
	CELL_LIB_FAST=$(CELL_LIB_FAST) SRAM_LIB_FAST=$(SRAM_LIB_FAST) ECO_START=$(ECO_START) ECO_LIST=$(ECO_LIST) \
	EXTRACTION_RULES=$(EXTRACTION_RULES) LAYOUT_WIRE_MODELS=$(LAYOUT_WIRE_MODELS) ECO_PATCH=$(ECO_PATCH) \
	ECO_METAL_ONLY=$(ECO_METAL_ONLY) ROUTER_PROCS=$(ROUTER_PROCS)

# Every stage reads these besides its own script and the stage before it.
LAYOUT_COMMON = flow/setup.tcl $(LAYOUT_SDC) /opt/signoff/sdc.tcl $(EXTRACTION_RULES) \
	$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
LAYOUT_SETTINGS = SRAM_MACRO=$(SRAM_MACRO) PLACE_DENSITY=$(PLACE_DENSITY) ROUTE_THREADS=$(ROUTE_THREADS) \
	LAYOUT_WIRE_MODELS=$(LAYOUT_WIRE_MODELS) $(shell $(LAYOUT_TOOL) -version 2>&1 | head -1)

# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a
# rerun starts from the first stage whose inputs differ. The new copy has the shell's process
# number in its name, since two make calls on one build may check a stamp at once.
define layout_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(LAYOUT_SETTINGS)'; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi
endef

# stage name, script, inputs besides the common ones
define layout_stage
$(LAYOUT_DIR)/$(1).sha256: $(3) layout-inputs
	$$(call layout_stamp,$(LAYOUT_COMMON) flow/$(2).tcl $(3))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha256
	@test -n "$(LAYOUT_TOOL)" || { echo "LAYOUT_TOOL is not set"; exit 1; }
	set -o pipefail; $(LAYOUT_ENV) $(LAYOUT_TOOL) -exit -no_init flow/$(2).tcl 2>&1 | tee $(LAYOUT_DIR)/$(1).log
endef

layout-inputs:

ifneq ($(ECO_OF),)
# Release 1.3 is laid out again in a worktree of its own commit, with that commit's scripts,
# and its routed DEF and netlist must equal the release's digests before the patch runs; the
# stamp then holds the start's hash.
layout-inputs: eco-start
.PHONY: eco-start
eco-start: release-1.3-$(ECO_OF)

$(ECO_START): eco-start
	@test -f $@

$(eval $(call layout_stage,9_route,eco,$(ECO_START) $(ECO_PATCH) $(ECO_LIST) $(ROUTER_PROCS) $(CELL_LIB_FAST) $(SRAM_LIB_FAST)))
else ifeq ($(LAYOUT_VARIANT),rev)
$(eval $(call layout_stage,1_floorplan,floorplan,$(LAYOUT_NETLIST) $(BASE_DEF) $(BASE_VARS) flow/macros.tcl flow/pins_from_base.tcl))
$(eval $(call layout_stage,3_pdn,pdn,$(LAYOUT_DIR)/1_floorplan.odb))

# The base is built only where it is missing, so the revision never changes its start, and
# on the thread count that its layout was signed off with.
$(sort $(LAYOUT_NETLIST) $(BASE_DEF) $(BASE_VARS) $(BASE_LAYOUT_DIR)/spares.rpt):
	$(MAKE) global-place LAYOUT_VARIANT=base LAYOUT_THREADS=8
else
$(eval $(call layout_stage,1_floorplan,floorplan,$(LAYOUT_NETLIST) $(SYNTH_AREA) flow/macros.tcl flow/pins.tcl))
$(eval $(call layout_stage,2_scan_replace,scan_replace,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_pdn,pdn,$(LAYOUT_DIR)/2_scan_replace.odb))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,$(LAYOUT_DIR)/4_global_place.odb flow/spares.tcl))
endif
ifeq ($(ECO_OF),)
$(eval $(call layout_stage,4_global_place,global_place,$(LAYOUT_DIR)/3_pdn.odb))
$(eval $(call layout_stage,6_place,place,$(LAYOUT_DIR)/$(PLACED_STAGE).odb $(if $(filter rev,$(LAYOUT_VARIANT)),$(BASE_LAYOUT_DIR)/spares.rpt flow/spares.tcl)))
$(eval $(call layout_stage,7_global_route,global_route,$(LAYOUT_DIR)/6_place.odb))
$(eval $(call layout_stage,8_clock_tree,clock_tree,$(LAYOUT_DIR)/6_place.odb $(CELL_LIB_FAST) $(SRAM_LIB_FAST)))
$(eval $(call layout_stage,9_route,route,$(LAYOUT_DIR)/8_clock_tree.odb $(CELL_LIB_FAST) $(SRAM_LIB_FAST)))
endif
$(eval $(call layout_stage,final,finish,$(LAYOUT_DIR)/9_route.odb $(CELL_LIB_FAST) $(SRAM_LIB_FAST) flow/def_opens.tcl flow/spef_opens.py))

# GDS from the routed DEF, with the kit's own layouts of the cells and the SRAM
PYTHON_EXE ?= python3
CELL_GDS ?= $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS ?= $(KIT_REF)/sg13g2_sram/gds/$(SRAM_MACRO).gds
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/gds.py $(CELL_GDS) $(SRAM_GDS)
	set -o pipefail; $(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/final.def --map $(PLATFORM_DIR)/sg13g2.map \
		--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
		--top hopak_sqt --out $@ 2>&1 | tee $(LAYOUT_DIR)/final_gds.log

# digest of an outline's GDS for the records
.PHONY: gds-digest
gds-digest:
	@test -f $(LAYOUT_DIR)/final.gds || { echo "no GDS in $(LAYOUT_DIR)"; exit 1; }
	@sha256sum $(LAYOUT_DIR)/final.gds

# a small picture of the routed layout, drawn from the GDS and cut to eight colours
ROUTED_PNG ?= $(LAYOUT_DIR)/hopak_sqt_routed.png
routed-picture: $(LAYOUT_DIR)/final.gds
	$(PYTHON_EXE) flow/gds_picture.py --gds $< --out $(LAYOUT_DIR)/routed_full.png --width 1000
	convert $(LAYOUT_DIR)/routed_full.png -colors 8 -strip $(ROUTED_PNG)

# the README's floorplan picture: named macros, cells by unit and pins on their edges,
# drawn 700 pixels wide and cut to 24 colours
FLOORPLAN_PNG ?= $(LAYOUT_DIR)/hopak_sqt_floorplan.png
floorplan-picture: $(LAYOUT_DIR)/final.odb flow/floorplan_picture.py
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(LAYOUT_DIR)/final.def \
		--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --out $(LAYOUT_DIR)/floorplan_full.png --width 700
	convert $(LAYOUT_DIR)/floorplan_full.png +dither -colors 24 -strip $(FLOORPLAN_PNG)

# Sign-off of the block, release 1.4.1: synthesis of the 1.4 RTL, which sign-off's netlist checks
# read, release 1.3 rebuilt from its own commit and held to its digests, the metal-only change
# of each outline on it, held to the digests of release 1.4, then the whole sign-off run on each,
# side by side, and the project's own checks. It ends with one verdict line for each outline
# and one for the checks, and fails unless all pass.
SIGNOFF_CORES ?= 7
# --record writes the runs' figures into runs/signoff.csv, which later runs are held to
SIGNOFF_FLAGS ?=
SIGNOFF_DIR ?= $(BUILD)/signoff
SIGNOFF_VARIANTS := base rev
SIGNOFF_RUN_base = signoff run $(SIGNOFF_CONFIG)
SIGNOFF_RUN_rev = signoff run signoff/hopak_sqt_rev.toml -D variant=rev
SIGNOFF_CHECKS = check-release-1.3 check-release-1.4 base-layer-xor-base base-layer-xor-rev scan-shift-base scan-shift-rev \
	scan-patterns-base scan-patterns-rev xcheck check-pins-final equiv-eco-base equiv-eco-rev equiv-eco-outlines \
	check-pin-file-base check-pin-file-rev check-spares-base check-spares-rev check-revision-base check-revision-rev \
	sram-access-study

signoff:
	$(MAKE) synth
	for variant in $(SIGNOFF_VARIANTS); do $(MAKE) gds LAYOUT_VARIANT=$$variant-eco || exit 1; done
	$(MAKE) --no-print-directory check-release-1.4
	mkdir -p $(SIGNOFF_DIR)
	pids=; for variant in $(SIGNOFF_VARIANTS); do \
		case $$variant in base) run='$(SIGNOFF_RUN_base)';; rev) run='$(SIGNOFF_RUN_rev)';; esac; \
		$$run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hopak_sqt-$$variant > $(SIGNOFF_DIR)/$$variant.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid; done; true
	status=0; for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1 \
			&& echo "$$check: pass" || { echo "$$check: FAIL, see $(SIGNOFF_DIR)/$$check.log"; status=1; }; \
	done > $(SIGNOFF_DIR)/checks.log; \
	cat $(SIGNOFF_DIR)/checks.log; \
	echo; echo "== verdicts"; \
	for variant in $(SIGNOFF_VARIANTS); do \
		verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_DIR)/$$variant.log | tail -1); \
		echo "$$variant: $${verdict:-no verdict, see $(SIGNOFF_DIR)/$$variant.log}"; \
		case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1;; esac; \
	done; \
	passed=$$(grep -c ': pass$$' $(SIGNOFF_DIR)/checks.log); ran=$$(grep -c -E ': (pass|FAIL)' $(SIGNOFF_DIR)/checks.log); \
	if [ "$$passed" -eq $(words $(SIGNOFF_CHECKS)) ]; then echo "project checks: PASS ($$passed of $$ran)"; \
	else echo "project checks: FAIL ($$passed of $$ran passed, $(words $(SIGNOFF_CHECKS)) listed)"; status=1; fi; \
	exit $$status

# the project's checks on each changed outline
# The change keeps the chains of release 1.3, whose base stitch log gives their lengths. The
# floorplan check of the placed design is not run again: the base layers of each outline are
# held to release 1.3 by sign-off's frozen check and the base-layer comparison.
RELEASE_13_LAYOUT = $(RELEASE_13_DIR)/build/layout
.PHONY: scan-shift-base scan-shift-rev scan-patterns-base scan-patterns-rev base-layer-xor-base base-layer-xor-rev \
	check-pins-final equiv-eco-base equiv-eco-rev equiv-eco-outlines \
	check-pin-file-base check-pin-file-rev check-spares-base check-spares-rev check-revision-base check-revision-rev
scan-shift-base scan-shift-rev: scan-shift-%:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD)/layout/$*-eco/final.v \
		SCAN_STITCH_LOG=$(RELEASE_13_LAYOUT)/base/5_scan_stitch.log CHECKS_DIR=$(BUILD)/checks/$*-eco

# the stuck-at grade of each changed netlist, with the chain lengths of release 1.3
scan-patterns-base scan-patterns-rev: scan-patterns-%:
	$(MAKE) --no-print-directory scan-patterns SCAN_NETLIST=$(BUILD)/layout/$*-eco/final.v \
		SCAN_STITCH_LOG=$(RELEASE_13_LAYOUT)/base/5_scan_stitch.log CHECKS_DIR=$(BUILD)/checks/$*-eco

# the base layers of each changed GDS against release 1.3's, after the digest check
base-layer-xor-base base-layer-xor-rev: base-layer-xor-%: check-release-1.3
	$(MAKE) --no-print-directory base-layer-xor LAYOUT_VARIANT=$*-eco

# every kept pin of the revision against the base
check-pins-final:
	python3 scripts/check_pins.py --vars $(RELEASE_13_LAYOUT)/base/floorplan.vars $(BUILD)/layout/base-eco/final.def \
		$(BUILD)/layout/rev-eco/final.def

# each changed netlist against the RTL, and the changed revision against the changed base
equiv-eco-base equiv-eco-rev: equiv-eco-%:
	$(MAKE) --no-print-directory equiv NETLIST=$(BUILD)/layout/$*-eco/final.v

equiv-eco-outlines:
	$(MAKE) --no-print-directory equiv-base NETLIST=$(BUILD)/layout/rev-eco/final.v \
		EQUIV_BASE_NETLIST=$(BUILD)/layout/base-eco/final.v

check-pin-file-base check-pin-file-rev check-spares-base check-spares-rev check-revision-base check-revision-rev:
	$(MAKE) --no-print-directory $(patsubst %-$(lastword $(subst -, ,$@)),%,$@) \
		LAYOUT_VARIANT=$(lastword $(subst -, ,$@))-eco

# The kit's extra DRC rules run for over an hour on this die, so the whole sign-off leaves them
# out ([decks] in the shared settings) and this target runs the drc check alone with them, from
# copies of the configurations that differ only in that key and a longer patience.
EXTRA_DRC_DIR = $(BUILD)/extra-drc
EXTRA_DRC_RUN_base-eco = hopak_sqt.toml
EXTRA_DRC_RUN_rev-eco = hopak_sqt_rev.toml -D variant=rev
drc-extra: $(LAYOUT_DIR)/final.gds
	@test -n "$(EXTRA_DRC_RUN_$(LAYOUT_VARIANT))" || { echo "drc-extra takes LAYOUT_VARIANT=base-eco or rev-eco"; exit 1; }
	mkdir -p $(EXTRA_DRC_DIR)
	sed -e 's/^extra_rules = false/extra_rules = true/' -e '1a patience = 4' signoff/hopak_sqt_block.toml \
		> $(EXTRA_DRC_DIR)/hopak_sqt_block.toml
	grep -q '^extra_rules = true' $(EXTRA_DRC_DIR)/hopak_sqt_block.toml
	for config in hopak_sqt hopak_sqt_rev; do \
		sed -e 's|include = "signoff/hopak_sqt_block.toml"|include = "$(EXTRA_DRC_DIR)/hopak_sqt_block.toml"|' \
			-e 's|include = "signoff/hopak_sqt.toml"|include = "$(EXTRA_DRC_DIR)/hopak_sqt.toml"|' \
			signoff/$$config.toml > $(EXTRA_DRC_DIR)/$$config.toml; \
		grep -q 'include = "$(EXTRA_DRC_DIR)/' $(EXTRA_DRC_DIR)/$$config.toml || exit 1; \
	done
	signoff run $(EXTRA_DRC_DIR)/$(EXTRA_DRC_RUN_$(LAYOUT_VARIANT)) --only drc -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/extra-drc-$(LAYOUT_VARIANT)

# timing, congestion and utilization of the placed design
layout-reports: $(LAYOUT_DIR)/6_place.odb $(LAYOUT_DIR)/7_global_route.odb
	set -o pipefail; $(LAYOUT_ENV) $(LAYOUT_TOOL) -exit -no_init flow/reports.tcl 2>&1 | tee $(LAYOUT_DIR)/reports.log

# The layout tool draws no pictures, so OpenROAD's viewer draws the DEF. It leaves out cells
# under about a pixel wide, so the picture is drawn 1400 pixels wide, then scaled down and cut
# to eight colours to stay small.
PICTURE_DEF ?= $(LAYOUT_DIR)/6_place.def
PICTURE_PNG ?= $(LAYOUT_DIR)/hopak_sqt_placed.png
layout-picture: $(LAYOUT_DIR)/6_place.odb
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) PICTURE_DEF=$(PICTURE_DEF) \
	PICTURE_PNG=$(abspath $(LAYOUT_DIR))/picture_full.png PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	XDG_RUNTIME_DIR=$(abspath $(LAYOUT_DIR))/runtime openroad -exit -no_init -gui flow/picture.tcl
	convert $(LAYOUT_DIR)/picture_full.png -resize 1000x -colors 8 -strip $(PICTURE_PNG)

# floorplan and scan targets on the globally placed design
CHECK_DEF ?= $(LAYOUT_DIR)/$(PLACED_STAGE).def
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --vars $(LAYOUT_DIR)/floorplan.vars \
	--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --sram $(SRAM_MACRO)
check-floorplan: $(LAYOUT_DIR)/$(PLACED_STAGE).odb
	$(CHECK_FLOORPLAN) $(CHECK_DEF)

# The check must fail on a placed design with one west pin moved into the north strip and
# one macro turned the wrong way.
check-floorplan-bad: $(LAYOUT_DIR)/$(PLACED_STAGE).odb
	python3 tests/cases/floorplan_faults.py $(CHECK_DEF) $(LAYOUT_DIR)/floorplan_faults.def
	@if $(CHECK_FLOORPLAN) $(LAYOUT_DIR)/floorplan_faults.def > $(LAYOUT_DIR)/floorplan_faults.log 2>&1; then \
		cat $(LAYOUT_DIR)/floorplan_faults.log; echo "the floorplan check passed a faulty design"; exit 1; fi
	@cat $(LAYOUT_DIR)/floorplan_faults.log
	@grep -q 'tx_in_data\[255\].*north strip' $(LAYOUT_DIR)/floorplan_faults.log
	@grep -q 'u_ram_seq.*orientation' $(LAYOUT_DIR)/floorplan_faults.log
	@echo "the floorplan check failed on both faults, as expected"

# pins of the revised outline against the base's
PINS_BASE_DEF ?= $(BASE_LAYOUT_DIR)/5_scan_stitch.def
PINS_DEF ?= $(CHECK_DEF)
CHECK_PINS = python3 scripts/check_pins.py --vars $(BASE_LAYOUT_DIR)/floorplan.vars $(PINS_BASE_DEF)
check-pins: $(LAYOUT_DIR)/$(PLACED_STAGE).odb
	@test "$(LAYOUT_VARIANT)" = rev || { echo "check-pins compares LAYOUT_VARIANT=rev with the base"; exit 1; }
	$(CHECK_PINS) $(PINS_DEF)

# The check must fail on a copy with mac0_tdata[0] moved one track east.
check-pins-bad: $(LAYOUT_DIR)/$(PLACED_STAGE).odb
	@test "$(LAYOUT_VARIANT)" = rev || { echo "check-pins-bad compares LAYOUT_VARIANT=rev with the base"; exit 1; }
	python3 tests/cases/pin_moved.py $(PINS_DEF) $(LAYOUT_DIR)/pin_moved.def
	@if $(CHECK_PINS) $(LAYOUT_DIR)/pin_moved.def > $(LAYOUT_DIR)/pin_moved.log 2>&1; then \
		cat $(LAYOUT_DIR)/pin_moved.log; echo "the pin check passed a moved pin"; exit 1; fi
	@cat $(LAYOUT_DIR)/pin_moved.log
	@grep -q 'FAIL mac0_tdata\[0\] (south) at' $(LAYOUT_DIR)/pin_moved.log
	@echo "the pin check failed on the moved pin, as expected"

# hand-off views of both outlines
.PHONY: handoff handoff-outline check-handoff-bad handoff-compare handoff-compare-bad
handoff:
	for variant in $(SIGNOFF_VARIANTS); do $(MAKE) handoff-outline LAYOUT_VARIANT=$$variant-eco || exit 1; done

# The release's views come from the metal-only change of each outline, so with LAYOUT_VARIANT=base
# or rev the hand-off targets run again on base-eco or rev-eco. The views go into a folder named
# by the outline alone, as in earlier releases.
ifeq ($(ECO_OF),)
handoff-outline check-handoff-bad handoff-compare handoff-compare-bad:
	$(MAKE) --no-print-directory $@ LAYOUT_VARIANT=$(LAYOUT_VARIANT)-eco
else

# hand-off views of a routed outline: GDS, abstract, timing models and parasitics at slow and
# fast, netlist, constraints of each mode and the pin file, then each opened again
HANDOFF_DIR ?= $(BUILD)/handoff/$(ECO_OF)
HANDOFF_ENV = $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR)
handoff-outline: $(LAYOUT_DIR)/final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/hopak_sqt.gds
	cp $(LAYOUT_DIR)/final.v $(HANDOFF_DIR)/hopak_sqt.v
	sed '/^set_driving_cell/d' $(LAYOUT_SDC) > $(HANDOFF_DIR)/logs/model.sdc
	set -o pipefail; for corner in slow fast; do \
		$(HANDOFF_ENV) LAYOUT_SDC=$(HANDOFF_DIR)/logs/model.sdc HANDOFF_CORNER=$$corner \
			$(LAYOUT_TOOL) -exit -no_init flow/handoff_model.tcl \
			> $(HANDOFF_DIR)/logs/model_$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/model_$$corner.log; exit 1; }; \
	done
	set -o pipefail; for mode in func shift; do \
		$(HANDOFF_ENV) LAYOUT_SDC=sdc/hopak_sqt_$$mode.sdc HANDOFF_MODE=$$mode \
			$(LAYOUT_TOOL) -exit -no_init flow/handoff_views.tcl \
			> $(HANDOFF_DIR)/logs/views_$$mode.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/views_$$mode.log; exit 1; }; \
	done
	set -o pipefail; $(HANDOFF_ENV) $(LAYOUT_TOOL) -exit -no_init flow/handoff_check.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/check.log
	ls -l $(HANDOFF_DIR)

# The check must fail on views whose fast SPEF is a copy of the slow one.
HANDOFF_BAD_DIR = $(HANDOFF_DIR)-bad
check-handoff-bad: handoff-outline
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(HANDOFF_BAD_DIR)
	for view in $(HANDOFF_DIR)/hopak_sqt*; do ln -s $$(realpath $$view) $(HANDOFF_BAD_DIR)/; done
	ln -sf $$(realpath $(HANDOFF_DIR)/hopak_sqt_slow.spef) $(HANDOFF_BAD_DIR)/hopak_sqt_fast.spef
	@if $(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_BAD_DIR) $(LAYOUT_TOOL) -exit -no_init flow/handoff_check.tcl \
		> $(HANDOFF_BAD_DIR)/check.log 2>&1; then \
		cat $(HANDOFF_BAD_DIR)/check.log; echo "the hand-off check passed a fast SPEF with the slow wires"; exit 1; fi
	@grep FAIL $(HANDOFF_BAD_DIR)/check.log
	@grep -q 'FAIL the slow SPEF has 1.0000 times the capacitance' $(HANDOFF_BAD_DIR)/check.log
	@echo "the hand-off check failed on the fast SPEF, as expected"

# The models of one outline timed at slow and fast against a sign-off run's own paths, a few
# ports of each interface, with the routed block timed flat on sign-off's constraints and
# parasitics beside them. It fails when the model, or both others, have no path for a port.
COMPARE_SIGNOFF_DIR ?= $(BUILD)/signoff/hopak_sqt-$(ECO_OF)
COMPARE_PORTS ?= mac0_tdata[5] mac3_tvalid tx_in_data[0] tx_in_data[255] tx_out_data[0] tx_out_data[255] \
	verdict_valid verdict_data[47] s_axi_bready s_axi_wdata[0] s_axi_rdata[0] s_axi_bvalid
COMPARE_DIR ?= $(HANDOFF_DIR)/compare
handoff-compare:
	@test -f $(HANDOFF_DIR)/hopak_sqt_slow.lib -a -f $(HANDOFF_DIR)/hopak_sqt_fast.lib || { echo "no timing models in $(HANDOFF_DIR)"; exit 1; }
	@test -d $(COMPARE_SIGNOFF_DIR)/timing/func || { echo "no functional timing in $(COMPARE_SIGNOFF_DIR)"; exit 1; }
	rm -rf $(COMPARE_DIR)
	mkdir -p $(COMPARE_DIR)
	@status=0; for corner in slow fast; do \
		$(HANDOFF_ENV) HANDOFF_CORNER=$$corner COMPARE_DIR=$(COMPARE_DIR) COMPARE_SIGNOFF_DIR=$(COMPARE_SIGNOFF_DIR) \
			COMPARE_PORTS='$(COMPARE_PORTS)' $(LAYOUT_TOOL) -exit -no_init flow/handoff_flat.tcl \
			> $(COMPARE_DIR)/flat_$$corner.log 2>&1 || { tail -3 $(COMPARE_DIR)/flat_$$corner.log; status=1; }; \
		$(HANDOFF_ENV) HANDOFF_CORNER=$$corner COMPARE_DIR=$(COMPARE_DIR) COMPARE_SIGNOFF_DIR=$(COMPARE_SIGNOFF_DIR) \
			COMPARE_PORTS='$(COMPARE_PORTS)' $(LAYOUT_TOOL) -exit -no_init flow/handoff_compare.tcl \
			> $(COMPARE_DIR)/compare_$$corner.log 2>&1 || { tail -3 $(COMPARE_DIR)/compare_$$corner.log; status=1; }; \
		echo; cat $(COMPARE_DIR)/compare_$$corner.rst || status=1; \
	done; exit $$status

# The comparison must fail on scan_mode, which case analysis holds, so that neither side times it.
handoff-compare-bad:
	@if $(MAKE) --no-print-directory handoff-compare COMPARE_PORTS='mac3_tvalid scan_mode' \
		COMPARE_DIR=$(COMPARE_DIR)-bad > $(COMPARE_DIR)-bad.log 2>&1; then \
		cat $(COMPARE_DIR)-bad.log; echo "the comparison passed a port that no side times"; exit 1; fi
	@cat $(COMPARE_DIR)-bad.log
	@grep -q '^scan_mode .* missing' $(COMPARE_DIR)-bad.log
	@echo "the comparison failed on scan_mode, as expected"
endif

# Release 1.3's views, written in its own worktree by its own scripts from its routed layouts,
# which are first held to the release's digests
RELEASE_13_HANDOFF = $(RELEASE_13_DIR)/build/handoff
.PHONY: release-1.3-handoff handoff-release-compare handoff-release-compare-bad
release-1.3-handoff: release-1.3-base release-1.3-rev
	cd $(RELEASE_13_DIR) && env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) handoff LAYOUT_THREADS=$(LAYOUT_THREADS)

# The views of both outlines against release 1.3's. The abstract and the pin file must keep
# every pin, shape and obstruction, and the models every port and pin capacitance. Arcs that
# move by more than a picosecond are listed, and the netlist's changes summed up.
HANDOFF_RELEASE_DIR ?= $(BUILD)/handoff
handoff-release-compare:
	@status=0; for outline in $(SIGNOFF_VARIANTS); do \
		$(PYTHON_EXE) flow/handoff_release_compare.py --old $(RELEASE_13_HANDOFF)/$$outline \
			--new $(HANDOFF_RELEASE_DIR)/$$outline --outline $$outline --old-release 1.3 --new-release 1.4 \
			> $(HANDOFF_RELEASE_DIR)/release_compare_$$outline.log 2>&1 || status=1; \
		cat $(HANDOFF_RELEASE_DIR)/release_compare_$$outline.log; echo; \
	done; \
	for outline in $(SIGNOFF_VARIANTS); do \
		grep -h '^VERDICT' $(HANDOFF_RELEASE_DIR)/release_compare_$$outline.log || { echo "$$outline: no verdict"; status=1; }; \
	done; exit $$status

# The comparison must fail on a copy of release 1.3's base views with verdict_data[0] one track
# east in the abstract and mac3_tvalid renamed in the slow model, against the views it came from.
HANDOFF_RELEASE_BAD_DIR = $(HANDOFF_RELEASE_DIR)/release_compare_bad
handoff-release-compare-bad:
	rm -rf $(HANDOFF_RELEASE_BAD_DIR)
	$(PYTHON_EXE) tests/cases/handoff_faults.py $(RELEASE_13_HANDOFF)/base $(HANDOFF_RELEASE_BAD_DIR)
	@if $(PYTHON_EXE) flow/handoff_release_compare.py --old $(RELEASE_13_HANDOFF)/base --new $(HANDOFF_RELEASE_BAD_DIR) \
		--outline base --old-release 1.3 --new-release faults > $(HANDOFF_RELEASE_BAD_DIR)/compare.log 2>&1; then \
		cat $(HANDOFF_RELEASE_BAD_DIR)/compare.log; echo "the comparison passed a moved pin and a renamed port"; exit 1; fi
	@grep -E '^(FAIL|VERDICT)' $(HANDOFF_RELEASE_BAD_DIR)/compare.log
	@grep -q '^FAIL pin verdict_data\[0\]: shapes differ' $(HANDOFF_RELEASE_BAD_DIR)/compare.log \
		|| { echo "the comparison failed, but not on verdict_data[0]"; exit 1; }
	@grep -q '^FAIL pin mac3_tvalid is missing from the faults model' $(HANDOFF_RELEASE_BAD_DIR)/compare.log \
		|| { echo "the comparison failed, but not on mac3_tvalid"; exit 1; }
	@echo "the comparison failed on the moved pin and the renamed port, as expected"

# macro clock offsets, read paths, input setup and hold, hold cells on macro inputs, and the
# scan enable and reset trees of the routed block
# Added cells of the routed layout: tie cells by the pins they hold, the scan enable and
# reset trees by level, and hold cells by the endpoints they serve at each corner. The
# power table of a sign-off run goes by group with flow/power_groups.py.
.PHONY: added-cells-report
added-cells-report: $(LAYOUT_DIR)/final.odb
	set -o pipefail; $(LAYOUT_ENV) REPORT_STAGE=final $(LAYOUT_TOOL) -exit -no_init flow/tie_and_tree_report.tcl \
		2>&1 | tee $(LAYOUT_DIR)/tie_and_tree_report.log
	set -o pipefail; for corner in fast slow; do \
		$(LAYOUT_ENV) REPORT_CORNER=$$corner $(LAYOUT_TOOL) -exit -no_init flow/hold_cells.tcl \
			2>&1 | tee $(LAYOUT_DIR)/hold_cells_$$corner.log || exit 1; \
	done
	$(PYTHON_EXE) flow/cell_inventory.py --synth $(SYNTH_NETLIST) --def $(LAYOUT_DIR)/final.def \
		--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --title "$(LAYOUT_VARIANT)" | tee $(LAYOUT_DIR)/cell_inventory.log

closure-report: $(LAYOUT_DIR)/final.odb
	set -o pipefail; for run in func:slow func:fast shift:slow shift:fast; do \
		mode=$${run%:*}; corner=$${run#*:}; \
		$(LAYOUT_ENV) LAYOUT_SDC=sdc/hopak_sqt_$$mode.sdc REPORT_MODE=$$mode REPORT_CORNER=$$corner \
			$(LAYOUT_TOOL) -exit -no_init flow/closure_report.tcl > $(LAYOUT_DIR)/closure_report_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(LAYOUT_DIR)/closure_report_$${mode}_$$corner.log; exit 1; }; \
	done
	cat $(LAYOUT_DIR)/final_reports/closure_*.rpt | grep -v '^arrival'

# release 1.3, the start of the metal-only change of release 1.4
# The worktree's make runs without this make's command-line variables, so it builds exactly as
# the release did.
.PHONY: release-1.3-base release-1.3-rev check-release-1.3 check-release-1.3-bad
$(RELEASE_13_DIR)/Makefile:
	git worktree add --detach $(RELEASE_13_DIR) $(RELEASE_13_COMMIT)

release-1.3-base release-1.3-rev: release-1.3-%: $(RELEASE_13_DIR)/Makefile
	cd $(RELEASE_13_DIR) && env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) gds LAYOUT_VARIANT=$*
	$(MAKE) --no-print-directory check-release-1.3 RELEASE_13_OUTLINES=$*

RELEASE_13_OUTLINES ?= base rev
check-release-1.3:
	cd $(RELEASE_13_DIR) && grep -E '/($(subst $(eval) ,|,$(RELEASE_13_OUTLINES)))/' $(CURDIR)/$(RELEASE_13_DIGESTS) \
		| sha256sum --check --strict

# The check must fail on a copy of the base's routed DEF with one character changed.
RELEASE_13_BAD_DIR = $(BUILD)/checks/release_1.3_bad
check-release-1.3-bad:
	rm -rf $(RELEASE_13_BAD_DIR) && mkdir -p $(RELEASE_13_BAD_DIR)/build/layout/base
	sed '0,/COMPONENTS/s/COMPONENTS/COMPONENTZ/' $(RELEASE_13_DIR)/build/layout/base/final.def \
		> $(RELEASE_13_BAD_DIR)/build/layout/base/final.def
	cp $(RELEASE_13_DIR)/build/layout/base/final.v $(RELEASE_13_BAD_DIR)/build/layout/base/final.v
	@if (cd $(RELEASE_13_BAD_DIR) && grep /base/ $(CURDIR)/$(RELEASE_13_DIGESTS) | sha256sum --check --strict) \
		> $(RELEASE_13_BAD_DIR)/check.log 2>&1; then \
		cat $(RELEASE_13_BAD_DIR)/check.log; echo "the digest check passed a changed DEF"; exit 1; fi
	@cat $(RELEASE_13_BAD_DIR)/check.log
	@grep -q 'build/layout/base/final.def: FAILED' $(RELEASE_13_BAD_DIR)/check.log \
		|| { echo "the digest check failed, but not on the changed DEF"; exit 1; }
	@echo "the digest check failed on the changed DEF, as expected"

# Release 1.4.1 changes only the bench, so each changed outline's GDS, final DEF and netlist must
# equal the release 1.4 run's. Every listed file must be read and match.
.PHONY: check-release-1.4 check-release-1.4-bad
RELEASE_14_FILES := $(shell grep -cv '^\#' $(RELEASE_14_DIGESTS))
check-release-1.4:
	@cd $(BUILD) && sha256sum --check --strict $(CURDIR)/$(RELEASE_14_DIGESTS) > release_1.4_check.log 2>&1; status=$$?; \
		cat release_1.4_check.log; \
		matched=$$(grep -c ': OK$$' release_1.4_check.log); \
		if [ $$status -ne 0 ] || [ "$$matched" -ne $(RELEASE_14_FILES) ] || [ $(RELEASE_14_FILES) -ne 6 ]; then \
			echo "release 1.4 digests: FAIL ($$matched of $(RELEASE_14_FILES) files match)"; exit 1; fi; \
		echo "release 1.4 digests: $$matched of $(RELEASE_14_FILES) files match"

# The check must fail on a copy of the base's final DEF with one character changed.
RELEASE_14_BAD_DIR = $(BUILD)/checks/release_1.4_bad
check-release-1.4-bad:
	rm -rf $(RELEASE_14_BAD_DIR) && mkdir -p $(RELEASE_14_BAD_DIR)/layout/base-eco $(RELEASE_14_BAD_DIR)/layout/rev-eco
	for file in $$(grep -v '^#' $(RELEASE_14_DIGESTS) | awk '{print $$2}'); do cp $(BUILD)/$$file $(RELEASE_14_BAD_DIR)/$$file || exit 1; done
	sed -i '0,/COMPONENTS/s/COMPONENTS/COMPONENTZ/' $(RELEASE_14_BAD_DIR)/layout/base-eco/final.def
	@if $(MAKE) --no-print-directory check-release-1.4 BUILD=$(RELEASE_14_BAD_DIR) > $(RELEASE_14_BAD_DIR)/check.log 2>&1; then \
		cat $(RELEASE_14_BAD_DIR)/check.log; echo "the digest check passed a changed DEF"; exit 1; fi
	@cat $(RELEASE_14_BAD_DIR)/check.log
	@grep -q 'layout/base-eco/final.def: FAILED$$' $(RELEASE_14_BAD_DIR)/check.log \
		|| { echo "the digest check failed, but not on the changed DEF"; exit 1; }
	@echo "the digest check failed on the changed DEF, as expected"
