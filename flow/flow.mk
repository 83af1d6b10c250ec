# Layout from the synthesized netlist to global route

LAYOUT_VARIANT ?= base
LAYOUT_DIR ?= $(BUILD)/layout/$(LAYOUT_VARIANT)
LAYOUT_THREADS ?= 8
LAYOUT_SDC ?= sdc/hopak_sqt_func.sdc
LAYOUT_NETLIST ?= $(BUILD)/synth/hopak_sqt.v
SYNTH_AREA ?= $(BUILD)/synth/area.txt
PLACE_DENSITY ?= 0.6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: floorplan global-place place global-route layout-reports layout-picture \
	check-floorplan check-floorplan-bad layout-inputs clock-tree route gds routed-picture signoff

floorplan: $(LAYOUT_DIR)/3_pdn.odb
global-place: $(LAYOUT_DIR)/5_scan_stitch.odb
place: $(LAYOUT_DIR)/6_place.odb
global-route: $(LAYOUT_DIR)/7_global_route.odb
clock-tree: $(LAYOUT_DIR)/8_clock_tree.odb
route: $(LAYOUT_DIR)/9_route.odb
gds: $(LAYOUT_DIR)/final.gds

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_NETLIST=$(LAYOUT_NETLIST) SYNTH_AREA=$(SYNTH_AREA) \
	PLACE_DENSITY=$(PLACE_DENSITY) SRAM_MACRO=$(SRAM_MACRO) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	SRAM_LEF=$(SRAM_LEF) CELL_LIB_SLOW=$(CELL_LIB_SLOW) SRAM_LIB_SLOW=$(SRAM_LIB_SLOW) \
	CELL_LIB_FAST=$(CELL_LIB_FAST) SRAM_LIB_FAST=$(SRAM_LIB_FAST)

# Every stage reads these besides its own script and the stage before it.
LAYOUT_COMMON = flow/setup.tcl $(LAYOUT_SDC) /opt/signoff/sdc.tcl $(PLATFORM_DIR)/setRC.tcl \
	$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
LAYOUT_SETTINGS = SRAM_MACRO=$(SRAM_MACRO) PLACE_DENSITY=$(PLACE_DENSITY) $(shell $(LAYOUT_TOOL) -version 2>&1 | head -1)

# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a
# rerun starts from the first stage whose inputs differ.
define layout_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(LAYOUT_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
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

$(eval $(call layout_stage,1_floorplan,floorplan,$(LAYOUT_NETLIST) $(SYNTH_AREA) flow/macros.tcl flow/pins.tcl))
$(eval $(call layout_stage,2_scan_replace,scan_replace,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_pdn,pdn,$(LAYOUT_DIR)/2_scan_replace.odb))
$(eval $(call layout_stage,4_global_place,global_place,$(LAYOUT_DIR)/3_pdn.odb))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,$(LAYOUT_DIR)/4_global_place.odb))
$(eval $(call layout_stage,6_place,place,$(LAYOUT_DIR)/5_scan_stitch.odb))
$(eval $(call layout_stage,7_global_route,global_route,$(LAYOUT_DIR)/6_place.odb))
$(eval $(call layout_stage,8_clock_tree,clock_tree,$(LAYOUT_DIR)/6_place.odb $(CELL_LIB_FAST) $(SRAM_LIB_FAST)))
$(eval $(call layout_stage,9_route,route,$(LAYOUT_DIR)/8_clock_tree.odb $(CELL_LIB_FAST) $(SRAM_LIB_FAST)))
$(eval $(call layout_stage,final,finish,$(LAYOUT_DIR)/9_route.odb $(CELL_LIB_FAST) $(SRAM_LIB_FAST) $(PLATFORM_DIR)/rcx_patterns.rules))

# GDS from the routed DEF, with the kit's own layouts of the cells and the SRAM
PYTHON_EXE ?= python3
CELL_GDS ?= $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS ?= $(KIT_REF)/sg13g2_sram/gds/$(SRAM_MACRO).gds
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/gds.py $(CELL_GDS) $(SRAM_GDS)
	set -o pipefail; $(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/final.def --map $(PLATFORM_DIR)/sg13g2.map \
		--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
		--top hopak_sqt --out $@ 2>&1 | tee $(LAYOUT_DIR)/final_gds.log

# a small picture of the routed layout, drawn from the GDS and cut to eight colours
ROUTED_PNG ?= $(LAYOUT_DIR)/hopak_sqt_routed.png
routed-picture: $(LAYOUT_DIR)/final.gds
	$(PYTHON_EXE) flow/gds_picture.py --gds $< --out $(LAYOUT_DIR)/routed_full.png --width 1000
	convert $(LAYOUT_DIR)/routed_full.png -colors 8 -strip $(ROUTED_PNG)

# sign-off of the base outline, rebuilt from synthesis to GDS first, then the project's own checks
SIGNOFF_CORES ?= 8
signoff: $(LAYOUT_DIR)/final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(LAYOUT_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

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
CHECK_DEF ?= $(LAYOUT_DIR)/5_scan_stitch.def
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --vars $(LAYOUT_DIR)/floorplan.vars \
	--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --sram $(SRAM_MACRO)
check-floorplan: $(LAYOUT_DIR)/5_scan_stitch.odb
	$(CHECK_FLOORPLAN) $(CHECK_DEF)

# The check must fail on a placed design with one west pin moved into the north strip and
# one macro turned the wrong way.
check-floorplan-bad: $(LAYOUT_DIR)/5_scan_stitch.odb
	python3 tests/cases/floorplan_faults.py $(CHECK_DEF) $(LAYOUT_DIR)/floorplan_faults.def
	@if $(CHECK_FLOORPLAN) $(LAYOUT_DIR)/floorplan_faults.def > $(LAYOUT_DIR)/floorplan_faults.log 2>&1; then \
		cat $(LAYOUT_DIR)/floorplan_faults.log; echo "the floorplan check passed a faulty design"; exit 1; fi
	@cat $(LAYOUT_DIR)/floorplan_faults.log
	@grep -q 'tx_in_data\[255\].*north strip' $(LAYOUT_DIR)/floorplan_faults.log
	@grep -q 'u_ram_seq.*orientation' $(LAYOUT_DIR)/floorplan_faults.log
	@echo "the floorplan check failed on both faults, as expected"
