# Own checks

CHECKS_DIR := build/checks
CHECKS_NETLIST ?= $(BUILD)/repair/repair.v
CHECKS_CHAINS ?= $(wildcard $(BUILD)/place/chains.txt)
CHECKS_DEF ?= $(BUILD)/repair/repair.def
CHECKS_CTS_DEF ?= $(BUILD)/cts/cts.def
CHECKS_SIGNOFF ?= build/signoff/full
CHECKS_NETS := VDD VSS
CHECKS_CASES := tests/cases

.PHONY: checks check-scan check-current check-ir check-utilization check-clock-tree check-clock-tree-case check-cases
.PHONY: check-spares check-spares-cases

checks: check-scan check-reset-x check-current check-ir check-utilization check-clock-tree check-clock-tree-case check-spares \
	check-spares-cases

# Scan shift through every chain
check-scan:
	scripts/scan_shift.sh $(CHECKS_NETLIST) $(CHECKS_CHAINS)

# Spare cells
check-spares: $(CHECKS_DEF)
	python3 scripts/check_spares.py --netlist $(CHECKS_NETLIST) --def $(CHECKS_DEF) $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
		$(if $(CHECKS_CHAINS),--chains $(CHECKS_CHAINS))

# Bad cases of the spare cell check
# Each planted fault must fail the check on the item that it breaks.
SPARE_CASES := removed:cells floating:ties chained:outputs
check-spares-cases: $(CHECKS_DEF)
	python3 scripts/spare_bad_case.py --netlist $(CHECKS_NETLIST) --def $(CHECKS_DEF) --out $(CHECKS_DIR)/spare_cases
	for entry in $(SPARE_CASES); do \
		case=$${entry%%:*}; item=$${entry#*:}; \
		python3 scripts/check_spares.py --netlist $(CHECKS_DIR)/spare_cases/$$case/netlist.v \
			--def $(CHECKS_DIR)/spare_cases/$$case/layout.def $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
			> $(CHECKS_DIR)/spare_cases/$$case/report.txt; status=$$?; \
		grep '^FAIL' $(CHECKS_DIR)/spare_cases/$$case/report.txt; \
		test $$status -eq 1 && grep -q "^FAIL  $$item:" $(CHECKS_DIR)/spare_cases/$$case/report.txt \
			|| { echo "spare case $$case: not failed on $$item"; exit 1; }; \
		echo "spare case $$case: failed on $$item as it must"; \
	done

# Supply current density at raised power
check-current:
	for net in $(CHECKS_NETS); do \
		python3 scripts/current_density.py --current $(CHECKS_SIGNOFF)/ir/$$net.current.csv --def $(CHECKS_SIGNOFF_DEF) \
			--tech-lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS),--lef $(lef)) --net $$net || exit 1; \
	done
CHECKS_SIGNOFF_DEF ?= $(BUILD)/final/final.def

# Static IR drop at raised power
check-ir:
	python3 scripts/ir_drop.py $(CHECKS_SIGNOFF)/report.json

# Core utilization
check-utilization:
	python3 scripts/utilization.py --def $(CHECKS_DEF) --lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS),--lef $(lef))

# Clock insertion delay and skew after the tree
check-clock-tree:
	mkdir -p $(CHECKS_DIR)
	DEF=$(CHECKS_CTS_DEF) SDC=constraints/func.sdc REPORT=$(CHECKS_DIR)/clock_tree.txt FANOUT_LIMIT=100 \
		openroad -no_init -no_splash -exit -threads 4 scripts/clock_tree.tcl > $(CHECKS_DIR)/clock_tree.log 2>&1 \
		|| { grep -E "^(PASS|FAIL|Error)" $(CHECKS_DIR)/clock_tree.log; exit 1; }
	cat $(CHECKS_DIR)/clock_tree.txt

# Bad case of the clock tree check
# A flip-flop moved onto a gate's output must fail the gated groups, and nothing else.
check-clock-tree-case:
	mkdir -p $(CHECKS_DIR)/clock_tree_case
	DEF=$(CHECKS_CTS_DEF) SDC=constraints/func.sdc REPORT=$(CHECKS_DIR)/clock_tree_case/clock_tree.txt FANOUT_LIMIT=100 PLANT_BARE_GATE=1 \
		openroad -no_init -no_splash -exit -threads 4 scripts/clock_tree.tcl > $(CHECKS_DIR)/clock_tree_case/clock_tree.log 2>&1; \
		status=$$?; grep -E "^(planted|PASS|FAIL|Error)" $(CHECKS_DIR)/clock_tree_case/clock_tree.log; test $$status -eq 1 \
		&& test "$$(grep -c '^FAIL' $(CHECKS_DIR)/clock_tree_case/clock_tree.txt)" -eq 1 \
		&& grep -q '^FAIL  gated groups: 1 gates drive flip-flops with no tree' $(CHECKS_DIR)/clock_tree_case/clock_tree.txt

# Each check on its own good and bad cases
# A bad case must fail, so its command is inverted. The unmatched case must fail on its one unmatched segment
# and on nothing else, so its report is read as well.
check-cases:
	python3 scripts/current_density.py --current $(CHECKS_CASES)/current_density/pass.csv \
		--def $(CHECKS_CASES)/current_density/grid.def --tech-lef $(TECH_LEF) --net VDD
	! python3 scripts/current_density.py --current $(CHECKS_CASES)/current_density/fail.csv \
		--def $(CHECKS_CASES)/current_density/grid.def --tech-lef $(TECH_LEF) --net VDD
	python3 scripts/current_density.py --current $(CHECKS_CASES)/current_density/ring_via.csv \
		--def $(CHECKS_CASES)/current_density/ring.def --tech-lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS),--lef $(lef)) --net VSS
	report=$$(python3 scripts/current_density.py --current $(CHECKS_CASES)/current_density/unmatched.csv \
		--def $(CHECKS_CASES)/current_density/ring.def --tech-lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS),--lef $(lef)) --net VSS); \
		status=$$?; echo "$$report"; test $$status -eq 1 && test "$$(echo "$$report" | grep -c '^FAIL')" -eq 1 \
		&& echo "$$report" | grep -q '^FAIL  VSS: 1 segments lie on no metal or via of the net'
	python3 scripts/ir_drop.py $(CHECKS_CASES)/ir_drop/pass.json
	! python3 scripts/ir_drop.py $(CHECKS_CASES)/ir_drop/fail.json
	python3 scripts/utilization.py --def $(CHECKS_CASES)/utilization/pass.def --lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS),--lef $(lef))
	! python3 scripts/utilization.py --def $(CHECKS_CASES)/utilization/fail.def --lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS),--lef $(lef))

include tools/checks.mk
