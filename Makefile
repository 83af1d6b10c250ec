# HOPAK-SQT build: simulation, synthesis, layout, sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
WINDOW_BITS ?= 64
RTL_FILES := rtl/hopak_pkg.sv $(filter-out rtl/hopak_pkg.sv,$(sort $(wildcard rtl/*.sv)))

-include tools/tools.mk
-include tools/simulation.mk
-include tb/bench.mk
-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/sram_access.mk
-include tools/checks.mk
-include tools/noise.mk

.PHONY: help
help:
	@echo "targets: bench bench-four-state synth equiv floorplan global-place place global-route clock-tree route gds closure-report floorplan-picture routed-picture gds-digest layout-reports layout-picture check-floorplan check-floorplan-bad check-pins check-pins-bad scan-shift scan-shift-bad scan-patterns scan-patterns-bad xcheck xcheck-bad model signoff drc-extra handoff handoff-outline check-handoff-bad handoff-compare handoff-compare-bad check-spares check-spares-bad check-pin-file check-pin-file-bad check-revision check-revision-bad revision-map sram-access sram-access-study sram-access-study-bad gating-study reset-noise ci release-1.3-handoff handoff-release-compare handoff-release-compare-bad base-layer-xor base-layer-xor-bad check-release-1.4 check-release-1.4-bad"
	@echo "signoff and handoff cover both outlines; the other layout targets take LAYOUT_VARIANT=base (the default) or rev, and base-eco or rev-eco with ECO_PATCH"
	@echo "the hand-off targets of one outline run on its metal-only change, base-eco or rev-eco, and write build/handoff/base or rev"

# continuous integration steps, called one by one from .ci/run
SIGNOFF_CONFIG := signoff/hopak_sqt.toml
CI_CORES ?= 8

.PHONY: ci ci-function ci-place ci-equiv ci-early ci-floorplan ci-checks ci-revision ci-revision-field
ci:
	bash .ci/run

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/ci-function

ci-place:
	$(MAKE) global-place

ci-equiv:
	$(MAKE) equiv NETLIST=$(BUILD)/layout/base/5_scan_stitch.v

ci-early:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --early $(BUILD)/layout/base/5_scan_stitch.def --out $(BUILD)/signoff/ci-early

ci-floorplan:
	$(MAKE) check-floorplan check-floorplan-bad

ci-checks:
	$(MAKE) xcheck xcheck-bad
	$(MAKE) scan-shift scan-shift-bad SCAN_NETLIST=$(BUILD)/layout/base/5_scan_stitch.v

# the revised outline through global placement, from the base's scan netlist of ci-place, and
# its placed netlist proved equal to that netlist
ci-revision:
	$(MAKE) global-place check-floorplan check-pins check-pins-bad LAYOUT_VARIANT=rev
	$(MAKE) equiv-base NETLIST=$(BUILD)/layout/rev/4_global_place.v

# the ID revision field of the synthesized netlist, read at the pins that its own constant cells
# drive, since synthesis names the multiplexer cells afresh
CI_REVISION_MAP = $(BUILD)/checks/revision_map_synth.txt

ci-revision-field:
	mkdir -p $(dir $(CI_REVISION_MAP))
	$(MAKE) revision-map REVISION_MAP_NETLISTS=$(BUILD)/synth/hopak_sqt.v REVISION_MAP=$(CI_REVISION_MAP) \
		REVISION_MAP_SOURCE="the synthesized netlist"
	$(MAKE) check-revision check-revision-bad REVISION_NETLIST=$(BUILD)/synth/hopak_sqt.v REVISION_MAP=$(CI_REVISION_MAP)
