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

# Release 2.2 unit bench
# The patched copy's bench and vectors run on the patched RTL, which must pass, and on release 2.1's RTL,
# where every payload case must read a wrong SIC_WORD. Both need make eco-src first.
LDPC_ECO_SRC := build/eco/src
LDPC_2_2_BUILD := build/unit_ldpc_2_2
LDPC_2_2_ON_2_1_BUILD := build/unit_ldpc_2_2_on_2_1
LDPC_2_2_RTL := $(addprefix $(LDPC_ECO_SRC)/,$(LDPC_RTL))
LDPC_2_2_BENCH := $(addprefix $(LDPC_ECO_SRC)/,$(LDPC_BENCH))
LDPC_2_2_VECTORS := $(LDPC_ECO_SRC)/tests/cases/ldpc_unit

# Build the patched bench on the RTL given, into a build folder
define ldpc_2_2_bench
	@mkdir -p $(2)
	@echo "ldpc 2.2: build the patched bench on $(1)"
	verilator --binary --timing --assert -Wall -Wno-DECLFILENAME $(LDPC_ECO_SRC)/tests/unit/ldpc/lint.vlt \
		-Mdir $(2)/obj --top-module tb_ldpc -o tb_ldpc -j 4 $(1) $(LDPC_2_2_BENCH) > $(2)/build.log
endef

.PHONY: unit-ldpc-2-2 unit-ldpc-2-2-on-2-1

unit-ldpc-2-2: $(LDPC_ECO_SRC)/design.json
	@mkdir -p $(LDPC_2_2_BUILD)
	@echo "ldpc 2.2: vectors against the patched model"
	rm -rf $(LDPC_2_2_BUILD)/vectors
	python3 $(LDPC_ECO_SRC)/tests/unit/ldpc/generate.py $(LDPC_2_2_BUILD)/vectors > $(LDPC_2_2_BUILD)/generate.log
	diff -r $(LDPC_2_2_VECTORS) $(LDPC_2_2_BUILD)/vectors
	@echo "ldpc 2.2: lint the patched RTL"
	verilator --lint-only -Wall $(LDPC_ECO_SRC)/tests/unit/ldpc/lint.vlt $(LDPC_2_2_RTL) --top-module cdr_ldpc
	$(call ldpc_2_2_bench,$(LDPC_2_2_RTL),$(LDPC_2_2_BUILD))
	@echo "ldpc 2.2: run the bench"
	$(LDPC_2_2_BUILD)/obj/tb_ldpc +vectors=$(LDPC_2_2_VECTORS) | tee $(LDPC_2_2_BUILD)/bench.log
	grep -q '^[0-9]* passed, 0 failed$$' $(LDPC_2_2_BUILD)/bench.log
	@echo "ldpc 2.2: run again with one expected posterior spoiled, which must fail"
	@if $(LDPC_2_2_BUILD)/obj/tb_ldpc +vectors=$(LDPC_2_2_VECTORS) +corrupt > $(LDPC_2_2_BUILD)/corrupt.log 2>&1; then \
		echo "ldpc 2.2: FAIL, the bench passed a spoiled posterior"; exit 1; \
	else \
		echo "ldpc 2.2: spoiled run failed as it must: $$(grep -E '^[0-9]+ passed' $(LDPC_2_2_BUILD)/corrupt.log)"; \
	fi

