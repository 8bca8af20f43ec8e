# Clock gate enable slack of a sign-off run

GATE_SLACK_NETLIST ?= build/flow/final/final.v
GATE_SLACK_DEF ?= build/flow/final/final.def
GATE_SLACK_PARASITICS ?= build/signoff/full/parasitics
GATE_SLACK_OUTPUT ?= build/gate_slack
GATE_SLACK_MODES ?= func scan_shift bist
GATE_SLACK_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
GATE_SLACK_BUDGET_NS ?= 7.8
GATE_SLACK_BUDGET_CLOCK ?= clk_core
GATE_SLACK_BUDGET_MODE ?= func
GATE_SLACK_BUDGET_CORNER ?= slow_1p08V_125C
GATE_SLACK_FLAGS ?=

# Liberty views as sign-off reads them
# Sign-off times the cells with the platform's Liberty, whose pin capacitances carry no min-max range, and the rest
# with the kit's views. On run r22's layout the kit's cell Liberty gave 0.24 ns less setup slack at the worst gate.
GATE_SLACK_LIBERTY_slow_1p08V_125C ?= $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(filter-out %/sg13g2_stdcell_slow_1p08V_125C.lib,$(SLOW_LIBS))
GATE_SLACK_LIBERTY_typ_1p20V_25C ?= $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(filter-out %/sg13g2_stdcell_typ_1p20V_25C.lib,$(TYP_LIBS))
GATE_SLACK_LIBERTY_fast_1p32V_m40C ?= $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(filter-out %/sg13g2_stdcell_fast_1p32V_m40C.lib,$(FAST_LIBS))

.PHONY: gate-slack

# Time every clock gate's enable in each sign-off mode and corner
gate-slack:
	python3 scripts/gate_slack.py --netlist $(GATE_SLACK_NETLIST) --def $(GATE_SLACK_DEF) \
		$(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) \
		$(foreach mode,$(GATE_SLACK_MODES),--mode $(mode)=constraints/$(mode).sdc) \
		$(foreach corner,$(GATE_SLACK_CORNERS),--corner $(corner)=$(GATE_SLACK_PARASITICS)/$(corner).spef \
			$(foreach lib,$(GATE_SLACK_LIBERTY_$(corner)),--liberty $(corner)=$(lib))) \
		--budget $(GATE_SLACK_BUDGET_NS) --budget-clock $(GATE_SLACK_BUDGET_CLOCK) \
		--budget-mode $(GATE_SLACK_BUDGET_MODE) --budget-corner $(GATE_SLACK_BUDGET_CORNER) \
		--threads $(THREADS) --output $(GATE_SLACK_OUTPUT) $(GATE_SLACK_FLAGS)
