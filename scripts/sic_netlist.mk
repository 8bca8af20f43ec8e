# SIC_WORD payload cases on the final netlists

SIC_NETLIST ?= build/eco/final/final.v
SIC_NETLIST_2_1 := build/flow/final/final.v
SIC_NETLIST_BUILD := build/sic_netlist
SIC_NETLIST_2_1_BUILD := build/sic_netlist_2_1
SIC_MODEL_BUILD := build/sic_netlist_model
SIC_CELLS := build/sic_netlist_cells/cells.v
SIC_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SIC_VECTORS := build/eco/src/tests/cases/ldpc_unit
SIC_BENCH := scripts/sic_netlist_tb.sv

.PHONY: check-sic-netlist check-sic-netlist-2-1 check-sic-netlist-model

# Write cell models from the slow corner's Liberty
$(SIC_CELLS): $(SIC_LIBERTY) scripts/sic_netlist.mk
	@mkdir -p $(@D)
	@echo "sic netlist: writing cell models from the slow corner's Liberty"
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $(SIC_LIBERTY); write_verilog -noattr $@"

# Take the load cone of a netlist into a build folder
define sic_cone
	@mkdir -p $(2)
	@test -s $(1) || { echo "sic netlist: FAIL, no netlist at $(1)"; exit 1; }
	@echo "sic netlist: load cone of $(1)"
	python3 scripts/sic_cone.py --netlist $(1) --liberty $(SIC_LIBERTY) --output $(2)/sic_cone.v \
		--report $(2)/cone.txt | tee $(2)/cone.log; test $${PIPESTATUS[0]} = 0
endef

# Build the bench on the sources given and run every payload case
# The bench exits non-zero on a failed case, so its status is kept for the judgement that follows.
define sic_bench
	@mkdir -p $(2)
	@test -s $(SIC_VECTORS)/cases.txt || { echo "sic netlist: FAIL, no vectors in $(SIC_VECTORS), run make eco-src"; exit 1; }
	@echo "sic netlist: build the bench in $(2)"
	verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps $(3) --top-module sic_netlist_tb -Mdir $(2)/obj -o bench -j 4 $(SIC_BENCH) $(1) \
		> $(2)/build.log 2>&1 || { tail -n 40 $(2)/build.log; exit 1; }
	@echo "sic netlist: run the payload cases"
	$(2)/obj/bench +verilator+rand+reset+2 +verilator+seed+7 +vectors=$(SIC_VECTORS) > $(2)/bench.log 2>&1; \
		echo $$? > $(2)/bench.status; cat $(2)/bench.log
	@grep -c '^payload_' $(SIC_VECTORS)/cases.txt > $(2)/case_count.txt || true
endef

# Every payload case must pass
define sic_all_pass
	@cases=$$(cat $(1)/case_count.txt); \
	if [ "$$cases" -gt 0 ] && [ "$$(cat $(1)/bench.status)" = 0 ] && grep -qx "$$cases passed, 0 failed" $(1)/bench.log; then \
		echo "sic netlist: $(2) passed all $$cases payload cases"; \
	else \
		echo "sic netlist: FAIL, $(2): $$(grep -E '^[0-9]+ passed' $(1)/bench.log || echo no summary) of $$cases payload cases, bench exit $$(cat $(1)/bench.status)"; exit 1; \
	fi
endef

# Every payload case must read a wrong SIC_WORD and nothing else may fail
define sic_all_fail
	@cases=$$(cat $(1)/case_count.txt); \
	grep '^  FAIL ' $(1)/bench.log | grep -vE '^  FAIL payload_[a-z0-9_]+: SIC_WORD [0-9a-f]{8}, payload bits 0 to 31 [0-9a-f]{8}$$' > $(1)/other_failures.txt; \
	if [ "$$cases" -gt 0 ] && [ "$$(cat $(1)/bench.status)" != 0 ] && grep -qx "0 passed, $$cases failed" $(1)/bench.log \
		&& [ ! -s $(1)/other_failures.txt ]; then \
		echo "sic netlist: $(2) failed all $$cases payload cases on SIC_WORD, as it must"; \
	else \
		echo "sic netlist: FAIL, $(2): $$(grep -E '^[0-9]+ passed' $(1)/bench.log || echo no summary) of $$cases payload cases, bench exit $$(cat $(1)/bench.status)"; \
		cat $(1)/other_failures.txt; exit 1; \
	fi
endef

