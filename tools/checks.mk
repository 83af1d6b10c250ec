# Scan shift, scan capture and four-state checks in Poppy

CHECKS_DIR ?= $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECKS_SIM = $(SIMULATOR) sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --timescale 1ns/1ps

CHECK_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tb/sram_macro_model.sv

.PHONY: scan-shift scan-shift-bad scan-patterns xcheck xcheck-rtl xcheck-netlist xcheck-bad

# copy into the run folder, refusing a netlist cut short by a rewrite in progress
define checks_copy
	@test -f $(1) || { echo "missing $(1)"; exit 1; }
	cp $(1) $(2)
	@case $(2) in *.v) tail -n 5 $(2) | grep -q '^endmodule' || { echo "$(1) is incomplete"; exit 1; };; esac
endef

# run folder, test top, file list
define checks_run
	@start=$$(date +%s.%N); \
	$(CHECKS_SIM) -f $(3) --top $(2) > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/sim.exit; \
	echo "$$(date +%s.%N) $$start" | awk '{ printf "%.1f\n", $$1 - $$2 }' > $(1)/sim.seconds
endef

# scan shift
# The chains are stitched after the first global placement and keep their order up to
# the routed netlist, so the stitch log gives the lengths of both.
SCAN_LAYOUT_DIR ?= $(BUILD)/layout/base
SCAN_NETLIST ?= $(firstword $(wildcard $(SCAN_LAYOUT_DIR)/final.v) $(SCAN_LAYOUT_DIR)/5_scan_stitch.v)
SCAN_STITCH_LOG ?= $(SCAN_LAYOUT_DIR)/5_scan_stitch.log
SCAN_BAD_CHAIN ?= 5

# The SRAMs sit on no chain, so they are port-only stubs cut from the kit's model.
define sram_stub
	sed -n '/^module/,/^`ifdef FUNCTIONAL/p' $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_MACRO).v | sed '$$d' > $(1)/sram_stub.v
	echo endmodule >> $(1)/sram_stub.v
endef

define scan_shift_inputs
	$(call sram_stub,$(1))
	sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/+chain_length_\1=\2/p' $(1)/stitch.log > $(1)/lengths.f
	echo "+scan_flops=$$(grep -c '^ *sg13g2_sdf' $(1)/netlist.v)" >> $(1)/lengths.f
	printf '%s\n' -nospecify $(CHECK_CELL_MODELS) $(1)/sram_stub.v $(1)/netlist.v tests/scan_shift_tb.sv -f $(1)/lengths.f > $(1)/files.f
endef

scan-shift:
	rm -rf $(CHECKS_DIR)/scan_shift
	mkdir -p $(CHECKS_DIR)/scan_shift
	$(call checks_copy,$(SCAN_NETLIST),$(CHECKS_DIR)/scan_shift/netlist.v)
	$(call checks_copy,$(SCAN_STITCH_LOG),$(CHECKS_DIR)/scan_shift/stitch.log)
	$(call scan_shift_inputs,$(CHECKS_DIR)/scan_shift)
	$(call checks_run,$(CHECKS_DIR)/scan_shift,scan_shift_tb,$(CHECKS_DIR)/scan_shift/files.f)
	@grep -E '^(shifting|chain|SCAN SHIFT|ERROR)' $(CHECKS_DIR)/scan_shift/sim.log || true
	@if [ "$$(cat $(CHECKS_DIR)/scan_shift/sim.exit)" = 0 ] && grep -qx 'SCAN SHIFT PASS' $(CHECKS_DIR)/scan_shift/sim.log; then \
	  echo "scan shift on $(SCAN_NETLIST): pass, $$(cat $(CHECKS_DIR)/scan_shift/sim.seconds) s"; \
	else \
	  echo "scan shift on $(SCAN_NETLIST): FAIL, see $(CHECKS_DIR)/scan_shift/sim.log"; exit 1; \
	fi

