# Capture unit bench

CAPTURE_DIR := tests/unit/capture
CAPTURE_BUILD := build/unit_capture
CAPTURE_RTL := rtl/cdr_capture.v rtl/cdr_capture_adc.v rtl/cdr_capture_cordic.v rtl/cdr_capture_cp.v \
  $(CAPTURE_DIR)/cdr_sync.v
CAPTURE_RUNS := acquire512 acquire1024_fast acquire2048 short_prefix extreme_freq raw adc_reset_flag1 adc_reset_flag0 \
  adc_reset_track core_reset_flag1 core_reset_flag0 framing timeout_noise timeout_stopped stop

.PHONY: unit-capture
unit-capture: $(CAPTURE_BUILD)/obj/Vcdr_capture_tb $(CAPTURE_BUILD)/vectors.done
	@set -e; \
	passed=0; failed=0; \
	for run in $(CAPTURE_RUNS); do \
	  echo "run $$run"; \
	  if $(CAPTURE_BUILD)/obj/Vcdr_capture_tb +test=$$run +vectors=$(CAPTURE_BUILD) > $(CAPTURE_BUILD)/$$run.log 2>&1 \
	     && grep '^BENCH' $(CAPTURE_BUILD)/$$run.log | tail -n 1 | grep -q '^BENCH PASS' \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(CAPTURE_BUILD)/$$run.log; then \
	    echo "  $$run passed"; passed=$$((passed + 1)); \
	  else \
	    echo "  $$run FAILED (see $(CAPTURE_BUILD)/$$run.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "run acquire512_corrupt (must fail)"; \
	if $(CAPTURE_BUILD)/obj/Vcdr_capture_tb +test=acquire512 +corrupt +vectors=$(CAPTURE_BUILD) > $(CAPTURE_BUILD)/acquire512_corrupt.log 2>&1 \
	   && grep '^BENCH' $(CAPTURE_BUILD)/acquire512_corrupt.log | tail -n 1 | grep -q '^BENCH PASS'; then \
	  echo "  acquire512_corrupt FAILED: a wrong expected result passed"; failed=$$((failed + 1)); \
	else \
	  echo "  acquire512_corrupt passed: the bench rejected a wrong expected result"; passed=$$((passed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(CAPTURE_BUILD)/vectors.done: $(CAPTURE_DIR)/capture_vectors.py model/capture.py
	@mkdir -p $(CAPTURE_BUILD)
	python3 $(CAPTURE_DIR)/capture_vectors.py $(CAPTURE_BUILD)
	@touch $@

$(CAPTURE_BUILD)/obj/Vcdr_capture_tb: $(CAPTURE_DIR)/cdr_capture_tb.sv $(CAPTURE_RTL) $(CAPTURE_DIR)/unit.mk
	@mkdir -p $(CAPTURE_BUILD)
	@echo "building the capture bench"
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module cdr_capture_tb -j 4 --Mdir $(CAPTURE_BUILD)/obj \
	  $(CAPTURE_DIR)/cdr_capture_tb.sv $(CAPTURE_RTL) > $(CAPTURE_BUILD)/build.log 2>&1 \
	  || (tail -n 40 $(CAPTURE_BUILD)/build.log; exit 1)

# Trial synthesis and timing at the slow corner
CAPTURE_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: unit-capture-synthesis
unit-capture-synthesis:
	@mkdir -p $(CAPTURE_BUILD)/synth
	@echo "synthesizing the capture unit"
	CAPTURE_LIBERTY=$(CAPTURE_LIBERTY) CAPTURE_NETLIST=$(CAPTURE_BUILD)/synth/cdr_capture.v \
	  CAPTURE_SOURCES="$(CAPTURE_RTL)" yosys -q -c $(CAPTURE_DIR)/synthesis.tcl > $(CAPTURE_BUILD)/synth/yosys.log 2>&1
	@grep -e ' cells$$' -e 'dfrbp' $(CAPTURE_BUILD)/synth/cdr_capture.v.stat
	@echo "timing the capture unit"
	CAPTURE_LIBERTY=$(CAPTURE_LIBERTY) CAPTURE_NETLIST=$(CAPTURE_BUILD)/synth/cdr_capture.v \
	  sta -no_init -exit $(CAPTURE_DIR)/timing.tcl > $(CAPTURE_BUILD)/synth/sta.log 2>&1
	@grep -e '^worst slack' -e '^tns' $(CAPTURE_BUILD)/synth/sta.log
	@! grep -q -i -e '^Error' -e 'unconstrained' $(CAPTURE_BUILD)/synth/sta.log
