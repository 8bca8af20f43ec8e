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

# Release 2.2 ECO
# Release 2.2 is release 2.1's routed layout with SIC_WORD's load order fixed in metal. The patched RTL, model,
# vector files and unit bench are a copy of rtl/, model/, tests/ and design.json with eco/release_2_2.patch
# applied, so that release 2.1 still builds from the files as they are. Its stages have stamps under build/eco.
ECO := build/eco
ECO_PATCH := eco/release_2_2.patch
ECO_SRC := $(ECO)/src
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_FINAL := $(ECO)/final
STAGE_INPUTS_eco-src := $(ECO_PATCH) $(RTL_FILES) $(sort $(shell find model tests -type f -not -path "*/__pycache__/*")) design.json

$(ECO)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAGE_INPUTS_$*) /dev/null; echo '$(STAGE_SETTINGS_$*)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $* changed"; fi

# Apply the patch to a copy
$(ECO_SRC)/design.json: $(ECO)/stamps/eco-src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tests design.json $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $(ECO_PATCH)
$(ECO_RTL): $(ECO_SRC)/design.json

# Describe the patched design for sign-off
$(ECO)/design.json: $(ECO_SRC)/design.json scripts/eco_design.py
	python3 scripts/eco_design.py --source $(ECO_SRC) --output $@

.PHONY: eco-src
eco-src: $(ECO)/design.json

# Plan the edits
# The plan traces each SIC_WORD bit's load multiplexer in release 2.1's netlist and takes freed cells and spares.
STAGE_INPUTS_eco-plan := $(FINAL)/final.v $(FINAL)/final.def scripts/eco_sic_edits.py
$(ECO)/stamps/eco-plan.sum: $(FINAL)/final.def

$(ECO)/plan/edits.txt: $(ECO)/stamps/eco-plan.sum
	mkdir -p $(ECO)/plan
	python3 scripts/eco_sic_edits.py --netlist $(FINAL)/final.v --def $(FINAL)/final.def --edits $@.new \
		--table $(ECO)/plan/cells.csv --route $(ECO)/plan/route_nets.txt --trim $(ECO)/plan/trim.txt \
		--removed $(ECO)/plan/removed_nets.txt
	mv $@.new $@

include tools/eco.mk

# Estimate the edits' timing on release 2.1's parasitics
# Each corner reads release 2.1's layout and a sign-off run's extraction of it, applies the edit list, and
# estimates the touched nets' wires from their pins. Give ESTIMATE_PARASITICS the parasitics folder of a
# release 2.1 sign-off run.
ESTIMATE_PARASITICS ?= build/signoff/full/parasitics
ESTIMATE_OUTPUT := $(ECO)/estimate
ESTIMATE_CORNERS := slow_1p08V_125C fast_1p32V_m40C
.PHONY: eco-estimate
eco-estimate: $(ECO)/plan/edits.txt $(ECO_FINAL)/changed_nets.txt
	mkdir -p $(ESTIMATE_OUTPUT)
	for corner in $(ESTIMATE_CORNERS); do \
		ESTIMATE_LIBERTY="$$(case $$corner in slow*) echo $(GATE_SLACK_LIBERTY_slow_1p08V_125C);; \
			*) echo $(GATE_SLACK_LIBERTY_fast_1p32V_m40C);; esac)" \
		ESTIMATE_LEF="$(TECH_LEF) $(CELL_LEFS)" ESTIMATE_DEF=$(FINAL)/final.def \
		ESTIMATE_PARASITICS=$(ESTIMATE_PARASITICS)/$$corner.spef ESTIMATE_SDC=constraints/func.sdc \
		ESTIMATE_CORNER=$$corner ESTIMATE_EDITS=$(ECO)/plan/edits.txt ESTIMATE_NETS=$(ECO_FINAL)/changed_nets.txt \
		ESTIMATE_WIRE_PF_PER_UM=$$(sed -n 's/^set_wire_rc -signal .*-capacitance //p' $(RC_SCRIPT)) \
		ESTIMATE_OUTPUT=$(ESTIMATE_OUTPUT) openroad -exit -no_splash -no_init -threads $(THREADS) scripts/eco_estimate.tcl \
		> $(ESTIMATE_OUTPUT)/log_$$corner.txt 2>&1 || { tail -5 $(ESTIMATE_OUTPUT)/log_$$corner.txt; exit 1; }; \
		grep "^estimate:" $(ESTIMATE_OUTPUT)/log_$$corner.txt; \
	done

