# Team tool commands

SYNTHESIS := gatesyn
LAYOUT := laypnr -no_init -no_splash -threads $(THREADS) -exit
EQUIVALENCE := eqcheck

# Constraints of the release 2.1 layout
# Synthesis and layout read the folder that the flow settings name.
FLOW_CONSTRAINTS := $(shell sed -n 's/^set flow_constraints //p' flow/settings.tcl)
FLOW_SDCS := $(addprefix $(FLOW_CONSTRAINTS)/,flow.sdc functional.sdc reset.sdc)

# Synthesis
# The core is synthesized first, with its clocks at its ports so that register clock gates can be inferred.
# The chip run then reads the core's netlist with the pad ring and the test clock muxes.
CORE_SYNTH_DIR := $(BUILD)/synth_core
CORE_NETLIST := $(CORE_SYNTH_DIR)/netlist.v
CORE_RTL_FILES := $(filter-out rtl/cdr_seek_chip.v,$(RTL_FILES))
CHIP_RTL_FILES := rtl/cdr_seek_chip.v rtl/cdr_clock_mux.v
GATE_MIN_BITS := 4
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/netlist.v
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_dlygate* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dl* sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2
SYNTH_SDCS := $(addprefix $(FLOW_CONSTRAINTS)/,core_synth.sdc flow.sdc functional.sdc reset.sdc)
STAGE_INPUTS_synth-core := $(CORE_RTL_FILES) tools/synth_core.tcl $(SYNTH_SDCS)
STAGE_SETTINGS_synth-core := $(SLOW_LIBS) $(CELL_LEFS) $(SYNTH_DONT_USE) $(THREADS) $(GATE_MIN_BITS)
STAGE_INPUTS_synth := $(CORE_NETLIST) $(CHIP_RTL_FILES) tools/synth.tcl $(SYNTH_SDCS)
STAGE_SETTINGS_synth := $(SLOW_LIBS) $(CELL_LEFS) $(SYNTH_DONT_USE) $(THREADS) $(DESIGN_TOP)
$(BUILD)/stamps/synth.sum: $(CORE_NETLIST)

# A core synthesis that infers no clock gate fails, since the gates carry the power goal.
$(CORE_NETLIST): $(BUILD)/stamps/synth-core.sum
	mkdir -p $(CORE_SYNTH_DIR)
	SYNTH_DIR=$(CORE_SYNTH_DIR) RTL_FILES="$(CORE_RTL_FILES)" SYNTH_SDC=$(FLOW_CONSTRAINTS)/core_synth.sdc SDC_READ_DIR=$(FLOW_CONSTRAINTS) \
		SYNTH_DONT_USE="$(SYNTH_DONT_USE)" GATE_MIN_BITS=$(GATE_MIN_BITS) $(SYNTHESIS) tools/synth_core.tcl > $(CORE_SYNTH_DIR)/log.txt 2>&1 \
		|| { tail -20 $(CORE_SYNTH_DIR)/log.txt; rm -f $@; exit 1; }
	grep -E "SEQ-011|FLOW-040|^cells|^registers|^area|slack" $(CORE_SYNTH_DIR)/log.txt
	grep -q "SEQ-011.* [1-9][0-9]* clock gates for" $(CORE_SYNTH_DIR)/log.txt || { echo "synth-core: no clock gate inferred"; rm -f $@; exit 1; }

$(SYNTH_NETLIST): $(BUILD)/stamps/synth.sum
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(CHIP_RTL_FILES) $(CORE_NETLIST)" SYNTH_SDC=$(FLOW_CONSTRAINTS)/flow.sdc SDC_READ_DIR=$(FLOW_CONSTRAINTS) \
		SYNTH_DONT_USE="$(SYNTH_DONT_USE) sg13g2_slgcp_1" $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/log.txt 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/log.txt; exit 1; }
	grep -E "FLOW-040|^cells|^registers|^area|slack" $(SYNTH_DIR)/log.txt
	python3 tools/cell_count.py $(SYNTH_DIR)/cells.txt | tee $(SYNTH_DIR)/count.txt

