# Host side unit bench

HOST_DIR := tests/unit/host
HOST_BUILD := build/unit_host
HOST_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HOST_RTL := rtl/cdr_spi.v rtl/cdr_regs.v rtl/cdr_sequencer.v rtl/cdr_sync.v rtl/cdr_reset_sync.v \
  rtl/cdr_clock_gate.v rtl/cdr_sram_256x32.v rtl/cdr_mbist.v rtl/cdr_mbist_checker.v
HOST_BENCH := $(HOST_DIR)/cdr_host_tb.sv $(HOST_DIR)/cdr_host_units.sv
HOST_MODELS := $(HOST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(HOST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(HOST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(HOST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
LOCK_RULE_RUNS := lock_rule_symbol lock_rule_fft lock_rule_decode lock_rule_pairs
HOST_RUNS := registers table reset_frame select_reset commands seek bist ram_reset lock_loss $(LOCK_RULE_RUNS)

.PHONY: unit-host unit-host-synth unit-host-lock-rule
unit-host: $(HOST_BUILD)/obj/Vcdr_host_tb
	@set -e; \
	passed=0; failed=0; \
	for run in $(HOST_RUNS); do \
	  echo "run $$run"; \
	  if $(HOST_BUILD)/obj/Vcdr_host_tb +test=$$run > $(HOST_BUILD)/$$run.log 2>&1 \
	     && tail -n 5 $(HOST_BUILD)/$$run.log | grep -q '^BENCH PASS' \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(HOST_BUILD)/$$run.log; then \
	    echo "  $$run passed: $$(grep 'checks,' $(HOST_BUILD)/$$run.log)"; passed=$$((passed + 1)); \
	  else \
	    echo "  $$run FAILED (see $(HOST_BUILD)/$$run.log)"; grep -m 5 -e 'BENCH FAIL' -e '%Error' $(HOST_BUILD)/$$run.log || true; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(HOST_BUILD)/obj/Vcdr_host_tb: $(HOST_BENCH) $(HOST_RTL) $(HOST_DIR)/unit.mk
	@mkdir -p $(HOST_BUILD)
	@echo "building the host bench"
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  +define+FUNCTIONAL -CFLAGS -O0 --top-module cdr_host_tb -j 4 --Mdir $(HOST_BUILD)/obj \
	  $(HOST_BENCH) $(HOST_RTL) $(HOST_MODELS) > $(HOST_BUILD)/build.log 2>&1 \
	  || (tail -n 40 $(HOST_BUILD)/build.log; exit 1)

# Run the lock rule's host runs alone, for sign-off's fault list
# The last line names the verdict, so that a fault entry can match it.
unit-host-lock-rule: $(HOST_BUILD)/obj/Vcdr_host_tb
	@if $(MAKE) --no-print-directory unit-host HOST_BUILD=$(HOST_BUILD) HOST_RUNS="$(LOCK_RULE_RUNS)"; then \
	  echo "lock rule: every host run passed"; \
	else \
	  echo "lock rule: a host run FAILED"; exit 1; \
	fi

HOST_TOPS := cdr_spi cdr_regs cdr_sequencer

unit-host-synth:
	@mkdir -p $(HOST_BUILD)/synth
	@set -e; \
	for top in $(HOST_TOPS); do \
	  echo "synthesis of $$top"; \
	  HOST_TOP=$$top HOST_BUILD=$(HOST_BUILD)/synth TMPDIR=/tmp yosys -q -c $(HOST_DIR)/synth.tcl \
	    > $(HOST_BUILD)/synth/$$top.yosys.log 2>&1 || (tail -n 20 $(HOST_BUILD)/synth/$$top.yosys.log; exit 1); \
	  grep -E 'Chip area|cells$$' $(HOST_BUILD)/synth/$$top.stat | head -n 2; \
	  HOST_TOP=$$top HOST_BUILD=$(HOST_BUILD)/synth sta -no_init -exit $(HOST_DIR)/sta.tcl \
	    > $(HOST_BUILD)/synth/$$top.sta.log 2>&1 || (tail -n 20 $(HOST_BUILD)/synth/$$top.sta.log; exit 1); \
	  grep -E '^(worst slack|tns)' $(HOST_BUILD)/synth/$$top.sta.log; \
	  test $$(grep -c -E '^worst slack (max|min) [0-9]' $(HOST_BUILD)/synth/$$top.sta.log) -eq 2 \
	    || (echo "$$top: negative or missing slack"; exit 1); \
	done; \
	echo "timing met for $(HOST_TOPS)"

.PHONY: unit-host-mutants
unit-host-mutants:
	@mkdir -p $(HOST_BUILD)
	python3 $(HOST_DIR)/mutants.py
