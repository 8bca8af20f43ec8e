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
.PHONY: cts route final gds routed-picture signoff signoff-1.0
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
flow: repair picture check-floorplan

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
$(FINAL)/routed.png: $(FINAL)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_init -no_splash -exit flow/picture.tcl

routed-picture: $(FINAL)/routed.png
	mkdir -p doc/images
	cp $< doc/images/routed.png

# Release 1.1 ECO
# Release 1.1 is release 1.0's routed layout with a functional patch. The patched RTL and bench are a copy of
# rtl/, tb/, tests/ and design.json with eco/release_1_1.patch applied, so that release 1.0 still builds from
# the files as they are. Its stages have stamps of their own under build/eco.
ECO := build/eco
ECO_PATCH := eco/release_1_1.patch
ECO_SRC := $(ECO)/src
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_CONES := $(ECO)/cones
ECO_FINAL := $(ECO)/final
STAGE_INPUTS_eco-src := $(ECO_PATCH) $(RTL_FILES) $(sort $(wildcard tb/* tests/*/* tests/*/*/*)) design.json

$(ECO)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAGE_INPUTS_$*) /dev/null; echo '$(STAGE_SETTINGS_$*)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $* changed"; fi

# Apply the patch to a copy
$(ECO_SRC)/design.json: $(ECO)/stamps/eco-src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests design.json $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $(ECO_PATCH)
$(ECO_RTL): $(ECO_SRC)/design.json

# Describe the patched design for sign-off
$(ECO)/design.json: $(ECO_SRC)/design.json scripts/eco_design.py
	python3 scripts/eco_design.py --source $(ECO_SRC) --output $@

.PHONY: eco-src
eco-src: $(ECO)/design.json

include tools/eco.mk

# Carry the changed cones into the released netlist
# Old and new synthesis netlists are compared endpoint by endpoint, and the edits join the new cones to the
# registers, memories and pads of the released layout.
STAGE_INPUTS_eco-cones := $(SYNTH_NETLIST) $(ECO_SYNTH) $(FINAL)/final.v scripts/eco_cones.py
$(ECO)/stamps/eco-cones.sum: $(ECO_SYNTH) $(FINAL)/final.def
$(FINAL)/final.v $(FINAL)/final.odb: $(FINAL)/final.def

$(ECO_CONES)/edits.tcl: $(ECO)/stamps/eco-cones.sum
	mkdir -p $(ECO_CONES)
	python3 scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) --layout $(FINAL)/final.v \
		$(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(foreach lib,$(filter-out %_bm_bist_slow_1p08V_125C.lib,$(SLOW_LIBS)),--lib $(lib)) \
		--jobs $(THREADS) --work $(ECO_CONES) --edits $@.new --summary $(ECO_CONES)/summary.json > $(ECO_CONES)/log.txt \
		|| { tail -5 $(ECO_CONES)/log.txt; exit 1; }
	grep -v -E "changed u_|undecided, kept" $(ECO_CONES)/log.txt
	mv $@.new $@

# Copy the ECO's layout to where sign-off reads it
$(ECO_FINAL)/final.def: $(ECO)/timing/timing.def $(ECO)/timing/timing.v
	mkdir -p $(@D)
	cp $(ECO)/timing/timing.odb $(ECO_FINAL)/final.odb
	cp $(ECO)/timing/timing.v $(ECO_FINAL)/final.v
	cp $< $@
$(ECO_FINAL)/final.v $(ECO_FINAL)/final.odb: $(ECO_FINAL)/final.def

$(ECO_FINAL)/streamed.gds: $(ECO_FINAL)/final.def scripts/stream_gds.py
	python3 scripts/stream_gds.py --def $< --tech $(KLAYOUT_TECH) $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) \
		$(foreach view,$(GDS_VIEWS),--gds $(view)) --output $@

