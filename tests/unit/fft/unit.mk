# FFT unit bench and trial synthesis

UNIT_FFT_BUILD := build/unit_fft
UNIT_FFT_RTL := rtl/cdr_fft.v rtl/cdr_fft_twiddle.v
UNIT_FFT_SOURCES := $(UNIT_FFT_RTL) tests/unit/fft/bank_model.sv tests/unit/fft/tb_fft.sv
UNIT_FFT_VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4
UNIT_FFT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
UNIT_FFT_LIBERTY := $(UNIT_FFT_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: unit-fft synth-fft synth-loader synth-mer

unit-fft:
	@echo "unit-fft: checking the twiddle ROM against its generator"
	@mkdir -p $(UNIT_FFT_BUILD)
	python3 tests/unit/fft/twiddle_rom.py $(UNIT_FFT_BUILD)/cdr_fft_twiddle.v
	diff -q $(UNIT_FFT_BUILD)/cdr_fft_twiddle.v rtl/cdr_fft_twiddle.v
	@echo "unit-fft: generating vectors from the model"
	python3 tests/unit/fft/make_vectors.py $(UNIT_FFT_BUILD)/vectors
	@echo "unit-fft: building the testbench"
	$(UNIT_FFT_VERILATOR) --top-module tb_fft -Mdir $(UNIT_FFT_BUILD)/obj_fft -o tb_fft $(UNIT_FFT_SOURCES) > $(UNIT_FFT_BUILD)/verilator_fft.log 2>&1 || (tail -n 30 $(UNIT_FFT_BUILD)/verilator_fft.log; exit 1)
	@echo "unit-fft: running"
	$(UNIT_FFT_BUILD)/obj_fft/tb_fft +vectors=$(UNIT_FFT_BUILD)/vectors
	@echo "unit-fft: running with one expected word corrupted, which must fail"
	@if $(UNIT_FFT_BUILD)/obj_fft/tb_fft +vectors=$(UNIT_FFT_BUILD)/vectors +corrupt > $(UNIT_FFT_BUILD)/corrupt_fft.log 2>&1; then \
	  echo "unit-fft: FAIL, the bench passed a corrupted expected result"; exit 1; \
	else \
	  echo "unit-fft: corrupted run failed as it must: $$(grep -E '^[0-9]+ passed' $(UNIT_FFT_BUILD)/corrupt_fft.log)"; \
	fi

# Trial synthesis with Yosys and timing with OpenROAD, one unit each
synth-fft synth-loader synth-mer: synth-%:
	@mkdir -p $(UNIT_FFT_BUILD)/synth
	@echo "synth-$*: synthesizing $(UNIT_FFT_TOP_$*)"
	UNIT_TOP=$(UNIT_FFT_TOP_$*) UNIT_SOURCES="$(UNIT_FFT_FILES_$*)" UNIT_LIBERTY=$(UNIT_FFT_LIBERTY) \
	  UNIT_NETLIST=$(UNIT_FFT_BUILD)/synth/$(UNIT_FFT_TOP_$*).v TMPDIR=/tmp \
	  yosys -c tests/unit/fft/synthesis.tcl > $(UNIT_FFT_BUILD)/synth/$(UNIT_FFT_TOP_$*).yosys.log 2>&1 \
	  || (tail -n 20 $(UNIT_FFT_BUILD)/synth/$(UNIT_FFT_TOP_$*).yosys.log; exit 1)
	@grep -E "cells$$" $(UNIT_FFT_BUILD)/synth/$(UNIT_FFT_TOP_$*).v.stat | head -n 1
	@echo "synth-$*: timing $(UNIT_FFT_TOP_$*) at the slow corner"
	UNIT_TOP=$(UNIT_FFT_TOP_$*) UNIT_LIBERTY=$(UNIT_FFT_LIBERTY) UNIT_NETLIST=$(UNIT_FFT_BUILD)/synth/$(UNIT_FFT_TOP_$*).v \
	  UNIT_TECH_LEF=$(UNIT_FFT_KIT)/lef/sg13g2_tech.lef UNIT_CELL_LEF=$(UNIT_FFT_KIT)/lef/sg13g2_stdcell.lef \
	  openroad -no_init -no_splash -threads 4 -exit tests/unit/fft/timing.tcl > $(UNIT_FFT_BUILD)/synth/$(UNIT_FFT_TOP_$*).timing.log 2>&1 \
	  || (tail -n 20 $(UNIT_FFT_BUILD)/synth/$(UNIT_FFT_TOP_$*).timing.log; exit 1)
	@grep -E "^worst slack|^tns|^Design area" $(UNIT_FFT_BUILD)/synth/$(UNIT_FFT_TOP_$*).timing.log

UNIT_FFT_TOP_fft := cdr_fft
UNIT_FFT_FILES_fft := $(UNIT_FFT_RTL)
UNIT_FFT_TOP_loader := cdr_sic_loader
UNIT_FFT_FILES_loader := rtl/cdr_sic_loader.v
UNIT_FFT_TOP_mer := cdr_mer
UNIT_FFT_FILES_mer := rtl/cdr_mer.v
