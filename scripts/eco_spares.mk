# Spare cells, spare list and pictures of the metal-only ECO

ECO_SPARES_DIR ?= build/eco_spares
ECO_SPARES_PLAN ?= $(ECO)/plan/cells.csv
ECO_SPARES_NETLIST ?= $(ECO_FINAL)/final.v
ECO_SPARES_DEF ?= $(ECO_FINAL)/final.def
ECO_SPARES_CHAINS ?= $(BUILD)/place/chains.txt
ECO_SPARES_NETS ?= $(ECO_FINAL)/changed_nets.txt
ECO_SPARES_INPUTS = $(ECO_SPARES_PLAN) $(ECO_SPARES_NETLIST) $(ECO_SPARES_DEF) $(ECO_SPARES_CHAINS)
ECO_SPARES_CHECK = python3 scripts/check_spares.py --def $(ECO_SPARES_DEF) $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	--chains $(ECO_SPARES_CHAINS)

.PHONY: check-spares-2-2 check-spares-2-2-cases spare-list-2-2 eco-pictures

# No target here names the ECO's layout as its stages do, so that asking for a check or a picture never starts
# them or release 2.1's flow. The checks look for their inputs and fail on a missing one, and the pictures name
# theirs by absolute path, which no rule makes.
eco_spares_inputs = for file in $(1); do test -s $$file || { echo "FAIL  no $$file; build the ECO first"; exit 1; }; done

# Spare cells of the ECO's layout
# The spares that the plan lists may carry signals, and every other spare is held to release 2.1's rules.
check-spares-2-2:
	@$(call eco_spares_inputs,$(ECO_SPARES_INPUTS))
	$(ECO_SPARES_CHECK) --netlist $(ECO_SPARES_NETLIST) --used $(ECO_SPARES_PLAN)

# Bad cases of the spare cell check on the ECO
# Each case must fail on exactly the items listed after it: a used spare left off the list, an unlisted spare
# driving a freed cell, a tied and open spare on the list, a used spare with a floating input, and every spare of
# cluster 43 on the list, the nearest to the cell that is farthest from any cluster.
ECO_SPARES_CASES_DIR := $(ECO_SPARES_DIR)/spare_cases
ECO_SPARES_EMPTY_CLUSTER ?= 43
ECO_SPARES_CASES := unlisted:outputs,ties connected:outputs idle:used floating:ties,used emptied:reach,used

