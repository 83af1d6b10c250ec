# Tool commands, kit views, synthesis and equivalence

# tools
SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
# routing options of the layout tool's own, as procedures that the ECO stage sources
ROUTER_PROCS ?= tools/router_procs.tcl
SIMULATOR ?= poppy
EQUIVALENCE_TOOL ?= eqcheck

# kit views
PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACRO := RM_IHPSG13_2P_1024x32_c2_bm_bist

# Standard-cell views come from the flow platform's copy of the kit, which is the one
# sign-off reads; the SRAM views come from the kit itself.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_SLOW := $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
SRAM_LIB_TYP := $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib
SRAM_LIB_FAST := $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib

TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT_REF)/sg13g2_sram/lef/$(SRAM_MACRO).lef

.PHONY: synth equiv equiv-base tools-inputs

# A stamp holds the hashes of its inputs and is rewritten only when they change, so what
# depends on it rebuilds on content and never on dates. The new copy has the shell's
# process number in its name, since two make calls on one build may check a stamp at once.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi
endef

# synthesis
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_THREADS ?= 4
SYNTH_NETLIST := $(SYNTH_DIR)/hopak_sqt.v
SYNTH_INPUTS := $(RTL_FILES) tools/synthesis.tcl sdc/hopak_sqt_func.sdc /opt/signoff/sdc.tcl \
	$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: tools-inputs
	$(call write_stamp,$(SYNTH_INPUTS),WINDOW_BITS=$(WINDOW_BITS) $(shell $(SYNTHESIS_TOOL) --version))

$(SYNTH_NETLIST) $(SYNTH_DIR)/area.txt &: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/run.json
	set -o pipefail; \
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) WINDOW_BITS=$(WINDOW_BITS) \
	RTL_FILES="$(RTL_FILES)" CELL_LIB_SLOW=$(CELL_LIB_SLOW) SRAM_LIB_SLOW=$(SRAM_LIB_SLOW) \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	$(SYNTHESIS_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synthesis.tcl 2>&1 | tee $(SYNTH_DIR)/synthesis.log
	@cat $(SYNTH_DIR)/area.txt

# equivalence
# The checker refuses paths through links and inputs in its own folder, so each proof runs in
# the real build folder with its inputs one level down. A netlist with scan flops is compared
# with scan_en held low and scan_out taken off both sides.
EQUIV_DIR ?= $(BUILD)/equiv
NETLIST ?= $(SYNTH_NETLIST)
EQUIV_THREADS ?= 4
EQUIV_RUN = $(EQUIV_DIR)/$(subst /,_,$(basename $(NETLIST)))
EQUIV_SCAN = $(shell grep -q 'sg13g2_sdf' $(NETLIST) 2>/dev/null && echo scan || echo plain)
REFERENCE_INPUTS := $(RTL_FILES) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)

$(EQUIV_DIR)/reference/inputs.sha256: tools-inputs
	$(call write_stamp,$(REFERENCE_INPUTS),WINDOW_BITS=$(WINDOW_BITS) $(shell $(SYNTHESIS_TOOL) --version))

$(EQUIV_DIR)/reference/plain.v: $(EQUIV_DIR)/reference/inputs.sha256
	$(SYNTHESIS_TOOL) ref --top hopak_sqt --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) -G WINDOW_BITS=$(WINDOW_BITS) \
		--findings $@.findings -o $@ $(RTL_FILES)

$(EQUIV_DIR)/reference/scan.v: $(EQUIV_DIR)/reference/inputs.sha256
	$(SYNTHESIS_TOOL) ref --top hopak_sqt --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) -G WINDOW_BITS=$(WINDOW_BITS) \
		--remove-port scan_out --findings $@.findings -o $@ $(RTL_FILES)

equiv: $(EQUIV_DIR)/reference/plain.v $(EQUIV_DIR)/reference/scan.v $(filter $(SYNTH_NETLIST),$(NETLIST))
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	rm -rf $(EQUIV_RUN)
	mkdir -p $(EQUIV_RUN)/in
	cp $(EQUIV_DIR)/reference/$(EQUIV_SCAN).v $(EQUIV_RUN)/in/reference.v
	cp $(EQUIV_DIR)/reference/$(EQUIV_SCAN).v.boxes $(EQUIV_RUN)/in/reference.v.boxes
	tclsh tools/remove_ports.tcl $(NETLIST) $(EQUIV_RUN)/in/netlist.v $(if $(filter scan,$(EQUIV_SCAN)),scan_out)
	if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQUIV_RUN)/in/stages; else mkdir $(EQUIV_RUN)/in/stages; fi
	sed -e 's|@CELL_LIB@|$(CELL_LIB_SLOW)|' -e 's|@SRAM_LIB@|$(SRAM_LIB_SLOW)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
		tools/equiv_$(EQUIV_SCAN).yaml > $(EQUIV_RUN)/job.yaml
	cd $$(realpath $(EQUIV_RUN)) && $(EQUIVALENCE_TOOL) --config job.yaml

# The revised outline is built from the base's scan-inserted netlist, so its netlists are also
# proved equal to that one, with the same job and the scan outputs off both sides. Antenna
# diodes and fill have no logic and no partner on the other side, so both copies lose them.
EQUIV_BASE_NETLIST ?= $(BUILD)/layout/base/5_scan_stitch.v
EQUIV_BASE_RUN = $(EQUIV_RUN)_against_base

equiv-base: $(EQUIV_DIR)/reference/scan.v
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@test -f $(EQUIV_BASE_NETLIST) || { echo "no base netlist $(EQUIV_BASE_NETLIST)"; exit 1; }
	rm -rf $(EQUIV_BASE_RUN)
	mkdir -p $(EQUIV_BASE_RUN)/in
	tclsh tools/remove_ports.tcl $(EQUIV_BASE_NETLIST) $(EQUIV_BASE_RUN)/in/reference.v scan_out
	cp $(EQUIV_DIR)/reference/scan.v.boxes $(EQUIV_BASE_RUN)/in/reference.v.boxes
	tclsh tools/remove_ports.tcl $(NETLIST) $(EQUIV_BASE_RUN)/in/netlist.v scan_out
	sed -i -E '/^ *sg13g2_(antennanp|fill_[0-9]+|decap_[0-9]+) [^(]*\([^;]*\);$$/d' \
		$(EQUIV_BASE_RUN)/in/reference.v $(EQUIV_BASE_RUN)/in/netlist.v
	if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQUIV_BASE_RUN)/in/stages; else mkdir $(EQUIV_BASE_RUN)/in/stages; fi
	sed -e 's|@CELL_LIB@|$(CELL_LIB_SLOW)|' -e 's|@SRAM_LIB@|$(SRAM_LIB_SLOW)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
		tools/equiv_scan.yaml > $(EQUIV_BASE_RUN)/job.yaml
	cd $$(realpath $(EQUIV_BASE_RUN)) && $(EQUIVALENCE_TOOL) --config job.yaml