# Layout stages
LAYOUT_COMMON := flow/load.tcl flow/settings.tcl $(TECH_LEF) $(CELL_LEFS) $(SLOW_LIBS) $(RC_SCRIPT)
STAGE_INPUTS_floorplan := $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_SDCS) $(LAYOUT_COMMON)
STAGE_INPUTS_scan := $(BUILD)/floorplan/floorplan.odb flow/scan_insert.tcl $(LAYOUT_COMMON)
STAGE_INPUTS_pdn := $(BUILD)/scan/scan.odb flow/pdn.tcl $(LAYOUT_COMMON)
STAGE_INPUTS_place := $(BUILD)/pdn/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_SDCS) $(LAYOUT_COMMON)
STAGE_INPUTS_repair := $(BUILD)/place/place.odb flow/repair.tcl $(FLOW_SDCS) $(LAYOUT_COMMON)

$(BUILD)/stamps/floorplan.sum: $(SYNTH_NETLIST)
$(BUILD)/stamps/scan.sum: $(BUILD)/floorplan/floorplan.odb
$(BUILD)/stamps/pdn.sum: $(BUILD)/scan/scan.odb
$(BUILD)/stamps/place.sum: $(BUILD)/pdn/pdn.odb
$(BUILD)/stamps/repair.sum: $(BUILD)/place/place.odb

# Run one layout stage from the database of the one before
# $(1) stage, $(2) database read, $(3) script
define layout_stage
$(BUILD)/$(1)/$(1).odb: $(BUILD)/stamps/$(1).sum
	mkdir -p $(BUILD)/$(1)
	STAGE_IN=$(2) STAGE_OUT=$(BUILD)/$(1)/$(1) STAGE_DIR=$(BUILD)/$(1) NETLIST=$(SYNTH_NETLIST) \
		$(LAYOUT) -log $(BUILD)/$(1)/log.txt $(3) > /dev/null 2>&1 || { tail -30 $(BUILD)/$(1)/log.txt; exit 1; }
	grep -E "^($(1)|scan|floorplan|place|repair|pdn):" $(BUILD)/$(1)/log.txt || true
$(BUILD)/$(1)/$(1).def: $(BUILD)/$(1)/$(1).odb
endef
$(eval $(call layout_stage,floorplan,,flow/floorplan.tcl))
$(eval $(call layout_stage,scan,$(BUILD)/floorplan/floorplan.odb,flow/scan_insert.tcl))
$(eval $(call layout_stage,pdn,$(BUILD)/scan/scan.odb,flow/pdn.tcl))
$(eval $(call layout_stage,place,$(BUILD)/pdn/pdn.odb,flow/place.tcl))
$(eval $(call layout_stage,repair,$(BUILD)/place/place.odb,flow/repair.tcl))

# Equivalence of the last layout netlist with the RTL
# The proof runs in two steps that follow the two synthesis runs, each with that run's hints: the core's RTL
# against the core's netlist, and the chip's RTL, holding that core netlist, against the layout netlist.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs one level down.
# Scan outputs are taken off both designs, their pads are tied low in the netlist as in the RTL, and scan_en is held low,
# because the stitched chains exist only in the netlist. Pads are read from small models in place of their Liberty,
# which the checker takes as boxes, so that the held scan_en reaches the scan flip-flops.
EQ_DIR ?= $(BUILD)/equivalence
EQ_PASSED := $(EQ_DIR)/passed
EQ_NETLIST ?= $(BUILD)/repair/repair.v
EQ_CORE_RTL ?= $(CORE_RTL_FILES)
EQ_CORE_NETLIST ?= $(CORE_NETLIST)
EQ_CORE_HINTS ?= $(CORE_SYNTH_DIR)/stages
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_CLOCKS := clk adc_clk spi_sck scan_clk
EQ_CORE_CLOCKS := clk adc_clk spi_sck
EQ_LIBS := $(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS))
STAGE_INPUTS_equivalence := $(EQ_CORE_RTL) $(EQ_CORE_NETLIST) $(CHIP_RTL_FILES) $(EQ_NETLIST) tools/drop_ports.py tools/eqcheck_pads.v
STAGE_SETTINGS_equivalence := $(SLOW_LIBS) $(EQ_CLOCKS) $(DESIGN_TOP)
$(BUILD)/stamps/equivalence.sum: $(EQ_NETLIST) $(EQ_CORE_NETLIST)
$(EQ_NETLIST): $(BUILD)/repair/repair.odb

