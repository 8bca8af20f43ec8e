# Hand-off views

# Give HANDOFF_FINAL and HANDOFF_PARASITICS to build the views of another layout, and HANDOFF for their folder.
HANDOFF ?= build/handoff
HANDOFF_FINAL ?= $(BUILD)/final
HANDOFF_RUN ?= the closing run
HANDOFF_SPEF_SOURCE ?= signoff
HANDOFF_PARASITICS ?= build/signoff/full/parasitics
HANDOFF_GRID_DOC ?= doc/grid_report.rst
HANDOFF_PAD_REFERENCE ?= handoff/pad_list.csv
# Give HANDOFF_ECO_PLAN the cell table of an ECO's plan, so that the spare list leaves out the spares it took and
# the consumer check counts the freed cells that it left driving nothing.
HANDOFF_ECO_PLAN ?=
HANDOFF_CELL := $(DESIGN_TOP)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func scan_shift bist
HANDOFF_JOBS ?= 3
HANDOFF_LAYOUT = $(LAYOUT) -log $(HANDOFF)/logs/$(notdir $@).log

# Timing views of each corner
HANDOFF_LIBS_slow_1p08V_125C := $(SLOW_LIBS)
HANDOFF_LIBS_typ_1p20V_25C := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
HANDOFF_LIBS_fast_1p32V_m40C := $(FAST_LIBS)

HANDOFF_GDS := $(HANDOFF)/gds/$(HANDOFF_CELL).gds
HANDOFF_LEF := $(HANDOFF)/lef/$(HANDOFF_CELL).lef
HANDOFF_NETLIST := $(HANDOFF)/netlist/$(HANDOFF_CELL).v
HANDOFF_PG_NETLIST := $(HANDOFF)/netlist/$(HANDOFF_CELL).pg.v
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(HANDOFF_CELL)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(mode).sdc)
HANDOFF_MODEL_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/model/$(mode).sdc)
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(HANDOFF_CELL)_$(mode)_$(corner).lib))
HANDOFF_PADS := $(HANDOFF)/pads/pad_list.csv
HANDOFF_GRID := $(HANDOFF)/grid/grid_report.rst
HANDOFF_SPARES := $(HANDOFF)/spares/spare_cells.csv
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_MODEL_SDCS) \
	$(HANDOFF_MODELS) $(HANDOFF_PADS) $(HANDOFF_GRID) $(HANDOFF_SPARES)
HANDOFF_MANIFEST = python3 scripts/handoff_manifest.py --folder $(HANDOFF) --run "$(HANDOFF_RUN)" --final $(HANDOFF_FINAL) \
	--layout "$(LAYOUT)" \
	--spef-source $(HANDOFF_SPEF_SOURCE) $(if $(filter signoff,$(HANDOFF_SPEF_SOURCE)),--parasitics $(HANDOFF_PARASITICS)) \
	--threads $(THREADS) --committed-pads $(HANDOFF_PAD_REFERENCE)

.PHONY: handoff handoff-views handoff-repeat handoff-check handoff-check-cases handoff-record

# Build every view afresh and write the manifest
# The final layout is not a prerequisite, so that asking for the views never starts the layout flow.
handoff:
	@for file in final.odb final.def final.gds; do \
		test -s $(HANDOFF_FINAL)/$$file || { echo "handoff: FAIL, no $(HANDOFF_FINAL)/$$file; build the final layout first"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff-views
	$(HANDOFF_MANIFEST)

handoff-views: $(HANDOFF_VIEWS)

# Note the command of a view for the manifest
# $(1) view, or a folder of views made by one command, $(2) command as run
handoff_note = mkdir -p $(HANDOFF)/commands && printf '%s\n' '$(subst ','\'',$(strip $(2)))' \
	> $(HANDOFF)/commands/$(subst /,@,$(patsubst $(HANDOFF)/%,%,$(1))).txt