$(ECO_FINAL)/final.gds: $(ECO_FINAL)/streamed.gds $(ECO_FINAL)/final.def scripts/finish_gds.py
	python3 scripts/finish_gds.py --gds $< --def $(ECO_FINAL)/final.def --kit-scripts $(KIT_SCRIPTS) \
		--work $(ECO_FINAL)/finish --output $@

.PHONY: eco-final eco-gds eco-picture check-release-1-0
eco-final: $(ECO_FINAL)/final.def
eco-gds: $(ECO_FINAL)/final.gds

# Layout pictures of release 1.1
# The second marks in red the cells that the ECO added, on a plain drawing of every placed cell.
$(ECO_FINAL)/routed.png: $(ECO_FINAL)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_init -no_splash -exit flow/picture.tcl

$(ECO_FINAL)/eco_cells.png: $(ECO_FINAL)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< $(foreach lef,$(CELL_LEFS),--lef $(lef)) --mark eco11_ --output $@

eco-picture: $(ECO_FINAL)/routed.png $(ECO_FINAL)/eco_cells.png
	mkdir -p doc/images
	cp $(ECO_FINAL)/routed.png doc/images/routed_1_1.png
	cp $(ECO_FINAL)/eco_cells.png doc/images/eco_cells_1_1.png

# Hand-off views and grid report of release 1.1
# Both read the ECO's layout and the parasitics and drop of its sign-off run, which must have run first.
.PHONY: handoff-1.1 grid-report-1.1
ECO_HANDOFF_SETTINGS := HANDOFF_FINAL=$(ECO_FINAL) HANDOFF_PARASITICS=$(ECO_SIGNOFF)/parasitics
handoff-1.1:
	$(MAKE) handoff-repeat handoff-check handoff-check-cases $(ECO_HANDOFF_SETTINGS) HANDOFF_RUN="$(HANDOFF_RUN)"

grid-report-1.1:
	$(MAKE) grid-report GRID_REPORT_SIGNOFF=$(ECO_SIGNOFF) GRID_REPORT_DEF=$(ECO_FINAL)/final.def \
		GRID_REPORT_CONFIG=signoff/cdr_seek_eco.toml GRID_REPORT_RUN="$(GRID_REPORT_RUN)"

# Compare the rebuilt release 1.0 layout with the release run
check-release-1-0: $(FINAL)/final.def $(FINAL)/final.v
	cd $(FINAL) && sha256sum -c $(CURDIR)/eco/release_1_0.sha256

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
OWN_CHECKS := check-floorplan equivalence checks check-multipliers bist-gate pad-list
SIGNOFF_STATUS := build/signoff/full.status
# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv, or --release for the release bars.
SIGNOFF_FLAGS ?=

# Sign off release 1.0
signoff-1.0: final
	mkdir -p build/signoff
	signoff run signoff/cdr_seek.toml $(SIGNOFF_FLAGS) --out build/signoff/full; echo $$? > $(SIGNOFF_STATUS)
	$(MAKE) -k $(OWN_CHECKS) CHECKS_NETLIST=$(FINAL)/final.v CHECKS_DEF=$(FINAL)/final.def NETLIST=$(FINAL)/final.v; echo $$? >> $(SIGNOFF_STATUS)
	! grep -qv '^0$$' $(SIGNOFF_STATUS)

