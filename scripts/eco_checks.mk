# Own checks of the metal-only ECO

ECO_CHECKS_DIR ?= build/eco_checks

.PHONY: check-wiring check-wiring-cases check-antenna-strict check-antenna-strict-cases

# Wiring of every net that the ECO must not touch
# The ECO's DEF is compared with release 2.1's DEF after the same opening of the ring's TopMetal2 gap, and must
# pass. Compared with release 2.1's DEF as it is, it must fail on the supply nets VDD and VSS alone, so the ring
# edit is the only change to the supply wiring.
WIRING_START ?= build/flow/final/final.def
WIRING_RING_START ?= build/eco/ring/start.def
WIRING_FINAL ?= build/eco/final/final.def
WIRING_ALLOWED ?= build/eco/final/changed_nets.txt
WIRING_DIR := $(ECO_CHECKS_DIR)/wiring

check-wiring: $(WIRING_RING_START)
	mkdir -p $(WIRING_DIR)
	python3 scripts/compare_wiring.py --start $(WIRING_RING_START) --final $(WIRING_FINAL) --allowed $(WIRING_ALLOWED)
	python3 scripts/compare_wiring.py --start $(WIRING_START) --final $(WIRING_FINAL) --allowed $(WIRING_ALLOWED) \
		> $(WIRING_DIR)/unedited.txt; status=$$?; \
		grep -E '^FAIL  net ' $(WIRING_DIR)/unedited.txt; \
		test $$status -eq 1 && test "$$(grep '^FAIL  ' $(WIRING_DIR)/unedited.txt | cut -d: -f1 | sort | tr '\n' ' ')" \
			= "FAIL  net VDD FAIL  net VSS FAIL  nets " \
			|| { echo "FAIL  the ECO's supply wiring differs from release 2.1's by more than the ring edit"; exit 1; }
	echo "wiring: against release 2.1's DEF as it is, only VDD and VSS differ, as the ring edit makes them"

# Bad cases of the wiring comparison
# Each planted DEF must fail on the one item that it breaks. The start DEF compared with itself must pass, and so
# must the moved signal wire once its net is listed, and a copy with nets, pieces and cells in another order.
# A DEF cut short or with an unknown attribute must stop the comparison as unreadable.
WIRING_CASES_DIR := $(ECO_CHECKS_DIR)/wiring_cases
WIRING_CASES := signal_wire:net clock_wire:net filler_moved:component signal_connection:net supply_stripe:net