# The shift must fail on a copy whose chain SCAN_BAD_CHAIN has lost one flop, and say so.
scan-shift-bad:
	rm -rf $(CHECKS_DIR)/scan_shift_bad
	mkdir -p $(CHECKS_DIR)/scan_shift_bad
	$(call checks_copy,$(SCAN_NETLIST),$(CHECKS_DIR)/scan_shift_bad/stitched.v)
	$(call checks_copy,$(SCAN_STITCH_LOG),$(CHECKS_DIR)/scan_shift_bad/stitch.log)
	python3 tests/cases/scan_chain_fault.py $(CHECKS_DIR)/scan_shift_bad/stitched.v \
	  $(CHECKS_DIR)/scan_shift_bad/netlist.v $(SCAN_BAD_CHAIN)
	$(call scan_shift_inputs,$(CHECKS_DIR)/scan_shift_bad)
	$(call checks_run,$(CHECKS_DIR)/scan_shift_bad,scan_shift_tb,$(CHECKS_DIR)/scan_shift_bad/files.f)
	@grep -E '^(chain|SCAN SHIFT|ERROR)' $(CHECKS_DIR)/scan_shift_bad/sim.log || true
	@if [ "$$(cat $(CHECKS_DIR)/scan_shift_bad/sim.exit)" = 0 ]; then \
	  echo "the scan shift passed a netlist with a shortened chain"; exit 1; fi
	@length=$$(sed -n 's/^+chain_length_$(SCAN_BAD_CHAIN)=//p' $(CHECKS_DIR)/scan_shift_bad/lengths.f); \
	grep -q "chain $(SCAN_BAD_CHAIN): stitch reports $$length flops, pattern out after $$((length - 1)) cycles" \
	  $(CHECKS_DIR)/scan_shift_bad/sim.log || { echo "the scan shift failed, but not on chain $(SCAN_BAD_CHAIN)"; exit 1; }
	@echo "the scan shift failed on chain $(SCAN_BAD_CHAIN), as expected"

# scan patterns
# After grading, the first patterns are loaded through the chains, captured with one edge and
# unloaded in Poppy, and every known bit must match the grader's. Each sampled fault is then tied
# into a copy of the netlist: a detected one must fail the same run at the pattern that the grader
# found first, and an undetected one must pass it.
SCAN_CAPTURE_FILES = -nospecify $(CHECK_CELL_MODELS) $(SCAN_PATTERNS_DIR)/sram_stub.v +incdir+$(SCAN_PATTERNS_DIR)

# run folder, netlist
define scan_capture_files
printf '%s\n' $(SCAN_CAPTURE_FILES) $(2) tests/scan_capture_tb.sv > $(1)/files.f
endef

scan-patterns: scan-patterns-grade
	$(call sram_stub,$(SCAN_PATTERNS_DIR))
	mkdir -p $(SCAN_PATTERNS_DIR)/capture
	$(call scan_capture_files,$(SCAN_PATTERNS_DIR)/capture,$(SCAN_NETLIST))
	$(call checks_run,$(SCAN_PATTERNS_DIR)/capture,scan_capture_tb,$(SCAN_PATTERNS_DIR)/capture/files.f)
	@grep -E '^(unknown:|[0-9]+ patterns:|SCAN CAPTURE|ERROR)' $(SCAN_PATTERNS_DIR)/capture/sim.log || true
	@if [ "$$(cat $(SCAN_PATTERNS_DIR)/capture/sim.exit)" = 0 ] && grep -qx 'SCAN CAPTURE PASS' $(SCAN_PATTERNS_DIR)/capture/sim.log; then \
	  echo "scan capture of $(SCAN_PATTERNS_CHECKED) patterns on $(SCAN_NETLIST): pass, $$(cat $(SCAN_PATTERNS_DIR)/capture/sim.seconds) s"; \
	else \
	  echo "scan capture on $(SCAN_NETLIST): FAIL, see $(SCAN_PATTERNS_DIR)/capture/sim.log"; exit 1; \
	fi
	@grep -q ' detected [0-9]*$$' $(SCAN_PATTERNS_DIR)/fault_sample.txt && grep -q ' undetected -$$' $(SCAN_PATTERNS_DIR)/fault_sample.txt \
	  || { echo "the fault sample lacks a detected or an undetected fault"; exit 1; }
	@number=0; while read -r instance pin value expect pattern; do \
	  number=$$((number + 1)); run=$(SCAN_PATTERNS_DIR)/fault_$$number; mkdir -p $$run; \
	  python3 tests/cases/stuck_at_fault.py $(SCAN_NETLIST) $$run/netlist.v "$$instance" $$pin $$value > /dev/null || exit 1; \
	  $(call scan_capture_files,$$run,$$run/netlist.v); \
	  $(CHECKS_SIM) -f $$run/files.f --top scan_capture_tb > $$run/sim.log 2>&1; status=$$?; \
	  first=$$(sed -n 's/.*mismatch: pattern \([0-9]*\) .*/\1/p' $$run/sim.log | head -n 1); \
	  if [ $$expect = detected ] && [ $$status != 0 ] && [ "$$first" = "$$pattern" ]; then \
	    echo "$$instance $$pin stuck-at $$value: fails at pattern $$first, as graded"; \
	  elif [ $$expect = undetected ] && [ $$status = 0 ] && grep -qx 'SCAN CAPTURE PASS' $$run/sim.log; then \
	    echo "$$instance $$pin stuck-at $$value: passes, as graded"; \
	  else \
	    echo "$$instance $$pin stuck-at $$value: graded $$expect at pattern $$pattern, simulated exit $$status" \
	      "with the first mismatch at pattern $${first:-none}, see $$run/sim.log"; exit 1; \
	  fi; \
	done < $(SCAN_PATTERNS_DIR)/fault_sample.txt

