# Top-level bench at other lane counts

LANES_BUILD := build/lanes
LANES_COUNTS := 2 8
LANES_RUNS := workload:1 beacon:5
LANES_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LANES_MODELS := $(addprefix $(LANES_SRAM)/,RM_IHPSG13_1P_1024x32_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: unit-lanes
unit-lanes:
	@for count in $(LANES_COUNTS); do \
	  folder=$(LANES_BUILD)/lanes$$count; \
	  mkdir -p $$folder/rtl; \
	  cp rtl/*.v $$folder/rtl/; \
	  echo "lanes: core built with LANES = $$count"; \
	  sed -i "s/^  parameter LANES = [0-9]*/  parameter LANES = $$count/" $$folder/rtl/cdr_seek_core.v; \
	  grep -q "parameter LANES = $$count" $$folder/rtl/cdr_seek_core.v || { echo "lanes: FAIL, LANES not set"; exit 1; }; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module cdr_seek_tb -Itb \
	    tb/cdr_seek_tb.sv tb/cdr_seek_tb_cells.v $$folder/rtl/*.v $(LANES_MODELS) --Mdir $$folder/obj -o bench -j 4 \
	    > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; exit 1; }; \
	  for entry in $(LANES_RUNS); do \
	    run=$${entry%%:*}; seed=$${entry##*:}; \
	    $$folder/obj/bench +test=$$run +seed=$$seed +period_ns=9.574 > $$folder/$$run.log 2>&1; \
	    if grep -q '^BENCH PASS$$' $$folder/$$run.log && ! grep -q 'BENCH FAIL' $$folder/$$run.log; then \
	      echo "lanes: $$count lanes, $$run passed: $$(grep -h '^FIGURE beacon_search_cycles' $$folder/$$run.log)"; \
	    else \
	      echo "lanes: FAIL at $$count lanes in $$run, see $$folder/$$run.log"; exit 1; \
	    fi; \
	  done; \
	done