# Cut the branches to lost pins
# A net that only loses pins and has wiring above the ECO's top layer keeps the rest of that wiring, so the masks
# above stay. Every other touched net is routed again whole, as is one whose lost pin carries a branch on to
# another pin.
ECO_TOP_LAYER := $(shell sed -n 's/^set eco_layer_max //p' flow/settings.tcl)
$(ECO)/trim/trimmed.def: $(ECO)/edit/edit.def $(ECO)/plan/trim.txt scripts/trim_def.py
	mkdir -p $(@D)
	python3 scripts/trim_def.py --def $(ECO)/edit/edit.def --trim $(ECO)/plan/trim.txt \
		$(foreach lef,$(CELL_LEFS),--lef $(lef)) --top-layer $(ECO_TOP_LAYER) --reroute $(ECO)/trim/reroute.txt \
		--output $@.new > $(ECO)/trim/log.txt \
		|| { tail -5 $(ECO)/trim/log.txt; exit 1; }
	grep -v "pieces cut for" $(ECO)/trim/log.txt
	cat $(ECO)/plan/route_nets.txt $(ECO)/trim/reroute.txt > $(ECO)/trim/route_nets.txt
	mv $@.new $@
$(ECO)/trim/route_nets.txt: $(ECO)/trim/trimmed.def

# Splice the new wiring into the patched DEF
$(ECO_FINAL)/spliced.def: $(ECO)/route/scratch.def $(ECO)/trim/trimmed.def scripts/splice_def.py eco/released_nets.txt
	mkdir -p $(@D)
	python3 scripts/splice_def.py --base $(ECO)/trim/trimmed.def --routed $(ECO)/route/scratch.def \
		--nets $(ECO)/trim/route_nets.txt --nets eco/released_nets.txt --output $@.new
	cat $(ECO)/trim/route_nets.txt $(ECO)/plan/trim.txt $(ECO)/plan/removed_nets.txt eco/released_nets.txt \
		| grep -v '^#' | cut -d' ' -f1 | sort -u > $(ECO_FINAL)/changed_nets.txt
	mv $@.new $@
$(ECO_FINAL)/changed_nets.txt: $(ECO_FINAL)/spliced.def

# Open the supply ring's TopMetal2 gap
# TopMetal2 lines wider than 5 um keep 5 um apart over a parallel run of more than 50 um (the kit's rule TM2.bR).
# Release 2.1's ring sides on TopMetal2 lie 3 um apart, so each is narrowed from 9 to 8 um on the side of the gap
# and its vias keep their place. The same edit of release 2.1's DEF is the start of the wiring comparison.
ECO_RING_LAYER := TopMetal2
ECO_RING_GAP := 5.0
$(ECO_FINAL)/final.def: $(ECO_FINAL)/spliced.def scripts/ring_gap.py
	python3 scripts/ring_gap.py --def $< --layer $(ECO_RING_LAYER) --gap $(ECO_RING_GAP) --output $@.new \
		| tee $(ECO_FINAL)/ring_gap.txt; test $${PIPESTATUS[0]} -eq 0
	mv $@.new $@
$(ECO)/ring/start.def: $(FINAL)/final.def scripts/ring_gap.py
	mkdir -p $(@D)
	python3 scripts/ring_gap.py --def $< --layer $(ECO_RING_LAYER) --gap $(ECO_RING_GAP) --output $@.new \
		> $(ECO)/ring/log.txt || { cat $(ECO)/ring/log.txt; exit 1; }
	mv $@.new $@
