# Team tool commands of the release 2.2 ECO

# Synthesize the patched RTL
# The same scripts and settings as release 2.1, core first and then the chip, so that sign-off's equivalence check
# compares the ECO's layout netlist with a fresh synthesis of the patched RTL. Only SIC_WORD's registers are kept
# from clock gating in the core run.
ECO_CORE_SYNTH_DIR := $(ECO)/synth_core
ECO_CORE_NETLIST := $(ECO_CORE_SYNTH_DIR)/netlist.v
ECO_SYNTH_DIR := $(ECO)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/netlist.v
ECO_CORE_RTL := $(filter-out $(ECO_SRC)/rtl/cdr_seek_chip.v,$(ECO_RTL))
ECO_CHIP_RTL := $(ECO_SRC)/rtl/cdr_seek_chip.v $(ECO_SRC)/rtl/cdr_clock_mux.v
ECO_GATE_EXCEPT := u_ldpc.res_sic_word*
ECO_SYNTH_SDCS := constraints/core_synth.sdc constraints/flow.sdc constraints/functional.sdc constraints/reset.sdc
STAGE_INPUTS_eco-synth-core := $(ECO_CORE_RTL) tools/synth_core_eco.tcl $(ECO_SYNTH_SDCS)
STAGE_SETTINGS_eco-synth-core := $(STAGE_SETTINGS_synth-core) $(ECO_GATE_EXCEPT)
STAGE_INPUTS_eco-synth := $(ECO_CORE_NETLIST) $(ECO_CHIP_RTL) tools/synth.tcl $(ECO_SYNTH_SDCS)
STAGE_SETTINGS_eco-synth := $(STAGE_SETTINGS_synth)
$(ECO)/stamps/eco-synth-core.sum: $(ECO_SRC)/design.json
$(ECO)/stamps/eco-synth.sum: $(ECO_CORE_NETLIST)

$(ECO_CORE_NETLIST): $(ECO)/stamps/eco-synth-core.sum
	mkdir -p $(ECO_CORE_SYNTH_DIR)
	SYNTH_DIR=$(ECO_CORE_SYNTH_DIR) RTL_FILES="$(ECO_CORE_RTL)" SYNTH_SDC=constraints/core_synth.sdc SDC_READ_DIR=constraints \
		SYNTH_DONT_USE="$(SYNTH_DONT_USE)" GATE_MIN_BITS=$(GATE_MIN_BITS) GATE_EXCEPT="$(ECO_GATE_EXCEPT)" \
		$(SYNTHESIS) tools/synth_core_eco.tcl > $(ECO_CORE_SYNTH_DIR)/log.txt 2>&1 \
		|| { tail -20 $(ECO_CORE_SYNTH_DIR)/log.txt; rm -f $@; exit 1; }
	grep -E "SEQ-011|FLOW-040|^cells|^registers|^area|slack" $(ECO_CORE_SYNTH_DIR)/log.txt

$(ECO_SYNTH): $(ECO)/stamps/eco-synth.sum
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_CHIP_RTL) $(ECO_CORE_NETLIST)" SYNTH_SDC=constraints/flow.sdc SDC_READ_DIR=constraints \
		SYNTH_DONT_USE="$(SYNTH_DONT_USE) sg13g2_slgcp_1" $(SYNTHESIS) tools/synth.tcl > $(ECO_SYNTH_DIR)/log.txt 2>&1 \
		|| { tail -20 $(ECO_SYNTH_DIR)/log.txt; exit 1; }
	grep -E "FLOW-040|^cells|^registers|^area|slack" $(ECO_SYNTH_DIR)/log.txt
	python3 tools/cell_count.py $(ECO_SYNTH_DIR)/cells.txt | tee $(ECO_SYNTH_DIR)/count.txt

# Edit the released layout
# The edit list moves pins onto freed cells and spare cells of release 2.1's routed database and removes the
# wiring of every touched net. No cell is placed, sized or removed.
STAGE_INPUTS_eco-edit := $(FINAL)/final.odb $(ECO)/plan/edits.txt $(ECO)/plan/route_nets.txt flow/eco_sic.tcl flow/eco_sic_edits.tcl $(LAYOUT_COMMON)
$(ECO)/stamps/eco-edit.sum: $(FINAL)/final.odb $(ECO)/plan/edits.txt

$(ECO)/edit/edit.odb: $(ECO)/stamps/eco-edit.sum
	mkdir -p $(ECO)/edit
	STAGE_IN=$(FINAL)/final.odb STAGE_OUT=$(ECO)/edit/edit STAGE_DIR=$(ECO)/edit ECO_EDITS=$(ECO)/plan/edits.txt ECO_ROUTE=$(ECO)/plan/route_nets.txt \
		$(LAYOUT) -log $(ECO)/edit/log.txt flow/eco_sic.tcl > /dev/null 2>&1 || { tail -30 $(ECO)/edit/log.txt; exit 1; }
	grep -E "^eco_sic:" $(ECO)/edit/log.txt
$(ECO)/edit/edit.def $(ECO)/edit/edit.v: $(ECO)/edit/edit.odb

# Route the touched nets in a scratch session
# The session reads the patched DEF and holds every other net as special wiring, so the router can move no
# other wire. Only its routing of the touched nets is kept.
STAGE_INPUTS_eco-route := $(ECO)/trim/trimmed.def $(ECO)/trim/route_nets.txt eco/released_nets.txt flow/eco_sic_route.tcl flow/settings.tcl $(TECH_LEF) $(CELL_LEFS)
$(ECO)/stamps/eco-route.sum: $(ECO)/trim/trimmed.def

$(ECO)/route/scratch.def: $(ECO)/stamps/eco-route.sum
	mkdir -p $(ECO)/route
	STAGE_IN=$(ECO)/trim/trimmed.def STAGE_OUT=$(ECO)/route/scratch STAGE_DIR=$(ECO)/route ECO_NETS=$(ECO)/trim/route_nets.txt ECO_RELEASED=eco/released_nets.txt \
		$(LAYOUT) -log $(ECO)/route/log.txt flow/eco_sic_route.tcl > /dev/null 2>&1 || { tail -30 $(ECO)/route/log.txt; exit 1; }
	grep -E "^eco_route:" $(ECO)/route/log.txt

# Read the spliced DEF into a database
$(ECO_FINAL)/final.odb: $(ECO_FINAL)/final.def
	STAGE_IN=$< STAGE_OUT=$(ECO_FINAL)/final $(LAYOUT) -log $(ECO_FINAL)/odb_log.txt flow/eco_sic_database.tcl > /dev/null 2>&1 \
		|| { tail -30 $(ECO_FINAL)/odb_log.txt; exit 1; }
