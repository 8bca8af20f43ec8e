# CDR seek chip build

SHELL := /bin/bash
.DELETE_ON_ERROR:
BUILD := build/flow
THREADS := 4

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
FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
RCX_RULES := $(PLATFORM)/rcx_patterns.rules
export TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS THREADS RC_SCRIPT RCX_RULES

# Design sources
RTL_FILES := $(sort $(wildcard rtl/*.v))
DESIGN_TOP := cdr_seek_chip
export DESIGN_TOP

comma := ,

.PHONY: all doc-picture flow synth floorplan scan pdn place repair picture check-floorplan equivalence early clean-flow FORCE
.PHONY: cts route final gds routed-picture signoff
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
include tests/bist_gate/bist_gate.mk

# Stages
synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/floorplan/floorplan.odb
scan: $(BUILD)/scan/scan.odb
pdn: $(BUILD)/pdn/pdn.odb
place: $(BUILD)/place/place.odb
repair: $(BUILD)/repair/repair.odb
flow: repair picture check-floorplan check-spares check-spares-cases

cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/route/route.odb
.PHONY: eco
eco: $(BUILD)/eco/eco.odb

# Final layout
# The database, DEF and netlist of the ECO stage are copied to where sign-off reads them.
FINAL := $(BUILD)/final
final: $(FINAL)/final.def $(FINAL)/final.gds

$(FINAL)/final.def: $(BUILD)/eco/eco.def $(BUILD)/eco/eco.v
	mkdir -p $(@D)
	cp $(BUILD)/eco/eco.odb $(FINAL)/final.odb
	cp $(BUILD)/eco/eco.v $(FINAL)/final.v
	cp $< $@

# Stream the GDS
GDS_VIEWS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
	$(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
KLAYOUT_TECH := $(PLATFORM)/sg13g2.lyt
$(FINAL)/streamed.gds: $(FINAL)/final.def scripts/stream_gds.py
	python3 scripts/stream_gds.py --def $< --tech $(KLAYOUT_TECH) $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) \
		$(foreach view,$(GDS_VIEWS),--gds $(view)) --output $@

# Add seal ring and fill
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
$(FINAL)/final.gds: $(FINAL)/streamed.gds $(FINAL)/final.def scripts/finish_gds.py
	python3 scripts/finish_gds.py --gds $< --def $(FINAL)/final.def --kit-scripts $(KIT_SCRIPTS) \
		--work $(FINAL)/finish --output $@

gds: $(FINAL)/final.gds

# Routed picture for the documents
# Spare clusters are marked on both pictures.
$(FINAL)/routed.png: $(FINAL)/final.def flow/picture.tcl scripts/mark_picture.py
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(@:.png=_plain.png) RESOLUTION=4.5 openroad -no_init -no_splash -exit flow/picture.tcl
	python3 scripts/mark_picture.py --image $(@:.png=_plain.png) --def $< --resolution 4.5 --output $@

routed-picture: $(FINAL)/routed.png
	mkdir -p doc/images
	cp $< doc/images/routed.png

# Full sign-off
# Every stage is rebuilt where its inputs changed. The project's own checks of signoff/pending run on the final
# netlist and DEF even when sign-off fails, and the target fails if either does. Each exit status is kept in a
# file, because a recipe line that names make runs even under make -n.
ifndef CHECKS_DIR
include scripts/checks.mk
endif
include scripts/pad_list.mk
include scripts/grid_report.mk
include scripts/handoff.mk
include scripts/power.mk
include scripts/gate_slack.mk
OWN_CHECKS := check-floorplan equivalence checks check-multipliers bist-gate pad-list check-pad-list-cases check-pad-list
SIGNOFF_STATUS := build/signoff/full.status
# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv, or --release for the release bars.
SIGNOFF_FLAGS ?=

# Sign off the design
# Every stage is rebuilt where its inputs changed, then sign-off runs, then the own checks on the final netlist
# and DEF, which run even when sign-off fails. The equivalence check proves the final netlist here.
signoff: final
	mkdir -p build/signoff
	signoff run signoff/cdr_seek.toml $(SIGNOFF_FLAGS) --out build/signoff/full; echo $$? > $(SIGNOFF_STATUS)
	$(MAKE) -k $(OWN_CHECKS) CHECKS_NETLIST=$(FINAL)/final.v CHECKS_DEF=$(FINAL)/final.def NETLIST=$(FINAL)/final.v \
		EQ_NETLIST=$(FINAL)/final.v EQ_DIR=$(BUILD)/equivalence_final; echo $$? >> $(SIGNOFF_STATUS)
	! grep -qv '^0$$' $(SIGNOFF_STATUS)

# Check the pad list against release 1.1
# Count, sides, order, names, cells and supplies must stay; positions follow the outline. The reference is
# release 1.1's list as its hand-off gave it.
PAD_LIST_KEPT_COLUMNS := 1-7,12
.PHONY: check-pad-list
check-pad-list: $(FINAL)/final.def
	mkdir -p $(BUILD)/pad_list_check
	$(PAD_LIST) --def $(FINAL)/final.def --csv $(BUILD)/pad_list_check/pad_list.csv --rst $(BUILD)/pad_list_check/pad_list.rst
	grep -v '^#' tests/cases/pad_list/release_1_1.csv | cut -d, -f$(PAD_LIST_KEPT_COLUMNS) > $(BUILD)/pad_list_check/released.csv
	grep -v '^#' $(BUILD)/pad_list_check/pad_list.csv | cut -d, -f$(PAD_LIST_KEPT_COLUMNS) > $(BUILD)/pad_list_check/built.csv
	diff $(BUILD)/pad_list_check/released.csv $(BUILD)/pad_list_check/built.csv
	echo "pad list: count, sides, order, names, cells and supplies equal to release 1.1"

# Layout picture
picture: $(BUILD)/repair/placed.png
$(BUILD)/repair/placed.png: $(BUILD)/repair/repair.def flow/picture.tcl scripts/mark_picture.py
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(@:.png=_plain.png) RESOLUTION=2.0 CELLS=1 openroad -no_init -no_splash -exit flow/picture.tcl
	python3 scripts/mark_picture.py --image $(@:.png=_plain.png) --def $< --resolution 2.0 --output $@

# Copy the picture that the README shows
doc-picture: $(BUILD)/repair/placed.png
	mkdir -p doc/images
	cp $< doc/images/placed.png

# Floorplan and scan check
CHECK_FLOORPLAN_DEF ?= $(BUILD)/repair/repair.def
check-floorplan: $(CHECK_FLOORPLAN_DEF)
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

ci: check-vectors check-cases bist-rtl $(UNIT_TARGETS) signoff-quick flow equivalence early

clean-flow:
	rm -rf $(BUILD)