# Chip layout with seal ring and fill
HANDOFF_GDS_COMMAND = cp $(HANDOFF_FINAL)/final.gds $@
$(HANDOFF_GDS):
	mkdir -p $(@D)
	$(HANDOFF_GDS_COMMAND)
	$(call handoff_note,$@,$(HANDOFF_GDS_COMMAND))

# Abstract and both netlists
HANDOFF_VIEWS_COMMAND = HANDOFF_DB=$(HANDOFF_FINAL)/final.odb HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	HANDOFF_PG_NETLIST=$(HANDOFF_PG_NETLIST) $(HANDOFF_LAYOUT) scripts/handoff_views.tcl
$(HANDOFF_LEF):
	mkdir -p $(@D) $(dir $(HANDOFF_NETLIST)) $(HANDOFF)/logs
	$(HANDOFF_VIEWS_COMMAND) > /dev/null 2>&1 || { tail -20 $(HANDOFF)/logs/$(notdir $@).log; exit 1; }
	grep "^handoff views:" $(HANDOFF)/logs/$(notdir $@).log
	$(call handoff_note,$@,$(HANDOFF_VIEWS_COMMAND))
	$(call handoff_note,$(HANDOFF_NETLIST),$(HANDOFF_VIEWS_COMMAND))
	$(call handoff_note,$(HANDOFF_PG_NETLIST),$(HANDOFF_VIEWS_COMMAND))
$(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST): $(HANDOFF_LEF)

# Parasitics of each corner
# Sign-off's own extraction is taken when it is there. With HANDOFF_SPEF_SOURCE=extract, one extraction with the
# flow's rules is written for every corner instead, so the corners then share nominal wires.
ifeq ($(HANDOFF_SPEF_SOURCE),signoff)
HANDOFF_SPEF_COMMAND = cp $(HANDOFF_PARASITICS)/$*.spef $@
$(HANDOFF)/spef/$(HANDOFF_CELL)_%.spef:
	@test -s $(HANDOFF_PARASITICS)/$*.spef || { echo "handoff: FAIL, no $(HANDOFF_PARASITICS)/$*.spef; \
		give HANDOFF_PARASITICS the parasitics folder of the closing sign-off run, or HANDOFF_SPEF_SOURCE=extract"; exit 1; }
	mkdir -p $(@D)
	$(HANDOFF_SPEF_COMMAND)
	$(call handoff_note,$@,$(HANDOFF_SPEF_COMMAND))
else ifeq ($(HANDOFF_SPEF_SOURCE),extract)
HANDOFF_SPEF_COMMAND = HANDOFF_DB=$(HANDOFF_FINAL)/final.odb HANDOFF_SPEF=$@ HANDOFF_RULES=$(RCX_RULES) \
	$(HANDOFF_LAYOUT) scripts/handoff_extract.tcl
$(HANDOFF)/spef/$(HANDOFF_CELL)_%.spef:
	mkdir -p $(@D) $(HANDOFF)/logs
	$(HANDOFF_SPEF_COMMAND) > /dev/null 2>&1 || { tail -20 $(HANDOFF)/logs/$(notdir $@).log; exit 1; }
	grep "^handoff extract:" $(HANDOFF)/logs/$(notdir $@).log
	$(call handoff_note,$@,$(HANDOFF_SPEF_COMMAND))
else
$(error HANDOFF_SPEF_SOURCE is signoff or extract, not $(HANDOFF_SPEF_SOURCE))
endif

# Constraints of each mode, whole, and without the board drivers for the models
HANDOFF_SDC_COMMAND = python3 scripts/handoff_sdc.py --sdc constraints/$*.sdc --output $@
$(HANDOFF)/sdc/%.sdc:
	$(HANDOFF_SDC_COMMAND)
	$(call handoff_note,$@,$(HANDOFF_SDC_COMMAND))

