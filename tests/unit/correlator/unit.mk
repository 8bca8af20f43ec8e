# Correlator unit bench and rough synthesis

CORR_DIR := tests/unit/correlator
CORR_BUILD := build/unit_corr
CORR_RTL := rtl/cdr_correlator.v rtl/cdr_corr_search.v rtl/cdr_corr_pilot.v rtl/cdr_corr_lane.v rtl/cdr_corr_multiply.v \
  rtl/cdr_corr_reference.v rtl/cdr_corr_scale.v
CORR_LANES := 2 4 8
CORR_VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-DECLFILENAME

.PHONY: unit-corr unit-correlator synth-corr
unit-correlator: unit-corr

$(CORR_BUILD)/vectors/script_4.txt: $(CORR_DIR)/make_vectors.py model/correlator.py
	@echo "correlator: generating vectors"
	python3 $(CORR_DIR)/make_vectors.py $(CORR_BUILD)/vectors

$(CORR_BUILD)/lanes%/Vtb_correlator: $(CORR_DIR)/tb_correlator.sv $(CORR_RTL)
	@echo "correlator: building the bench at $* lanes"
	$(CORR_VERILATOR) -GLANES=$* --top-module tb_correlator --Mdir $(CORR_BUILD)/lanes$* \
	  $(CORR_DIR)/tb_correlator.sv $(CORR_RTL) > $(CORR_BUILD)/build_lanes$*.log 2>&1 \
	  || { tail -n 30 $(CORR_BUILD)/build_lanes$*.log; exit 1; }

unit-corr: $(CORR_BUILD)/vectors/script_4.txt $(foreach lanes,$(CORR_LANES),$(CORR_BUILD)/lanes$(lanes)/Vtb_correlator)
	@passed=0; failed=0; \
	for lanes in $(CORR_LANES); do \
	  echo "run lanes$$lanes"; \
	  if $(CORR_BUILD)/lanes$$lanes/Vtb_correlator +script=$(CORR_BUILD)/vectors/script_$$lanes.txt \
	       > $(CORR_BUILD)/lanes$$lanes.log 2>&1 \
	     && tail -n 8 $(CORR_BUILD)/lanes$$lanes.log | grep -q '^BENCH PASS' \
	     && ! grep -q -e 'MISMATCH' -e '%Error' -e 'Assertion failed' $(CORR_BUILD)/lanes$$lanes.log; then \
	    echo "  lanes$$lanes passed: $$(grep -E '^[0-9]+ passed' $(CORR_BUILD)/lanes$$lanes.log)"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "  lanes$$lanes FAILED (see $(CORR_BUILD)/lanes$$lanes.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "run corrupt (must fail)"; \
	if $(CORR_BUILD)/lanes4/Vtb_correlator +script=$(CORR_BUILD)/vectors/script_4.txt +corrupt \
	     > $(CORR_BUILD)/corrupt.log 2>&1 || ! grep -q 'MISMATCH' $(CORR_BUILD)/corrupt.log; then \
	  echo "  corrupt FAILED: the bench did not catch a wrong expected offset"; failed=$$((failed + 1)); \
	else \
	  echo "  corrupt passed: the bench caught a wrong expected offset"; passed=$$((passed + 1)); \
	fi; \
	echo "run flood (must fail)"; \
	if $(CORR_BUILD)/lanes4/Vtb_correlator +script=$(CORR_BUILD)/vectors/script_flood.txt \
	     > $(CORR_BUILD)/flood.log 2>&1 || ! grep -q 'pilot queue overflow' $(CORR_BUILD)/flood.log; then \
	  echo "  flood FAILED: the queue overflow assertion did not fire"; failed=$$((failed + 1)); \
	else \
	  echo "  flood passed: the queue overflow assertion fired"; passed=$$((passed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

CORR_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

synth-corr:
	@mkdir -p $(CORR_BUILD)/synth
	@for top in cdr_corr_lane cdr_correlator; do \
	  echo "synthesis of $$top"; \
	  TOP=$$top LANES=4 LIBERTY=$(CORR_LIBERTY) OUTPUT=$(CORR_BUILD)/synth/$$top SOURCES="$(CORR_RTL)" \
	    yosys -q -c $(CORR_DIR)/synth.tcl > $(CORR_BUILD)/synth/$$top.log 2>&1 \
	    || { tail -n 20 $(CORR_BUILD)/synth/$$top.log; exit 1; }; \
	  grep -E 'cells$$|Chip area' $(CORR_BUILD)/synth/$$top.stat | tail -n 2; \
	  echo "timing of $$top"; \
	  TOP=$$top LIBERTY=$(CORR_LIBERTY) OUTPUT=$(CORR_BUILD)/synth/$$top \
	    sta -no_init -exit $(CORR_DIR)/timing.tcl > $(CORR_BUILD)/synth/$$top.timing 2>&1 \
	    || { tail -n 20 $(CORR_BUILD)/synth/$$top.timing; exit 1; }; \
	  grep -E '^worst slack|^tns' $(CORR_BUILD)/synth/$$top.timing; \
	  grep -q '^worst slack' $(CORR_BUILD)/synth/$$top.timing || { echo "no slack reported"; exit 1; }; \
	done; \
	echo "placed timing of cdr_correlator"; \
	TOP=cdr_correlator LIBERTY=$(CORR_LIBERTY) OUTPUT=$(CORR_BUILD)/synth/cdr_correlator \
	  openroad -no_init -no_splash -exit $(CORR_DIR)/place_timing.tcl > $(CORR_BUILD)/synth/placed.log 2>&1 \
	  || { tail -n 20 $(CORR_BUILD)/synth/placed.log; exit 1; }; \
	grep -E '^worst slack|^tns|^Design area' $(CORR_BUILD)/synth/placed.log; \
	grep -q '^worst slack' $(CORR_BUILD)/synth/placed.log || { echo "no placed slack reported"; exit 1; }
