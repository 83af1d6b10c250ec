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

.PHONY: help
help:
	@echo "targets: bench synth floorplan place equiv model signoff ci"