# Sign off release 1.1
# Release 1.0 is rebuilt first and compared with its release run, then the ECO is built on it. The own checks
# run on the ECO's netlist and layout against the patched RTL, and the pad list must equal the committed one.
# The floorplan check traces scan chains and the scan enable through the placed DEF, before clock trees and
# hold buffers, so it reads release 1.0's placed DEF, whose floorplan the ECO keeps.
ECO_SIGNOFF := build/signoff/eco
ECO_SIGNOFF_STATUS := build/signoff/eco.status
ECO_OWN_CHECKS := check-floorplan equivalence checks check-multipliers bist-gate check-pad-list-eco check-supply-grid eco-unit-host
ECO_CHECK_SETTINGS := EQ_DIR=$(ECO)/equivalence EQ_NETLIST=$(ECO_FINAL)/final.v \
	EQ_RTL="$(ECO_RTL)" EQ_HINTS=$(ECO_SYNTH_DIR)/stages CHECKS_NETLIST=$(ECO_FINAL)/final.v CHECKS_DEF=$(ECO_FINAL)/final.def \
	CHECKS_CTS_DEF=$(ECO_FINAL)/final.def CHECKS_SIGNOFF=$(ECO_SIGNOFF) CHECKS_SIGNOFF_DEF=$(ECO_FINAL)/final.def \
	RESET_X_NETLIST=$(ECO_FINAL)/final.v MULTIPLIER_RTL="$(ECO_RTL)" NETLIST=$(ECO_FINAL)/final.v BIST_GATE_BUILD=$(ECO)/bist_gate
signoff: $(FINAL)/final.gds $(ECO_FINAL)/final.gds $(ECO)/design.json
	mkdir -p build/signoff
	$(MAKE) check-release-1-0; echo $$? > $(ECO_SIGNOFF_STATUS)
	signoff run signoff/cdr_seek_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF); echo $$? >> $(ECO_SIGNOFF_STATUS)
	$(MAKE) -k $(ECO_OWN_CHECKS) $(ECO_CHECK_SETTINGS); echo $$? >> $(ECO_SIGNOFF_STATUS)
	! grep -qv '^0$$' $(ECO_SIGNOFF_STATUS)

# Check that the ECO left the supply grid as released
# The planted case moves one point of one supply wire and must fail.
.PHONY: check-supply-grid
check-supply-grid:
	python3 scripts/supply_grid_check.py --start $(FINAL)/final.def --final $(ECO_FINAL)/final.def
	mkdir -p $(ECO)/grid_case
	awk '/^SPECIALNETS/ {grid = 1} grid && /ROUTED/ && !moved {sub(/\( [0-9]+ /, "( 1 "); moved = 1} {print}' \
		$(ECO_FINAL)/final.def > $(ECO)/grid_case/moved_wire.def
	! python3 scripts/supply_grid_check.py --start $(FINAL)/final.def --final $(ECO)/grid_case/moved_wire.def
	rm $(ECO)/grid_case/moved_wire.def

# Check that the ECO left the pad list as released
.PHONY: check-pad-list-eco
check-pad-list-eco:
	mkdir -p $(ECO)/pad_list
	$(PAD_LIST) --def $(ECO_FINAL)/final.def --csv $(ECO)/pad_list/pad_list.csv --rst $(ECO)/pad_list/pad_list.rst
	diff -I '^# Generated by' handoff/pad_list.csv $(ECO)/pad_list/pad_list.csv && echo "pad list: equal to handoff/pad_list.csv"

# Layout picture
picture: $(BUILD)/repair/placed.png
$(BUILD)/repair/placed.png: $(BUILD)/repair/repair.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_init -no_splash -exit flow/picture.tcl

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

# Run the patched bench of release 1.1
# The host unit bench of the patched copy runs inside that copy, whose paths it names.
.PHONY: eco-quick eco-unit-host
eco-quick: $(ECO)/design.json eco-unit-host
	signoff run signoff/cdr_seek_eco.toml --only lock,design,bench --out build/signoff/eco_quick

eco-unit-host: $(ECO)/design.json
	$(MAKE) -C $(ECO_SRC) -f tests/unit/host/unit.mk unit-host

# Regenerated test vectors must equal the committed ones
.PHONY: check-vectors
check-vectors:
	python3 tests/cases/generate.py --check

ci: check-vectors check-cases bist-rtl $(UNIT_TARGETS) signoff-quick eco-quick flow equivalence early

clean-flow:
	rm -rf $(BUILD)