HANDOFF_MODEL_SDC_COMMAND = python3 scripts/handoff_sdc.py --sdc constraints/$*.sdc --no-driving-cells --output $@
$(HANDOFF)/sdc/model/%.sdc:
	$(HANDOFF_MODEL_SDC_COMMAND)
	$(call handoff_note,$@,$(HANDOFF_MODEL_SDC_COMMAND))

# Timing model of each mode and corner, one session each
# With several corners in one session, a model takes clock-to-output delays of the slowest. The session also lists
# every input's setup ends, from which scripts/handoff_liberty.py puts back the clock latency that the layout tool
# takes off arcs under a set_max_delay -ignore_clock_latency, and gives IOVDD the pad supply of the corner.
define handoff_model
HANDOFF_MODEL_COMMAND_$(1)_$(2) = HANDOFF_DB=$$(HANDOFF_FINAL)/final.odb HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2))" \
	HANDOFF_CORNER=$(2) HANDOFF_SPEF=$$(HANDOFF)/spef/$$(HANDOFF_CELL)_$(2).spef \
	HANDOFF_SDC=$$(HANDOFF)/sdc/model/$(1).sdc HANDOFF_CELL=$$(HANDOFF_CELL) \
	HANDOFF_RAW=$$(HANDOFF)/logs/$(1)_$(2).raw.lib HANDOFF_ENDS=$$(HANDOFF)/logs/$(1)_$(2).ends.txt \
	$$(HANDOFF_LAYOUT) scripts/handoff_model.tcl
HANDOFF_LIBERTY_COMMAND_$(1)_$(2) = python3 scripts/handoff_liberty.py --model $$(HANDOFF)/logs/$(1)_$(2).raw.lib \
	--ends $$(HANDOFF)/logs/$(1)_$(2).ends.txt --io-liberty $$(strip $$(foreach lib,$$(HANDOFF_LIBS_$(2)),$$(if $$(findstring /sg13g2_io_,$$(lib)),$$(lib)))) --output $$@
$$(HANDOFF)/lib/$$(HANDOFF_CELL)_$(1)_$(2).lib: $$(HANDOFF)/spef/$$(HANDOFF_CELL)_$(2).spef $$(HANDOFF)/sdc/model/$(1).sdc
	mkdir -p $$(@D) $$(HANDOFF)/logs
	$$(HANDOFF_MODEL_COMMAND_$(1)_$(2)) > /dev/null 2>&1 || { tail -20 $$(HANDOFF)/logs/$$(notdir $$@).log; exit 1; }
	grep "worst setup" $$(HANDOFF)/logs/$$(notdir $$@).log
	$$(HANDOFF_LIBERTY_COMMAND_$(1)_$(2)) > $$(HANDOFF)/logs/$(1)_$(2).liberty.log || { cat $$(HANDOFF)/logs/$(1)_$(2).liberty.log; exit 1; }
	grep "IOVDD\\|setup arcs," $$(HANDOFF)/logs/$(1)_$(2).liberty.log
	$$(call handoff_note,$$@,$$(HANDOFF_MODEL_COMMAND_$(1)_$(2)) && $$(HANDOFF_LIBERTY_COMMAND_$(1)_$(2)))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# Pad list of the final DEF
# The script compares the pads with the interface and the pad ring's rules, and fails on any difference.
HANDOFF_PADS_COMMAND = $(PAD_LIST) --def $(HANDOFF_FINAL)/final.def --csv $@ --rst $(HANDOFF)/pads/pad_list.rst
$(HANDOFF_PADS):
	@test -n "$(PAD_LIST)" || { echo "handoff: FAIL, PAD_LIST is not set; include scripts/pad_list.mk"; exit 1; }
	mkdir -p $(@D)
	$(HANDOFF_PADS_COMMAND)
	$(call handoff_note,$(HANDOFF)/pads,$(HANDOFF_PADS_COMMAND))

# Grid report with its drop maps
HANDOFF_GRID_COMMAND = python3 scripts/handoff_copy_doc.py --doc $(HANDOFF_GRID_DOC) --output $(HANDOFF)/grid
$(HANDOFF_GRID):
	$(HANDOFF_GRID_COMMAND)
	$(call handoff_note,$(HANDOFF)/grid,$(HANDOFF_GRID_COMMAND))

