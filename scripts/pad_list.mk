# Pad list

PAD_LIST_DEF ?= $(BUILD)/final/final.def
PAD_LIST_RUN ?=
PAD_LIST_WORK := build/pad_list
PAD_LIST_CASES := tests/cases/pad_list
PAD_LIST_BAD_CASES := clock_swap supply_swap supply_off_centre supply_order pair_split
PAD_LIST = python3 scripts/pad_list.py --interface doc/interface.rst \
	--lef $(PLATFORM)/lef/sg13g2_io.lef --lef $(PLATFORM)/lef/bondpad_70x70.lef

PAD_LIST_OUT ?= $(PAD_LIST_WORK)/list

.PHONY: pad-list pad-list-doc check-pad-list-cases

# Write the pad list of the final layout
# The final DEF is not a prerequisite, so that asking for the list never starts the layout flow. The list goes
# to the build folder, and sign-off leaves the committed copies as they are.
pad-list:
	mkdir -p $(PAD_LIST_OUT)
	$(PAD_LIST) --def $(PAD_LIST_DEF) --csv $(PAD_LIST_OUT)/pad_list.csv --rst $(PAD_LIST_OUT)/pad_list.rst \
		$(if $(PAD_LIST_RUN),--run $(PAD_LIST_RUN))

# Renew the committed pad list of a release
pad-list-doc: pad-list
	cp $(PAD_LIST_OUT)/pad_list.csv handoff/pad_list.csv
	cp $(PAD_LIST_OUT)/pad_list.rst doc/pad_list.rst

# Check the pad list on its good and bad cases
# Chip DEFs are not committed, so each case is made from the final DEF at test time. The good case
# must pass. Each bad case is the good one with two pads swapped and must fail with exactly the
# differences that its case file expects, so its command is inverted.
check-pad-list-cases:
	mkdir -p $(PAD_LIST_WORK)
	python3 $(PAD_LIST_CASES)/edit_def.py edit --def $(PAD_LIST_DEF) --case $(PAD_LIST_CASES)/conforming.txt \
		--output $(PAD_LIST_WORK)/conforming.def
	$(PAD_LIST) --def $(PAD_LIST_WORK)/conforming.def --csv $(PAD_LIST_WORK)/conforming.csv --rst $(PAD_LIST_WORK)/conforming.rst
	for case in $(PAD_LIST_BAD_CASES); do \
		python3 $(PAD_LIST_CASES)/edit_def.py edit --def $(PAD_LIST_DEF) --case $(PAD_LIST_CASES)/conforming.txt \
			--case $(PAD_LIST_CASES)/$$case.txt --output $(PAD_LIST_WORK)/$$case.def || exit 1; \
		! $(PAD_LIST) --def $(PAD_LIST_WORK)/$$case.def --csv $(PAD_LIST_WORK)/$$case.csv \
			--rst $(PAD_LIST_WORK)/$$case.rst > $(PAD_LIST_WORK)/$$case.log || exit 1; \
		python3 $(PAD_LIST_CASES)/edit_def.py expect --case $(PAD_LIST_CASES)/$$case.txt --log $(PAD_LIST_WORK)/$$case.log || exit 1; \
	done
	rm -f $(PAD_LIST_WORK)/*.def