check-wiring-cases:
	mkdir -p $(WIRING_CASES_DIR)
	python3 scripts/wiring_bad_case.py --def $(WIRING_START) --out $(WIRING_CASES_DIR)
	: > $(WIRING_CASES_DIR)/none_allowed.txt
	python3 scripts/compare_wiring.py --start $(WIRING_START) --final $(WIRING_START) \
		--allowed $(WIRING_CASES_DIR)/none_allowed.txt > $(WIRING_CASES_DIR)/self.txt; status=$$?; \
		grep -E '^(PASS|FAIL)' $(WIRING_CASES_DIR)/self.txt; \
		test $$status -eq 0 || { echo "wiring case self: failed, must pass"; exit 1; }
	echo "wiring case self: passed as it must"
	python3 scripts/compare_wiring.py --start $(WIRING_START) --final $(WIRING_CASES_DIR)/signal_wire.def \
		--allowed $(WIRING_CASES_DIR)/signal_allowed.allowed > $(WIRING_CASES_DIR)/signal_allowed.txt; status=$$?; \
		grep -E '^(ALLOW|FAIL)' $(WIRING_CASES_DIR)/signal_allowed.txt; \
		test $$status -eq 0 && grep -qF "ALLOW net $$(cat $(WIRING_CASES_DIR)/signal_allowed.target): wiring changed" \
			$(WIRING_CASES_DIR)/signal_allowed.txt || { echo "wiring case signal_allowed: not passed as allowed"; exit 1; }
	echo "wiring case signal_allowed: passed with its net allowed, as it must"
	python3 scripts/compare_wiring.py --start $(WIRING_START) --final $(WIRING_CASES_DIR)/reordered.def \
		--allowed $(WIRING_CASES_DIR)/none_allowed.txt > $(WIRING_CASES_DIR)/reordered.txt \
		|| { grep '^FAIL' $(WIRING_CASES_DIR)/reordered.txt; echo "wiring case reordered: failed, must pass"; exit 1; }
	echo "wiring case reordered: passed as it must"
	for case in truncated unknown_attribute; do \
		python3 scripts/compare_wiring.py --start $(WIRING_START) --final $(WIRING_CASES_DIR)/$$case.def \
			--allowed $(WIRING_CASES_DIR)/none_allowed.txt > $(WIRING_CASES_DIR)/$$case.txt; status=$$?; \
		grep '^FAIL' $(WIRING_CASES_DIR)/$$case.txt; \
		test $$status -eq 2 && grep -q '^FAIL  parse: ' $(WIRING_CASES_DIR)/$$case.txt \
			|| { echo "wiring case $$case: not stopped as unreadable"; exit 1; }; \
		echo "wiring case $$case: stopped as unreadable, as it must"; \
	done
	for entry in $(WIRING_CASES); do \
		case=$${entry%%:*}; item=$${entry#*:}; target=$$(cat $(WIRING_CASES_DIR)/$$case.target); \
		python3 scripts/compare_wiring.py --start $(WIRING_START) --final $(WIRING_CASES_DIR)/$$case.def \
			--allowed $(WIRING_CASES_DIR)/$$case.allowed > $(WIRING_CASES_DIR)/$$case.txt; status=$$?; \
		grep -E '^FAIL|^        ' $(WIRING_CASES_DIR)/$$case.txt; \
		test $$status -eq 1 && grep -qF "FAIL  $$item $$target:" $(WIRING_CASES_DIR)/$$case.txt \
			&& test "$$(grep -c '^FAIL  ' $(WIRING_CASES_DIR)/$$case.txt)" -eq 2 \
			|| { echo "wiring case $$case: not failed on $$item $$target alone"; exit 1; }; \
		echo "wiring case $$case: failed on $$item $$target as it must"; \
	done

# Strict antenna check of the ECO's GDS
ANTENNA_GDS ?= build/eco/final/final.gds
ANTENNA_TOP ?= cdr_seek_chip
ANTENNA_DIR ?= $(ECO_CHECKS_DIR)/antenna
ANTENNA_THREADS ?= 4
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_CASES_DIR := $(ECO_CHECKS_DIR)/antenna_cases

# Copy the kit's deck with the edits of sign-off's notes on closing
# The copy counts a driver only where it is joined at or below the layer being judged. Each of the four edits is
# looked for afterwards, because a changed kit deck would otherwise give the plain check unnoticed.
$(ANTENNA_DIR)/strict.drc $(ANTENNA_CASES_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc scripts/eco_checks.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	grep -qF "put('has_diode', 0)" $@.new && grep -qF '{ "d" => diode, var =>' $@.new \
		&& grep -qF 'area(d) > 0.16 ? 0 : area(#{var}) / area' $@.new && grep -qF "script_dir = '$(ANTENNA_DECKS)'" $@.new \
		|| { echo "FAIL  the strict edits did not apply to the kit's antenna deck"; exit 1; }
	mv $@.new $@

# KLayout takes a relative report path from the layout's folder, and exits 0 when it cannot write the report, so
# the paths are made absolute and its log is read for errors.
check-antenna-strict: $(ANTENNA_DIR)/strict.drc
	test -f $(ANTENNA_GDS) || { echo "FAIL  no GDS at $(ANTENNA_GDS)"; exit 1; }
	rm -f $(ANTENNA_DIR)/antenna.lyrdb
	echo "antenna: strict deck on $(ANTENNA_GDS), top $(ANTENNA_TOP), $(ANTENNA_THREADS) threads"
	start=$$(date +%s); \
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
		-rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/klayout.log 2>&1; \
	status=$$?; echo "antenna: klayout exited $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && ! grep -q '^ERROR' $(ANTENNA_DIR)/klayout.log \
		|| { grep -A 3 '^ERROR' $(ANTENNA_DIR)/klayout.log; echo "FAIL  klayout did not finish the deck"; exit 1; }
	python3 scripts/antenna_report.py --deck $(ANTENNA_DIR)/strict.drc --top $(ANTENNA_TOP) $(ANTENNA_DIR)/antenna.lyrdb \
		> $(ANTENNA_DIR)/report.txt; status=$$?; cat $(ANTENNA_DIR)/report.txt; exit $$status

# Bad cases of the antenna report parser
# Made from one planted report with a Metal2 ratio of 234.5: the same at 210.4, which the notes would let stand,
# must fail as well; at exactly the limit and with no marker it must pass; cut short, missing or without a
# category it must fail as unreadable.
ANTENNA_PLANTED := scripts/antenna_planted.lyrdb
ANTENNA_CASES := over_limit:1 notes_band:1 at_limit:0 clean:0 truncated:2 missing:2 unfinished:2

check-antenna-strict-cases: $(ANTENNA_CASES_DIR)/strict.drc
	cp $(ANTENNA_PLANTED) $(ANTENNA_CASES_DIR)/over_limit.lyrdb
	sed 's/\[#sum_m1_m2\] float: 234.5/[#sum_m1_m2] float: 210.4/' $(ANTENNA_PLANTED) > $(ANTENNA_CASES_DIR)/notes_band.lyrdb
	sed 's/\[#sum_m1_m2\] float: 234.5/[#sum_m1_m2] float: 200/' $(ANTENNA_PLANTED) > $(ANTENNA_CASES_DIR)/at_limit.lyrdb
	sed '/<item>/,/<\/item>/d' $(ANTENNA_PLANTED) > $(ANTENNA_CASES_DIR)/clean.lyrdb
	head -c 4000 $(ANTENNA_PLANTED) > $(ANTENNA_CASES_DIR)/truncated.lyrdb
	rm -f $(ANTENNA_CASES_DIR)/missing.lyrdb
	sed 's/<name>Ant.i</<name>Ant.x</' $(ANTENNA_PLANTED) > $(ANTENNA_CASES_DIR)/unfinished.lyrdb
	for entry in $(ANTENNA_CASES); do \
		case=$${entry%%:*}; expected=$${entry#*:}; \
		python3 scripts/antenna_report.py --deck $(ANTENNA_CASES_DIR)/strict.drc --top $(ANTENNA_TOP) \
			$(ANTENNA_CASES_DIR)/$$case.lyrdb > $(ANTENNA_CASES_DIR)/$$case.txt 2>&1; status=$$?; \
		grep -E '^(FAIL|note)' $(ANTENNA_CASES_DIR)/$$case.txt; \
		test $$status -eq $$expected || { echo "antenna case $$case: exit $$status, expected $$expected"; exit 1; }; \
		echo "antenna case $$case: exit $$status as it must"; \
	done
	grep -q "ratio 234.5 over the limit of 200$$" $(ANTENNA_CASES_DIR)/over_limit.txt \
		&& grep -q "ratio 210.4 over the limit of 200, within the notes' 220" $(ANTENNA_CASES_DIR)/notes_band.txt \
		|| { echo "antenna cases: a planted ratio was not named as over the limit"; exit 1; }

# Masks that the ECO changes
# Only Metal1 to Metal4 and Via1 to Via3, where the touched nets are routed, and TopMetal2, where the ring's gap
# is opened, may differ from the start GDS, fill included, so every other mask of the release is reused.
MASKS_START ?= build/flow/final/final.gds
MASKS_FINAL ?= build/eco/final/final.gds
MASKS_MAY_CHANGE := 8 19 10 29 30 49 50 134

.PHONY: check-masks
check-masks:
	python3 scripts/compare_masks.py --start $(MASKS_START) --final $(MASKS_FINAL) \
		$(foreach layer,$(MASKS_MAY_CHANGE),--may-change $(layer)) --names $(PLATFORM)/sg13g2.map

# Bad case of the mask comparison
# A planted shape on TopMetal1 must fail the comparison on that layer alone; the one on Metal3 may stand.
MASKS_CASES_DIR := $(ECO_CHECKS_DIR)/masks_cases

.PHONY: check-masks-cases
check-masks-cases:
	mkdir -p $(MASKS_CASES_DIR)
	python3 scripts/masks_bad_case.py --gds $(MASKS_START) --out $(MASKS_CASES_DIR)/planted.gds
	python3 scripts/compare_masks.py --start $(MASKS_START) --final $(MASKS_CASES_DIR)/planted.gds \
		$(foreach layer,$(MASKS_MAY_CHANGE),--may-change $(layer)) --names $(PLATFORM)/sg13g2.map \
		> $(MASKS_CASES_DIR)/report.txt; status=$$?; cat $(MASKS_CASES_DIR)/report.txt; \
		test $$status -eq 1 && test "$$(grep -c '^FAIL ' $(MASKS_CASES_DIR)/report.txt)" -eq 1 \
		&& grep -q '^FAIL     126/0' $(MASKS_CASES_DIR)/report.txt && grep -q '^changes  30/0' $(MASKS_CASES_DIR)/report.txt \
		|| { echo "mask case: not failed on TopMetal1 alone"; exit 1; }
	echo "mask case: failed on TopMetal1 alone, as it must"

# Space beside wide TopMetal2 lines
# The kit's rule TM2.bR, measured by an own script, since the kit's deck as installed gives no marker even on two
# 9 um lines 3 um apart over 100 um (the case wide_close below). The ECO's GDS must pass.
TM2_SPACE_GDS ?= build/eco/final/final.gds
TM2_SPACE_START ?= build/flow/final/final.gds
TM2_SPACE_TOP ?= cdr_seek_chip
TM2_SPACE_DIR := $(ECO_CHECKS_DIR)/tm2_space

.PHONY: check-tm2-space check-tm2-space-cases check-tm2-space-2-1
check-tm2-space:
	python3 scripts/check_tm2_space.py --gds $(TM2_SPACE_GDS) --top $(TM2_SPACE_TOP)

# Bad cases of the wide-line space check
# Each drawn case must give its listed exit status, and a missing GDS must stop the check as unreadable.
check-tm2-space-cases:
	mkdir -p $(TM2_SPACE_DIR)
	python3 scripts/tm2_space_cases.py --out $(TM2_SPACE_DIR)/cases
	while read case expected; do \
		python3 scripts/check_tm2_space.py --gds $(TM2_SPACE_DIR)/cases/$$case.gds --top tm2_case \
			> $(TM2_SPACE_DIR)/cases/$$case.txt 2>&1; status=$$?; \
		grep -E '^(FAIL|PASS)' $(TM2_SPACE_DIR)/cases/$$case.txt; \
		test $$status -eq $$expected || { echo "tm2 space case $$case: exit $$status, expected $$expected"; exit 1; }; \
		echo "tm2 space case $$case: exit $$status as it must"; \
	done < $(TM2_SPACE_DIR)/cases/cases.txt
	python3 scripts/check_tm2_space.py --gds $(TM2_SPACE_DIR)/cases/missing.gds --top tm2_case; \
		test $$? -eq 2 || { echo "tm2 space case missing: not stopped as unreadable"; exit 1; }
	echo "tm2 space case missing: stopped as unreadable, as it must"

# Release 2.1's GDS, whose ring sides on TopMetal2 lie 3 um apart, must fail at those two places alone.
check-tm2-space-2-1:
	mkdir -p $(TM2_SPACE_DIR)
	python3 scripts/check_tm2_space.py --gds $(TM2_SPACE_START) --top $(TM2_SPACE_TOP) > $(TM2_SPACE_DIR)/release_2_1.txt; \
		status=$$?; cat $(TM2_SPACE_DIR)/release_2_1.txt; \
		test $$status -eq 1 && test "$$(grep -c '^FAIL  TM2.bR at' $(TM2_SPACE_DIR)/release_2_1.txt)" -eq 2 \
		&& grep -q '^FAIL  TM2.bR at (1311.84, 350.38): 3.000 um apart' $(TM2_SPACE_DIR)/release_2_1.txt \
		&& grep -q '^FAIL  TM2.bR at (1311.84, 2269.16): 3.000 um apart' $(TM2_SPACE_DIR)/release_2_1.txt \
		|| { echo "tm2 space: release 2.1's GDS did not fail at its two ring gaps alone"; exit 1; }
	echo "tm2 space: release 2.1's GDS fails at its two ring gaps alone, as it must"
