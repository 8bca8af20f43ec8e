# CDR seek chip build

SHELL := /bin/bash
.DELETE_ON_ERROR:
BUILD := build/flow
THREADS := 8

# Kit views
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
	$(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
RC_SCRIPT := $(PLATFORM)/setRC.tcl
export TECH_LEF CELL_LEFS SLOW_LIBS THREADS RC_SCRIPT

# Design sources
RTL_FILES := $(sort $(wildcard rtl/*.v))
DESIGN_TOP := cdr_seek_chip
export DESIGN_TOP

comma := ,

.PHONY: all doc-picture flow synth floorplan scan pdn place repair picture check-floorplan equivalence early clean-flow FORCE
all: flow

# Input stamps
# A stage reruns only when the content of its inputs changes, so each stamp holds a hash of them and is rewritten only on a change.
$(BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAGE_INPUTS_$*) /dev/null; echo '$(STAGE_SETTINGS_$*)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $* changed"; fi

FORCE:

include tools/tools.mk
-include tests/unit/*/unit.mk

# Stages
synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/floorplan/floorplan.odb
scan: $(BUILD)/scan/scan.odb
pdn: $(BUILD)/pdn/pdn.odb
place: $(BUILD)/place/place.odb
repair: $(BUILD)/repair/repair.odb
flow: repair picture check-floorplan

# Layout picture
picture: $(BUILD)/repair/placed.png
$(BUILD)/repair/placed.png: $(BUILD)/repair/repair.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_init -no_splash -exit flow/picture.tcl

# Copy the picture that the README shows
doc-picture: $(BUILD)/repair/placed.png
	mkdir -p doc/images
	cp $< doc/images/placed.png

# Floorplan and scan check
check-floorplan: $(BUILD)/repair/repair.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl --tech-lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS),--lef $(lef))

# Equivalence of the flow netlist with the RTL
equivalence: $(EQ_PASSED)

# Early sign-off on the placed design
early: $(BUILD)/repair/repair.def
	signoff run signoff/cdr_seek.toml --early $<

# Continuous integration
UNIT_TARGETS := $(patsubst tests/unit/%/unit.mk,unit-%,$(wildcard tests/unit/*/unit.mk))
.PHONY: ci signoff-quick
signoff-quick:
	signoff run signoff/cdr_seek.toml --only lock,design,bench,coverage,mutants --out build/signoff/quick

# Regenerated test vectors must equal the committed ones
.PHONY: check-vectors
check-vectors:
	python3 tests/cases/generate.py --check

ci: check-vectors $(UNIT_TARGETS) signoff-quick flow equivalence early

clean-flow:
	rm -rf $(BUILD)