# Write one job and run it
# $(1) folder, $(2) top, $(3) reference sources, $(4) netlist, $(5) hints, $(6) clocks, $(7) ports taken off
define equivalence_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTHESIS) ref --top $(2) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach port,$(7),--remove-port $(port)) --all-boxes \
		--findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref_log.txt 2>&1
	python3 tools/drop_ports.py $(4) $(1)/in/netlist.v $(7)
	cp -r $(5) $(1)/in/stages
	cp tools/eqcheck_pads.v $(1)/in/pads.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes', 'in/pads.v']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes', 'in/pads.v']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(6),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > log.txt 2>&1 || { tail -20 log.txt; exit 1; }
	grep -i "verdict" $(1)/log.txt
endef

$(EQ_PASSED): $(BUILD)/stamps/equivalence.sum
	rm -f $@
	$(call equivalence_job,$(EQ_DIR)/core,cdr_seek_core,$(EQ_CORE_RTL),$(EQ_CORE_NETLIST),$(EQ_CORE_HINTS),$(EQ_CORE_CLOCKS),)
	$(call equivalence_job,$(EQ_DIR)/chip,$(DESIGN_TOP),$(CHIP_RTL_FILES) $(EQ_CORE_NETLIST),$(EQ_NETLIST),$(EQ_HINTS),$(EQ_CLOCKS),scan_out)
	touch $@

# Stages after placement
# Both take the slow and fast views, and time the flow and scan_shift constraints.
TIMING_SDCS := $(FLOW_SDCS) $(FLOW_CONSTRAINTS)/scan_shift.sdc
STAGE_INPUTS_cts := $(BUILD)/repair/repair.odb flow/cts.tcl flow/scenes.tcl $(TIMING_SDCS) $(LAYOUT_COMMON) $(FAST_LIBS)
STAGE_INPUTS_route := $(BUILD)/cts/cts.odb flow/route.tcl flow/scenes.tcl $(TIMING_SDCS) $(LAYOUT_COMMON) $(FAST_LIBS) $(RCX_RULES)
$(BUILD)/stamps/cts.sum: $(BUILD)/repair/repair.odb
$(BUILD)/stamps/route.sum: $(BUILD)/cts/cts.odb
$(eval $(call layout_stage,cts,$(BUILD)/repair/repair.odb,flow/cts.tcl))
$(eval $(call layout_stage,route,$(BUILD)/cts/cts.odb,flow/route.tcl))
$(BUILD)/route/route.v: $(BUILD)/route/route.odb

# ECO stage on the routed design
# It times the sign-off modes at all three corners, so it also reads the typical views.
TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
export TYP_LIBS
ECO_SDCS := $(addprefix $(FLOW_CONSTRAINTS)/,func.sdc scan_shift.sdc bist.sdc functional.sdc reset.sdc)
STAGE_INPUTS_eco := $(BUILD)/route/route.odb flow/eco.tcl $(ECO_SDCS) $(LAYOUT_COMMON) $(TYP_LIBS) $(FAST_LIBS) $(RCX_RULES)
$(BUILD)/stamps/eco.sum: $(BUILD)/route/route.odb
$(eval $(call layout_stage,eco,$(BUILD)/route/route.odb,flow/eco.tcl))
$(BUILD)/eco/eco.v: $(BUILD)/eco/eco.odb