$(ECO_FINAL)/final.v: $(ECO)/edit/edit.v
	mkdir -p $(@D)
	cp $< $@

# Stream and finish the ECO's GDS
$(ECO_FINAL)/streamed.gds: $(ECO_FINAL)/final.def scripts/stream_gds.py
	python3 scripts/stream_gds.py --def $< --tech $(KLAYOUT_TECH) $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) \
		$(foreach view,$(GDS_VIEWS),--gds $(view)) --output $@

$(ECO_FINAL)/final.gds: $(ECO_FINAL)/streamed.gds $(ECO_FINAL)/final.def scripts/finish_gds.py
	python3 scripts/finish_gds.py --gds $< --def $(ECO_FINAL)/final.def --kit-scripts $(KIT_SCRIPTS) \
		--work $(ECO_FINAL)/finish --output $@

.PHONY: eco-plan eco-edit eco-route eco-final eco-gds
eco-gds: $(ECO_FINAL)/final.gds
eco-plan: $(ECO)/plan/edits.txt
eco-edit: $(ECO)/edit/edit.odb
eco-route: $(ECO)/route/scratch.def
eco-final: $(ECO_FINAL)/final.def $(ECO_FINAL)/final.v $(ECO_FINAL)/final.odb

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
include scripts/eco_checks.mk
include scripts/eco_spares.mk
include scripts/sic_netlist.mk
include scripts/mosi_path.mk
OWN_CHECKS := check-floorplan equivalence checks check-multipliers bist-gate pad-list check-pad-list-cases check-pad-list
SIGNOFF_STATUS := build/signoff/full.status
# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv, or --release for the release bars.
SIGNOFF_FLAGS ?=

# Sign off release 2.2
# Release 2.1 is rebuilt and compared with its release run, then the ECO is built on it, sign-off judges the ECO's
# layout, and the own checks run on its final netlist and DEF, even when sign-off fails.
signoff: check-release-2-1 $(FINAL)/final.gds eco-src eco-final eco-gds $(ECO_SYNTH)
	mkdir -p build/signoff
	signoff run signoff/cdr_seek_2_2.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF); echo $$? > $(ECO_SIGNOFF_STATUS)
	$(MAKE) -k eco-own-checks; echo $$? >> $(ECO_SIGNOFF_STATUS)
	! grep -qv '^0$$' $(ECO_SIGNOFF_STATUS)

# Sign off release 2.1
# Every stage is rebuilt where its inputs changed, then sign-off runs, then the own checks on the final netlist
# and DEF, which run even when sign-off fails. The equivalence check proves the final netlist here.
signoff-2.1: final
	mkdir -p build/signoff
	signoff run signoff/cdr_seek.toml $(SIGNOFF_FLAGS) --out build/signoff/full; echo $$? > $(SIGNOFF_STATUS)
	$(MAKE) -k $(OWN_CHECKS) CHECKS_NETLIST=$(FINAL)/final.v CHECKS_DEF=$(FINAL)/final.def NETLIST=$(FINAL)/final.v \
		EQ_NETLIST=$(FINAL)/final.v EQ_DIR=$(BUILD)/equivalence_final; echo $$? >> $(SIGNOFF_STATUS)
	! grep -qv '^0$$' $(SIGNOFF_STATUS)

# Run the own checks of release 2.2, or one of them, such as eco-check-check-scan
.PHONY: eco-own-checks
eco-own-checks:
	$(MAKE) -k $(ECO_OWN_CHECKS) $(ECO_CHECK_SETTINGS)

eco-check-%:
	$(MAKE) $* $(ECO_CHECK_SETTINGS)