# Spare cells of the final DEF
HANDOFF_SPARES_COMMAND = python3 scripts/spare_list.py --def $(HANDOFF_FINAL)/final.def --output $@ \
	$(if $(HANDOFF_ECO_PLAN),--used $(HANDOFF_ECO_PLAN))
$(HANDOFF_SPARES):
	mkdir -p $(@D)
	$(HANDOFF_SPARES_COMMAND)
	$(call handoff_note,$@,$(HANDOFF_SPARES_COMMAND))

# Renew the committed spare list of a release
SPARE_LIST_RUN ?=
.PHONY: spare-list-doc
spare-list-doc:
	python3 scripts/spare_list.py --def $(HANDOFF_FINAL)/final.def --output handoff/spare_cells.csv \
		$(if $(SPARE_LIST_RUN),--run $(SPARE_LIST_RUN)) $(if $(HANDOFF_ECO_PLAN),--used $(HANDOFF_ECO_PLAN))

# Build a second time and compare
HANDOFF_REPEAT := $(HANDOFF)_repeat
handoff-repeat: handoff
	$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_REPEAT)
	$(HANDOFF_MANIFEST) --compare $(HANDOFF_REPEAT)/manifest.json

# Read each view as its consumer would
HANDOFF_CHECK_COMMON = python3 scripts/handoff_check.py --final $(HANDOFF_FINAL) --cell $(HANDOFF_CELL) --tech-lef $(TECH_LEF) \
	$(foreach lef,$(CELL_LEFS),--lef $(lef)) --jobs $(HANDOFF_JOBS) --committed-pads $(HANDOFF_PAD_REFERENCE) \
	$(if $(HANDOFF_ECO_PLAN),--freed $(HANDOFF_ECO_PLAN))
HANDOFF_CHECK = $(HANDOFF_CHECK_COMMON) $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) "$(HANDOFF_LIBS_$(corner))")
handoff-check:
	$(HANDOFF_CHECK) --folder $(HANDOFF)

# Check the checker on four planted faults
# The bad case must fail on exactly the moved pin, the grounded supply pin, the optimistic input and the core voltage
# on IOVDD, so its command is inverted. Only the planted model's mode and corner are timed.
HANDOFF_BAD := $(HANDOFF)_bad
handoff-check-cases:
	python3 scripts/handoff_bad_case.py --folder $(HANDOFF) --output $(HANDOFF_BAD) --cell $(HANDOFF_CELL)
	! $(HANDOFF_CHECK_COMMON) --corner slow_1p08V_125C "$(HANDOFF_LIBS_slow_1p08V_125C)" --modes func \
		--folder $(HANDOFF_BAD) --parts lef,netlists,timing,voltage > $(HANDOFF_BAD)/check.log
	grep -q "^0 passed, 4 failed$$" $(HANDOFF_BAD)/check.log
	grep -q "^  LEF: pin spi_miso shapes" $(HANDOFF_BAD)/check.log
	grep -q "^  netlists: 1 supply pins off their supply nets" $(HANDOFF_BAD)/check.log
	grep -q "^  timing: func at slow_1p08V_125C, the model reads spi_cs_n optimistic" $(HANDOFF_BAD)/check.log
	grep -q "^  voltage: $(HANDOFF_CELL)_func_slow_1p08V_125C.lib gives IOVDD 1.08 V" $(HANDOFF_BAD)/check.log
	echo "handoff check cases: the bad case fails on its four faults alone"

# Keep the manifest of the last build in the repository
handoff-record:
	@test -s $(HANDOFF)/manifest.txt || { echo "handoff: FAIL, no $(HANDOFF)/manifest.txt; run make handoff-repeat first"; exit 1; }
	cp $(HANDOFF)/manifest.txt handoff/manifest.txt
