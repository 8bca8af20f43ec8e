# Memory wrapper, BIST and chip top unit benches

INFRA_DIR := tests/unit/infra
INFRA_BUILD := build/unit_infra
INFRA_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
INFRA_RTL := rtl/cdr_sram_1024x32.v rtl/cdr_sram_512x64.v rtl/cdr_sram_256x32.v \
  rtl/cdr_clock_gate.v rtl/cdr_mbist.v rtl/cdr_mbist_checker.v
INFRA_MODELS := $(INFRA_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  $(INFRA_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(INFRA_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(INFRA_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(INFRA_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(INFRA_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
INFRA_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL -j 4
INFRA_RUNS := wrappers rule mbist mbist_fault

.PHONY: unit-infra
unit-infra: $(INFRA_BUILD)/obj/Vcdr_infra_tb $(INFRA_BUILD)/chip/Vcdr_infra_chip_tb
	@set -e; \
	passed=0; failed=0; \
	for run in $(INFRA_RUNS); do \
	  echo "run $$run"; \
	  if $(INFRA_BUILD)/obj/Vcdr_infra_tb +test=$$run > $(INFRA_BUILD)/$$run.log 2>&1 \
	     && tail -n 20 $(INFRA_BUILD)/$$run.log | grep -q '^BENCH PASS' \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(INFRA_BUILD)/$$run.log; then \
	    echo "  $$run passed"; passed=$$((passed + 1)); \
	  else \
	    echo "  $$run FAILED (see $(INFRA_BUILD)/$$run.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "run rule_broken (must fail)"; \
	if $(INFRA_BUILD)/obj/Vcdr_infra_tb +test=rule_broken > $(INFRA_BUILD)/rule_broken.log 2>&1 \
	   || ! grep -q -e 'A_BIST_EN changed' $(INFRA_BUILD)/rule_broken.log; then \
	  echo "  rule_broken FAILED: the enable-rule assertion did not fire"; failed=$$((failed + 1)); \
	else \
	  echo "  rule_broken passed: the enable-rule assertion fired"; passed=$$((passed + 1)); \
	fi; \
	echo "run chip"; \
	if $(INFRA_BUILD)/chip/Vcdr_infra_chip_tb > $(INFRA_BUILD)/chip.log 2>&1 \
	   && tail -n 20 $(INFRA_BUILD)/chip.log | grep -q '^BENCH PASS' \
	   && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(INFRA_BUILD)/chip.log; then \
	  echo "  chip passed"; passed=$$((passed + 1)); \
	else \
	  echo "  chip FAILED (see $(INFRA_BUILD)/chip.log)"; failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(INFRA_BUILD)/obj/Vcdr_infra_tb: $(INFRA_DIR)/cdr_infra_tb.sv $(INFRA_RTL) $(INFRA_DIR)/unit.mk
	@mkdir -p $(INFRA_BUILD)
	@echo "building the memory bench"
	@verilator $(INFRA_FLAGS) --top-module cdr_infra_tb --Mdir $(INFRA_BUILD)/obj \
	  $(INFRA_DIR)/cdr_infra_tb.sv $(INFRA_RTL) $(INFRA_MODELS) > $(INFRA_BUILD)/build.log 2>&1 \
	  || (tail -n 40 $(INFRA_BUILD)/build.log; exit 1)

$(INFRA_BUILD)/chip/Vcdr_infra_chip_tb: $(INFRA_DIR)/cdr_infra_chip_tb.sv $(INFRA_DIR)/pad_models.v $(wildcard rtl/*.v) $(INFRA_DIR)/unit.mk
	@mkdir -p $(INFRA_BUILD)
	@echo "building the chip bench"
	@verilator $(INFRA_FLAGS) --top-module cdr_infra_chip_tb --Mdir $(INFRA_BUILD)/chip \
	  $(INFRA_DIR)/cdr_infra_chip_tb.sv $(INFRA_DIR)/pad_models.v $(wildcard rtl/*.v) $(INFRA_MODELS) > $(INFRA_BUILD)/chip_build.log 2>&1 \
	  || (tail -n 40 $(INFRA_BUILD)/chip_build.log; exit 1)
