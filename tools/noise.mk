# Coupled noise on the reset tree nets of a routed outline

NOISE_DIR ?= $(BUILD)/noise/$(LAYOUT_VARIANT)
NOISE_SIGNOFF_DIR ?= $(BUILD)/signoff/hopak_sqt-$(patsubst %-eco,%,$(LAYOUT_VARIANT))
# A metal-only change has no global route of its own, so its estimates are those of its start.
NOISE_GLOBAL_DIR ?= $(if $(ECO_OF),$(RELEASE_13_DIR)/build/layout/$(ECO_OF),$(LAYOUT_DIR))
NOISE_THREADS ?= 4
NOISE_FACTORS ?= 1 2 3 all
NOISE_SPEF_SLOW := $(NOISE_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
NOISE_SPEF_FAST := $(NOISE_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef

.PHONY: reset-noise
reset-noise:
	@for file in $(NOISE_GLOBAL_DIR)/9_route_global.odb $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def \
		$(LAYOUT_DIR)/final.spef $(LAYOUT_DIR)/final.v $(NOISE_SPEF_SLOW) $(NOISE_SPEF_FAST); do \
		test -f $$file || { echo "missing $$file"; exit 1; }; \
	done
	rm -rf $(NOISE_DIR)
	mkdir -p $(NOISE_DIR)/spice
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(NOISE_DIR)/spice/

# nets named by the repair's noise check, on global-route estimates and on extracted wires
	set -o pipefail; for stage in 9_route_global final; do \
		stage_dir=$(LAYOUT_DIR); test $$stage = final || stage_dir=$(NOISE_GLOBAL_DIR); \
		$(LAYOUT_ENV) LAYOUT_DIR=$$stage_dir LAYOUT_THREADS=$(NOISE_THREADS) REPORT_STAGE=$$stage \
			REPORT_FILE=$(NOISE_DIR)/named_$$stage.txt \
			$(LAYOUT_TOOL) -exit -no_init tools/reset_noise_report.tcl > $(NOISE_DIR)/named_$$stage.log 2>&1 \
			|| { tail -20 $(NOISE_DIR)/named_$$stage.log; exit 1; }; \
		cat $(NOISE_DIR)/named_$$stage.txt; \
	done

# wires, capacitance and neighbours
	python3 scripts/reset_noise.py survey --named $(NOISE_DIR)/named_9_route_global.txt \
		--named-extracted $(NOISE_DIR)/named_final.txt --routed-def $(LAYOUT_DIR)/final.def \
		--coupled-spef $(LAYOUT_DIR)/final.spef --signoff-spef $(NOISE_SPEF_SLOW) \
		--out $(NOISE_DIR)/survey.json --aggressors $(NOISE_DIR)/aggressors.txt

# aggressor windows at slow and fast
	NETLIST=$(LAYOUT_DIR)/final.v CELL_LIB=$(CELL_LIB_SLOW) SRAM_LIB=$(SRAM_LIB_SLOW) SDC=sdc/hopak_sqt_func.sdc \
		SPEF=$(NOISE_SPEF_SLOW) NETS_FILE=$(NOISE_DIR)/aggressors.txt WINDOWS_FILE=$(NOISE_DIR)/windows_slow.tsv \
		sta -no_splash -no_init -threads $(NOISE_THREADS) -exit scripts/aggressor_windows.tcl > $(NOISE_DIR)/windows_slow.log 2>&1 \
		|| { tail -20 $(NOISE_DIR)/windows_slow.log; exit 1; }
	NETLIST=$(LAYOUT_DIR)/final.v CELL_LIB=$(CELL_LIB_FAST) SRAM_LIB=$(SRAM_LIB_FAST) SDC=sdc/hopak_sqt_func.sdc \
		SPEF=$(NOISE_SPEF_FAST) NETS_FILE=$(NOISE_DIR)/aggressors.txt WINDOWS_FILE=$(NOISE_DIR)/windows_fast.tsv \
		sta -no_splash -no_init -threads $(NOISE_THREADS) -exit scripts/aggressor_windows.tcl > $(NOISE_DIR)/windows_fast.log 2>&1 \
		|| { tail -20 $(NOISE_DIR)/windows_fast.log; exit 1; }

# driver hold resistance, glitch simulation, reset pin levels
	set -o pipefail; PDK_ROOT=$(PDK_ROOT) scripts/reset_driver_resistance.sh | tee $(NOISE_DIR)/driver_resistance.txt
	set -o pipefail; PDK_ROOT=$(PDK_ROOT) PDK=ihp-sg13g2 python3 scripts/reset_noise.py glitch \
		--survey $(NOISE_DIR)/survey.json --windows-slow $(NOISE_DIR)/windows_slow.tsv \
		--windows-fast $(NOISE_DIR)/windows_fast.tsv --driver-resistance $(NOISE_DIR)/driver_resistance.txt \
		--spice-dir $(NOISE_DIR)/spice --factors $(NOISE_FACTORS) --jobs $(NOISE_THREADS) \
		--out $(NOISE_DIR)/glitch.json | tee $(NOISE_DIR)/glitch.log
	set -o pipefail; PDK_ROOT=$(PDK_ROOT) PDK=ihp-sg13g2 python3 scripts/reset_noise.py levels \
		--spice-dir $(NOISE_DIR)/spice --out $(NOISE_DIR)/levels.txt
	python3 scripts/reset_noise.py table --glitch $(NOISE_DIR)/glitch.json --levels $(NOISE_DIR)/levels.txt \
		| tee $(NOISE_DIR)/table.rst