# Hand-off, reports and pictures of release 2.2
# Each reads the ECO's layout and the parasitics, drop and power of its sign-off run, which must have run first.
.PHONY: handoff-2.2 grid-report-2.2 pad-list-doc-2.2 spare-list-doc-2.2 power-analysis-2.2 gate-slack-2.2 eco-picture-doc
ECO_HANDOFF_SETTINGS = HANDOFF_FINAL=$(ECO_FINAL) HANDOFF_PARASITICS=$(ECO_SIGNOFF)/parasitics HANDOFF_ECO_PLAN=$(ECO)/plan/cells.csv
handoff-2.2:
	$(MAKE) handoff-repeat handoff-check handoff-check-cases handoff-record $(ECO_HANDOFF_SETTINGS) HANDOFF_RUN="$(HANDOFF_RUN)"

grid-report-2.2:
	$(MAKE) grid-report GRID_REPORT_SIGNOFF=$(ECO_SIGNOFF) GRID_REPORT_DEF=$(ECO_FINAL)/final.def \
		GRID_REPORT_CONFIG=signoff/cdr_seek_2_2.toml GRID_REPORT_RUN="$(GRID_REPORT_RUN)"

pad-list-doc-2.2:
	$(MAKE) pad-list-doc PAD_LIST_DEF=$(ECO_FINAL)/final.def PAD_LIST_RUN="$(PAD_LIST_RUN)"

spare-list-doc-2.2: spare-list-2-2
	cp $(ECO_SPARES_DIR)/spare_cells.csv handoff/spare_cells.csv

power-analysis-2.2:
	$(MAKE) power-analysis POWER_NETLIST=$(ECO_FINAL)/final.v POWER_DEF=$(ECO_FINAL)/final.def POWER_SIGNOFF=$(ECO_SIGNOFF) \
		POWER_OUTPUT=build/power_analysis_2_2

gate-slack-2.2:
	$(MAKE) gate-slack GATE_SLACK_NETLIST=$(ECO_FINAL)/final.v GATE_SLACK_DEF=$(ECO_FINAL)/final.def \
		GATE_SLACK_PARASITICS=$(ECO_SIGNOFF)/parasitics GATE_SLACK_OUTPUT=build/gate_slack_2_2

eco-picture-doc: eco-pictures
	mkdir -p doc/images
	cp $(ECO_FINAL)/routed.png doc/images/routed.png
	cp $(ECO_FINAL)/eco_region.png doc/images/eco_region_2_2.png
	cp $(ECO_FINAL)/eco_flops.png doc/images/eco_flops_2_2.png

# Compare the rebuilt release 2.1 layout with its release run
.PHONY: check-release-2-1 signoff-2.1
check-release-2-1: $(FINAL)/final.def $(FINAL)/final.v
	cd $(FINAL) && sha256sum -c $(CURDIR)/eco/release_2_1.sha256

# Own checks of release 2.2
# They read the ECO's netlist and DEF and its sign-off run's drop and currents. The spare cell check knows the
# spares that the ECO took. The equivalence checker's two-step proof of release 2.1 needs the synthesis that made
# the layout, which the ECO's netlist no longer matches, so release 2.2 rests on sign-off's equiv and rtl checks.
ECO_SIGNOFF := build/signoff/eco
ECO_SIGNOFF_STATUS := build/signoff/eco.status
ECO_OWN_CHECKS := check-scan check-reset-x check-current check-ir check-utilization check-clock-tree check-clock-tree-case \
	check-multipliers bist-gate pad-list check-pad-list-cases check-pad-list check-pad-list-2-1 check-spares-2-2 \
	check-spares-2-2-cases check-wiring check-wiring-cases check-masks check-masks-cases check-antenna-strict \
	check-antenna-strict-cases check-sic-netlist check-sic-netlist-2-1 check-sic-netlist-bad check-mosi-path \
	check-mosi-path-cases check-tm2-space check-tm2-space-cases check-tm2-space-2-1
