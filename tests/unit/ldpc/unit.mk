# LDPC decoder unit bench and estimates

LDPC_BUILD ?= build/unit_ldpc
LDPC_RTL := rtl/cdr_ldpc.v rtl/cdr_ldpc_row.v rtl/cdr_ldpc_shifter.v
LDPC_BENCH := tests/unit/ldpc/ldpc_ram_model.sv tests/unit/ldpc/tb_ldpc.sv

.PHONY: unit-ldpc unit-ldpc-synth

unit-ldpc:
	@mkdir -p $(LDPC_BUILD)
	@echo "ldpc: vectors against model/ldpc.py"
	rm -rf $(LDPC_BUILD)/vectors
	python3 tests/unit/ldpc/generate.py $(LDPC_BUILD)/vectors
	diff -r tests/cases/ldpc_unit $(LDPC_BUILD)/vectors
	@echo "ldpc: lint"
	verilator --lint-only -Wall tests/unit/ldpc/lint.vlt $(LDPC_RTL) --top-module cdr_ldpc
	@echo "ldpc: build the bench"
	verilator --binary --timing --assert -Wall -Wno-DECLFILENAME tests/unit/ldpc/lint.vlt \
		-Mdir $(LDPC_BUILD)/obj --top-module tb_ldpc -o tb_ldpc -j 4 $(LDPC_RTL) $(LDPC_BENCH) > $(LDPC_BUILD)/build.log
	@echo "ldpc: run the bench"
	$(LDPC_BUILD)/obj/tb_ldpc +vectors=tests/cases/ldpc_unit | tee $(LDPC_BUILD)/bench.log
	grep -q '^[0-9]* passed, 0 failed$$' $(LDPC_BUILD)/bench.log
	@echo "ldpc: run again with one expected posterior spoiled, which must fail"
	@if $(LDPC_BUILD)/obj/tb_ldpc +vectors=tests/cases/ldpc_unit +corrupt > $(LDPC_BUILD)/corrupt.log 2>&1; then \
		echo "ldpc: FAIL, the bench passed a spoiled posterior"; exit 1; \
	else \
		echo "ldpc: spoiled run failed as it must: $$(grep -E '^[0-9]+ passed' $(LDPC_BUILD)/corrupt.log)"; \
	fi

unit-ldpc-synth:
	@mkdir -p $(LDPC_BUILD)
	@echo "ldpc: synthesis estimate"
	TMPDIR=/tmp LDPC_BUILD=$(LDPC_BUILD) yosys -q -l $(LDPC_BUILD)/synth.log -c tests/unit/ldpc/synth.tcl
	grep -E 'cells$$|sg13g2_dfrbpq' $(LDPC_BUILD)/cells.txt
	@echo "ldpc: rough timing"
	LDPC_BUILD=$(LDPC_BUILD) openroad -no_init -exit tests/unit/ldpc/timing.tcl > $(LDPC_BUILD)/timing.log 2>&1
	grep -E '^LDPC timing|^Startpoint|^Endpoint|slack \(|^wns|^tns' $(LDPC_BUILD)/timing.log