# four-state check after reset
XCHECK_NETLIST ?= $(SYNTH_NETLIST)

# run folder, design files, label
define xcheck_sim
	printf '%s\n' +define+FUNCTIONAL -nospecify $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(2) tests/xcheck_tb.sv > $(1)/files.f
	$(call checks_run,$(1),xcheck_tb,$(1)/files.f)
	@grep -E '^(cycle|[0-9]+ core cycles|XCHECK|ERROR)' $(1)/sim.log || true
endef

define xcheck_verdict
	@if [ "$$(cat $(1)/sim.exit)" = 0 ] && grep -qx 'XCHECK PASS' $(1)/sim.log; then \
	  echo "four-state check on $(2): pass, $$(cat $(1)/sim.seconds) s"; \
	else \
	  echo "four-state check on $(2): FAIL, see $(1)/sim.log"; exit 1; \
	fi
endef

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	rm -rf $(CHECKS_DIR)/xcheck_rtl
	mkdir -p $(CHECKS_DIR)/xcheck_rtl
	$(call xcheck_sim,$(CHECKS_DIR)/xcheck_rtl,$(RTL_FILES))
	$(call xcheck_verdict,$(CHECKS_DIR)/xcheck_rtl,the RTL)

xcheck-netlist: $(filter $(SYNTH_NETLIST),$(XCHECK_NETLIST))
	rm -rf $(CHECKS_DIR)/xcheck_netlist
	mkdir -p $(CHECKS_DIR)/xcheck_netlist
	$(call checks_copy,$(XCHECK_NETLIST),$(CHECKS_DIR)/xcheck_netlist/netlist.v)
	$(call xcheck_sim,$(CHECKS_DIR)/xcheck_netlist,$(CHECKS_DIR)/xcheck_netlist/netlist.v)
	$(call xcheck_verdict,$(CHECKS_DIR)/xcheck_netlist,$(XCHECK_NETLIST))

# The check must fail on a copy of the RTL whose write response valid has no reset.
XCHECK_BAD_PATCH := tests/cases/xcheck_bvalid_reset.patch

xcheck-bad:
	rm -rf $(CHECKS_DIR)/xcheck_bad
	mkdir -p $(CHECKS_DIR)/xcheck_bad/rtl
	cp $(RTL_FILES) $(CHECKS_DIR)/xcheck_bad/rtl/
	patch -d $(CHECKS_DIR)/xcheck_bad -p1 --no-backup-if-mismatch < $(XCHECK_BAD_PATCH)
	$(call xcheck_sim,$(CHECKS_DIR)/xcheck_bad,$(addprefix $(CHECKS_DIR)/xcheck_bad/,$(RTL_FILES)))
	@if [ "$$(cat $(CHECKS_DIR)/xcheck_bad/sim.exit)" = 0 ]; then \
	  echo "the four-state check passed the RTL with a missing reset"; exit 1; fi
	@grep -q '^cycle [0-9]*: s_axi_bvalid is x' $(CHECKS_DIR)/xcheck_bad/sim.log \
	  || { echo "the four-state check failed, but not on s_axi_bvalid"; exit 1; }
	@echo "the four-state check failed on s_axi_bvalid, as expected"