ECO_CHECK_SETTINGS := CHECKS_NETLIST=$(ECO_FINAL)/final.v CHECKS_DEF=$(ECO_FINAL)/final.def CHECKS_CTS_DEF=$(ECO_FINAL)/final.def \
	CHECKS_SIGNOFF=$(ECO_SIGNOFF) CHECKS_SIGNOFF_DEF=$(ECO_FINAL)/final.def NETLIST=$(ECO_FINAL)/final.v \
	EQ_NETLIST=$(ECO_FINAL)/final.v EQ_DIR=$(ECO)/equivalence EQ_CORE_RTL="$(ECO_CORE_RTL)" EQ_CORE_NETLIST=$(ECO_CORE_NETLIST) \
	EQ_CORE_HINTS=$(ECO_CORE_SYNTH_DIR)/stages EQ_HINTS=$(ECO_SYNTH_DIR)/stages MULTIPLIER_RTL="$(ECO_RTL)" \
	PAD_LIST_DEF=$(ECO_FINAL)/final.def PAD_LIST_OUT=$(ECO)/pad_list PAD_LIST_CHECK_DEF=$(ECO_FINAL)/final.def

# Check the pad list against release 1.1
# Count, sides, order, names, cells and supplies must stay; positions follow the outline. The reference is
# release 1.1's list as its hand-off gave it.
PAD_LIST_KEPT_COLUMNS := 1-7,12
.PHONY: check-pad-list
PAD_LIST_CHECK_DEF ?= $(FINAL)/final.def
check-pad-list: $(PAD_LIST_CHECK_DEF)
	mkdir -p $(BUILD)/pad_list_check
	$(PAD_LIST) --def $(PAD_LIST_CHECK_DEF) --csv $(BUILD)/pad_list_check/pad_list.csv --rst $(BUILD)/pad_list_check/pad_list.rst
	grep -v '^#' tests/cases/pad_list/release_1_1.csv | cut -d, -f$(PAD_LIST_KEPT_COLUMNS) > $(BUILD)/pad_list_check/released.csv
	grep -v '^#' $(BUILD)/pad_list_check/pad_list.csv | cut -d, -f$(PAD_LIST_KEPT_COLUMNS) > $(BUILD)/pad_list_check/built.csv
	diff $(BUILD)/pad_list_check/released.csv $(BUILD)/pad_list_check/built.csv
	echo "pad list: count, sides, order, names, cells and supplies equal to release 1.1"

# Check the pad list against release 2.1
# A metal-only ECO keeps every pad and pin, so its whole list, positions included, equals release 2.1's hand-off list.
.PHONY: check-pad-list-2-1
check-pad-list-2-1: $(PAD_LIST_CHECK_DEF)
	mkdir -p $(BUILD)/pad_list_check
	$(PAD_LIST) --def $(PAD_LIST_CHECK_DEF) --csv $(BUILD)/pad_list_check/pad_list_full.csv --rst $(BUILD)/pad_list_check/pad_list_full.rst
	diff <(grep -v '^#' handoff/pad_list.csv) <(grep -v '^#' $(BUILD)/pad_list_check/pad_list_full.csv)
	echo "pad list: every row equal to release 2.1's hand-off list"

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

# Quick sign-off of release 2.2's RTL, bench and vector files
# The mutants of the patched RTL are drawn by the whole sign-off, which CI does not run.
.PHONY: signoff-quick-2-2
signoff-quick-2-2: eco-src
	signoff run signoff/cdr_seek_2_2.toml --only lock,design,bench,coverage --out build/signoff/quick_2_2

ci: check-vectors check-cases bist-rtl $(UNIT_TARGETS) signoff-quick flow equivalence early \
	eco-src unit-ldpc-2-2 unit-ldpc-2-2-on-2-1 check-vectors-2-2 check-vectors-2-2-cases signoff-quick-2-2 \
	check-tm2-space-cases

clean-flow:
	rm -rf $(BUILD)