check-spares-2-2-cases:
	@$(call eco_spares_inputs,$(ECO_SPARES_INPUTS))
	python3 scripts/spare_eco_bad_case.py --netlist $(ECO_SPARES_NETLIST) --used $(ECO_SPARES_PLAN) \
		--empty-cluster $(ECO_SPARES_EMPTY_CLUSTER) --out $(ECO_SPARES_CASES_DIR)
	for entry in $(ECO_SPARES_CASES); do \
		case=$${entry%%:*}; items=$${entry#*:}; folder=$(ECO_SPARES_CASES_DIR)/$$case; \
		netlist=$(ECO_SPARES_NETLIST); test -f $$folder/netlist.v && netlist=$$folder/netlist.v; \
		$(ECO_SPARES_CHECK) --netlist $$netlist --used $$folder/used.csv > $$folder/report.txt; status=$$?; \
		grep '^FAIL' $$folder/report.txt; \
		failed=$$(sed -n 's/^FAIL  \([a-z]*\):.*/\1/p' $$folder/report.txt | sort -u | paste -sd, -); \
		test $$status -eq 1 && test "$$failed" = "$$items" \
			|| { echo "spare case $$case: exit $$status, failed on '$$failed', expected '$$items'"; exit 1; }; \
		echo "spare case $$case: failed on $$items as it must"; \
	done

# Spare list of the ECO's hand-off
# Release 2.2 keeps release 2.1's base layers, so the list must be the committed one less the spares taken.
spare-list-2-2:
	@$(call eco_spares_inputs,$(ECO_SPARES_PLAN) $(ECO_SPARES_DEF))
	mkdir -p $(ECO_SPARES_DIR)
	python3 scripts/spare_list.py --def $(ECO_SPARES_DEF) --used $(ECO_SPARES_PLAN) --output $(ECO_SPARES_DIR)/spare_cells.csv \
		$(if $(SPARE_LIST_RUN),--run $(SPARE_LIST_RUN))
	grep -v '^#' handoff/spare_cells.csv | grep -v -F -f <(awk -F, '$$3 == "spare" { print "," $$1 "," }' $(ECO_SPARES_PLAN)) \
		| diff - <(grep -v '^#' $(ECO_SPARES_DIR)/spare_cells.csv)
	echo "spare list: handoff/spare_cells.csv less the $$(awk -F, '$$3 == "spare"' $(ECO_SPARES_PLAN) | wc -l) used spares"

# Pictures of the ECO's layout
# The whole die is drawn as release 2.1's routed picture is. The region picture shows the cells from the SIC_WORD
# flip-flops to the check bits and the spares taken, with the changed nets drawn over them, and the flip-flop
# picture the freed cells among the flip-flops.
ECO_AREA_region ?= 740 1420 1760 1720
ECO_RESOLUTION_region ?= 0.6
ECO_AREA_flops ?= 750 1430 870 1620
ECO_RESOLUTION_flops ?= 0.2
ECO_SPARES_MARKS = --def $(ECO_SPARES_DEF) --used $(ECO_SPARES_PLAN) --freed $(ECO_SPARES_PLAN) --nets $(ECO_SPARES_NETS) \
	$(foreach lef,$(CELL_LEFS),--lef $(lef))
ECO_PICTURE_INPUTS = $(abspath $(ECO_SPARES_DEF) $(ECO_SPARES_PLAN) $(ECO_SPARES_NETS))

eco-pictures: $(ECO_FINAL)/routed.png $(ECO_FINAL)/eco_region.png $(ECO_FINAL)/eco_flops.png

$(ECO_FINAL)/routed.png: $(ECO_PICTURE_INPUTS) flow/picture.tcl scripts/mark_picture.py
	mkdir -p $(ECO_SPARES_DIR)
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_SPARES_DEF) IMAGE=$(ECO_SPARES_DIR)/routed_plain.png RESOLUTION=4.5 \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_SPARES_DIR)/routed.log 2>&1 \
		|| { tail -5 $(ECO_SPARES_DIR)/routed.log; exit 1; }
	python3 scripts/mark_picture.py --image $(ECO_SPARES_DIR)/routed_plain.png --resolution 4.5 $(ECO_SPARES_MARKS) --output $@

$(ECO_FINAL)/eco_%.png: $(ECO_PICTURE_INPUTS) scripts/picture_area.tcl scripts/mark_picture.py
	mkdir -p $(ECO_SPARES_DIR)
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_SPARES_DEF) IMAGE=$(ECO_SPARES_DIR)/eco_$*_plain.png \
		RESOLUTION=$(ECO_RESOLUTION_$*) AREA="$(ECO_AREA_$*)" openroad -no_init -no_splash -exit scripts/picture_area.tcl \
		> $(ECO_SPARES_DIR)/eco_$*.log 2>&1 || { tail -5 $(ECO_SPARES_DIR)/eco_$*.log; exit 1; }
	python3 scripts/mark_picture.py --image $(ECO_SPARES_DIR)/eco_$*_plain.png --resolution $(ECO_RESOLUTION_$*) \
		--area $(ECO_AREA_$*) $(ECO_SPARES_MARKS) --output $@

# Open outputs of freed cells in the hand-off consumer check
# A small netlist with wires for every driven net must give the timer's count of unannotated drivers as the
# spares' open outputs plus the freed cells' that the plan lists, and a plan row that is not left open must show.
.PHONY: handoff-freed-case
handoff-freed-case:
	python3 scripts/handoff_freed_case.py --liberty $(firstword $(SLOW_LIBS)) --lef $(firstword $(CELL_LEFS)) \
		--out $(ECO_SPARES_DIR)/handoff_freed_case