# Self-check on behavioural models of both load orders
check-sic-netlist-model: $(SIC_CELLS)
	$(call sic_bench,scripts/sic_load_model.v,$(SIC_MODEL_BUILD)/2_2,)
	$(call sic_all_pass,$(SIC_MODEL_BUILD)/2_2,release 2.2's load order)
	$(call sic_bench,scripts/sic_load_model.v,$(SIC_MODEL_BUILD)/2_1,+define+SIC_ORDER_2_1)
	$(call sic_all_fail,$(SIC_MODEL_BUILD)/2_1,release 2.1's load order)

check-sic-netlist: check-sic-netlist-model $(SIC_CELLS)
	$(call sic_cone,$(SIC_NETLIST),$(SIC_NETLIST_BUILD))
	$(call sic_bench,$(SIC_CELLS) $(SIC_NETLIST_BUILD)/sic_cone.v,$(SIC_NETLIST_BUILD),)
	$(call sic_all_pass,$(SIC_NETLIST_BUILD),the load cone of $(SIC_NETLIST))

# Release 2.1's netlist must also read exactly the words that 2.1's load order gives
check-sic-netlist-2-1: check-sic-netlist-model $(SIC_CELLS)
	$(call sic_cone,$(SIC_NETLIST_2_1),$(SIC_NETLIST_2_1_BUILD))
	$(call sic_bench,$(SIC_CELLS) $(SIC_NETLIST_2_1_BUILD)/sic_cone.v,$(SIC_NETLIST_2_1_BUILD),)
	$(call sic_all_fail,$(SIC_NETLIST_2_1_BUILD),the load cone of $(SIC_NETLIST_2_1))
	@grep '^  FAIL ' $(SIC_MODEL_BUILD)/2_1/bench.log > $(SIC_NETLIST_2_1_BUILD)/model_failures.txt
	@grep '^  FAIL ' $(SIC_NETLIST_2_1_BUILD)/bench.log > $(SIC_NETLIST_2_1_BUILD)/netlist_failures.txt
	@if diff $(SIC_NETLIST_2_1_BUILD)/model_failures.txt $(SIC_NETLIST_2_1_BUILD)/netlist_failures.txt \
		> $(SIC_NETLIST_2_1_BUILD)/model_diff.txt; then \
		echo "sic netlist: every SIC_WORD read on $(SIC_NETLIST_2_1) equals release 2.1's load order"; \
	else \
		echo "sic netlist: FAIL, $(SIC_NETLIST_2_1) differs from release 2.1's load order:"; \
		cat $(SIC_NETLIST_2_1_BUILD)/model_diff.txt; exit 1; \
	fi

# Planted faults: lane 1 of the cone fed from check_bits[2], which the bench must fail,
# and check_p3 renamed in a copy of the netlist, which the cone must refuse as an unexpected input
SIC_BAD_BUILD := build/sic_netlist_bad

.PHONY: check-sic-netlist-bad

check-sic-netlist-bad: check-sic-netlist
	@mkdir -p $(SIC_BAD_BUILD)/lane_swap $(SIC_BAD_BUILD)/renamed_input
	sed 's/ = check_bits\[1\];/ = check_bits[2];/' $(SIC_NETLIST_BUILD)/sic_cone.v > $(SIC_BAD_BUILD)/lane_swap/sic_cone.v
	@! cmp -s $(SIC_NETLIST_BUILD)/sic_cone.v $(SIC_BAD_BUILD)/lane_swap/sic_cone.v || { echo "sic netlist: FAIL, lane swap not planted"; exit 1; }
	$(call sic_bench,$(SIC_CELLS) $(SIC_BAD_BUILD)/lane_swap/sic_cone.v,$(SIC_BAD_BUILD)/lane_swap,)
	@if [ "$$(cat $(SIC_BAD_BUILD)/lane_swap/bench.status)" = 0 ]; then \
		echo "sic netlist: FAIL, the bench passed a cone with lane 1 swapped"; exit 1; \
	else \
		echo "sic netlist: lane swap failed as it must: $$(grep -E '^[0-9]+ passed' $(SIC_BAD_BUILD)/lane_swap/bench.log)"; \
	fi
	sed 's/u_core\.u_ldpc\.check_p3\$$_DFF_PP0_ /u_core.u_ldpc.check_p3_copy$$_DFF_PP0_ /' $(SIC_NETLIST) > $(SIC_BAD_BUILD)/renamed_input/final.v
	@if python3 scripts/sic_cone.py --netlist $(SIC_BAD_BUILD)/renamed_input/final.v --liberty $(SIC_LIBERTY) \
		--output $(SIC_BAD_BUILD)/renamed_input/sic_cone.v --report $(SIC_BAD_BUILD)/renamed_input/cone.txt \
		> $(SIC_BAD_BUILD)/renamed_input/cone.log; then \
		echo "sic netlist: FAIL, the cone took a renamed check_p3"; exit 1; \
	elif ! grep -q 'unexpected cone input .*check_p3_copy' $(SIC_BAD_BUILD)/renamed_input/cone.log; then \
		echo "sic netlist: FAIL, the cone failed without naming the renamed register"; cat $(SIC_BAD_BUILD)/renamed_input/cone.log; exit 1; \
	else \
		echo "sic netlist: renamed input refused as it must: $$(grep 'unexpected cone input' $(SIC_BAD_BUILD)/renamed_input/cone.log)"; \
	fi
