# Team tool commands of the release 1.1 ECO

# Synthesize the patched RTL
# The same script and settings as release 1.0, so that unchanged logic maps the same way.
ECO_SYNTH_DIR := $(ECO)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/netlist.v
STAGE_INPUTS_eco-synth := $(ECO_RTL) tools/synth.tcl constraints/flow.sdc constraints/functional.sdc
STAGE_SETTINGS_eco-synth := $(STAGE_SETTINGS_synth)
$(ECO)/stamps/eco-synth.sum: $(ECO_SRC)/design.json

$(ECO_SYNTH): $(ECO)/stamps/eco-synth.sum
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)" SYNTH_SDC=constraints/flow.sdc SDC_READ_DIR=constraints \
		SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(SYNTHESIS) tools/synth.tcl > $(ECO_SYNTH_DIR)/log.txt 2>&1 \
		|| { tail -20 $(ECO_SYNTH_DIR)/log.txt; exit 1; }
	grep -E "^cells|^registers|^area" $(ECO_SYNTH_DIR)/log.txt
	python3 tools/cell_count.py $(ECO_SYNTH_DIR)/cells.txt | tee $(ECO_SYNTH_DIR)/count.txt

# Patch the released layout, then repair its timing
# The timing stage is release 1.0's ECO script, run on the patched database.
STAGE_INPUTS_eco-patch := $(FINAL)/final.def $(ECO_CONES)/edits.tcl flow/eco_patch.tcl $(LAYOUT_COMMON)
STAGE_INPUTS_eco-timing := $(ECO)/patch/patch.def flow/eco.tcl $(ECO_SDCS) $(LAYOUT_COMMON) $(TYP_LIBS) $(FAST_LIBS) $(RCX_RULES)
$(ECO)/stamps/eco-patch.sum: $(ECO_CONES)/edits.tcl $(FINAL)/final.def
$(ECO)/stamps/eco-timing.sum: $(ECO)/patch/patch.odb

$(ECO)/patch/patch.odb: $(ECO)/stamps/eco-patch.sum
	mkdir -p $(ECO)/patch
	STAGE_IN=$(FINAL)/final.odb STAGE_OUT=$(ECO)/patch/patch STAGE_DIR=$(ECO)/patch ECO_EDITS=$(ECO_CONES)/edits.tcl \
		$(LAYOUT) -log $(ECO)/patch/log.txt flow/eco_patch.tcl > /dev/null 2>&1 || { tail -30 $(ECO)/patch/log.txt; exit 1; }
	grep -E "^eco_patch:" $(ECO)/patch/log.txt
$(ECO)/patch/patch.def $(ECO)/patch/patch.v: $(ECO)/patch/patch.odb

$(ECO)/timing/timing.odb: $(ECO)/stamps/eco-timing.sum
	mkdir -p $(ECO)/timing
	STAGE_IN=$(ECO)/patch/patch.odb STAGE_OUT=$(ECO)/timing/timing STAGE_DIR=$(ECO)/timing \
		$(LAYOUT) -log $(ECO)/timing/log.txt flow/eco.tcl > /dev/null 2>&1 || { tail -30 $(ECO)/timing/log.txt; exit 1; }
	grep -E "^eco:" $(ECO)/timing/log.txt
$(ECO)/timing/timing.def $(ECO)/timing/timing.v: $(ECO)/timing/timing.odb