# Only SIC_WORD checks may fail on 2.1's RTL: the payload check, the model's word and the held results.
unit-ldpc-2-2-on-2-1: $(LDPC_ECO_SRC)/design.json
	$(call ldpc_2_2_bench,$(LDPC_RTL),$(LDPC_2_2_ON_2_1_BUILD))
	@echo "ldpc 2.2 on 2.1: run the patched bench on release 2.1's RTL"
	$(LDPC_2_2_ON_2_1_BUILD)/obj/tb_ldpc +vectors=$(LDPC_2_2_VECTORS) > $(LDPC_2_2_ON_2_1_BUILD)/bench.log 2>&1; \
		echo $$? > $(LDPC_2_2_ON_2_1_BUILD)/bench.status
	@cd $(LDPC_2_2_ON_2_1_BUILD); \
	grep '^payload_' $(CURDIR)/$(LDPC_2_2_VECTORS)/cases.txt > payload_cases.txt; \
	grep -E '^  FAIL payload_[a-z0-9_]+: SIC_WORD ' bench.log | sed 's/^  FAIL //' > payload_failures.txt; \
	grep '^  FAIL ' bench.log | grep -vE ': (sic_word|SIC_WORD) [0-9a-f]{8}, |: results held$$' > other_failures.txt; \
	cut -d: -f1 payload_failures.txt | sort > failed_cases.txt; \
	sort payload_cases.txt | comm -23 - failed_cases.txt > passed_cases.txt; \
	cat payload_failures.txt; \
	echo "ldpc 2.2 on 2.1: $$(grep -E '^[0-9]+ passed' bench.log), bench exit $$(cat bench.status)"; \
	echo "ldpc 2.2 on 2.1: $$(wc -l < failed_cases.txt) of $$(wc -l < payload_cases.txt) payload cases read a wrong SIC_WORD"; \
	if [ -s passed_cases.txt ]; then echo "ldpc 2.2 on 2.1: FAIL, payload cases passed: $$(tr '\n' ' ' < passed_cases.txt)"; exit 1; fi; \
	if [ -s other_failures.txt ]; then echo "ldpc 2.2 on 2.1: FAIL, other checks failed:"; cat other_failures.txt; exit 1; fi; \
	if [ ! -s payload_cases.txt ] || [ "$$(cat bench.status)" = 0 ]; then echo "ldpc 2.2 on 2.1: FAIL, no payload case or a passing bench"; exit 1; fi; \
	echo "ldpc 2.2 on 2.1: every payload case failed on 2.1's RTL as it must, and nothing but SIC_WORD differed"

# Release 2.2 vector files
# The regenerated top-level vectors may differ from the locked ones in the SIC_WORD fields alone.
LDPC_VECTOR_CASES := build/unit_ldpc_2_2_vector_cases

.PHONY: check-vectors-2-2 check-vectors-2-2-cases

check-vectors-2-2: $(LDPC_ECO_SRC)/design.json
	@echo "vectors 2.2: the patched copy's generator against its files"
	cd $(LDPC_ECO_SRC) && python3 tests/cases/generate.py --check
	@echo "vectors 2.2: field comparison with the locked files"
	python3 scripts/compare_vectors.py --old tests/cases --new $(LDPC_ECO_SRC)/tests/cases

# Flip bit 0 of one word in a copy of the regenerated files; the comparison must fail on that field alone
define plant_vector_case
	@rm -rf $(LDPC_VECTOR_CASES)/$(1)
	@mkdir -p $(LDPC_VECTOR_CASES)/$(1)
	@cp $(LDPC_ECO_SRC)/tests/cases/*.hex $(LDPC_VECTOR_CASES)/$(1)/
	@python3 -c 'import sys; path, word = sys.argv[1], int(sys.argv[2]); lines = open(path).read().splitlines(); \
		lines[word + 1] = "%08x" % (int(lines[word + 1], 16) ^ 1); open(path, "w").write("\n".join(lines) + "\n")' \
		$(LDPC_VECTOR_CASES)/$(1)/$(2).hex $(3)
	@if python3 scripts/compare_vectors.py --new $(LDPC_VECTOR_CASES)/$(1) > $(LDPC_VECTOR_CASES)/$(1).log; then \
		echo "vectors 2.2: FAIL, the comparison passed $(1)"; exit 1; \
	elif ! grep -q '^$(2): $(4) 1 word differs, NOT ALLOWED$$' $(LDPC_VECTOR_CASES)/$(1).log; then \
		echo "vectors 2.2: FAIL, $(1) failed without naming $(2) $(4)"; cat $(LDPC_VECTOR_CASES)/$(1).log; exit 1; \
	else \
		echo "vectors 2.2: $(1) failed as it must: $$(grep 'NOT ALLOWED' $(LDPC_VECTOR_CASES)/$(1).log)"; \
	fi
endef

# Planted changes: LDPC_RESULT of the ldpc file's decode, SIC_WORD of a beacon case, one sample of the seek file
check-vectors-2-2-cases: $(LDPC_ECO_SRC)/design.json
	$(call plant_vector_case,ldpc_result,ldpc,33,ldpc_result)
	$(call plant_vector_case,beacon_sic_word,beacon,34,sic_word)
	$(call plant_vector_case,seek_sample,seek,1029,samples)
	@echo "vectors 2.2: all three planted cases failed"
