# SPI data input timing of a sign-off run

MOSI_PATH_DEF ?= $(ECO_FINAL)/final.def
MOSI_PATH_PARASITICS ?= $(ECO_SIGNOFF)/parasitics
MOSI_PATH_OUTPUT ?= build/mosi_path
MOSI_PATH_MODES := func bist
MOSI_PATH_CORNERS := slow_1p08V_125C fast_1p32V_m40C
MOSI_PATH_LIMITS := signoff/cdr_seek.limits.toml
MOSI_PATH_ROOT ?= .
MOSI_PATH = python3 scripts/mosi_path.py --def $(MOSI_PATH_DEF) $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) \
	$(foreach mode,$(MOSI_PATH_MODES),--mode $(mode)=constraints/$(mode).sdc) \
	$(foreach corner,$(MOSI_PATH_CORNERS),--corner $(corner)=$(MOSI_PATH_PARASITICS)/$(corner).spef \
		$(foreach lib,$(GATE_SLACK_LIBERTY_$(corner)),--liberty $(corner)=$(lib))) \
	--limits $(MOSI_PATH_LIMITS) --threads $(THREADS)

.PHONY: check-mosi-path check-mosi-path-cases

# Time spi_mosi to its first flip-flop in func and bist
check-mosi-path:
	$(MOSI_PATH) --root $(MOSI_PATH_ROOT) --output $(MOSI_PATH_OUTPUT)

# Plant two wrong references in a copy of the constraints
# The first times spi_mosi from the rising edge of SCK, the second gives it 30 ns. Each must fail.
MOSI_PATH_CASES := $(MOSI_PATH_OUTPUT)_cases
check-mosi-path-cases:
	rm -rf $(MOSI_PATH_CASES)
	for case in rising_edge short_delay; do \
		mkdir -p $(MOSI_PATH_CASES)/$$case && cp -r constraints $(MOSI_PATH_CASES)/$$case/ || exit 1; \
	done
	sed -i '/spi_mosi/s/ -clock_fall//' $(MOSI_PATH_CASES)/rising_edge/constraints/functional.sdc
	sed -i '/spi_mosi/s/-max 40.0/-max 30.0/' $(MOSI_PATH_CASES)/short_delay/constraints/functional.sdc
	for case in rising_edge short_delay; do \
		! cmp -s constraints/functional.sdc $(MOSI_PATH_CASES)/$$case/constraints/functional.sdc \
			|| { echo "mosi path cases: FAIL, $$case planted nothing"; exit 1; }; \
		$(MOSI_PATH) --root $(MOSI_PATH_CASES)/$$case --output $(MOSI_PATH_CASES)/$$case/report \
			> $(MOSI_PATH_CASES)/$$case/log.txt 2>&1 && { cat $(MOSI_PATH_CASES)/$$case/log.txt; \
			echo "mosi path cases: FAIL, $$case passed"; exit 1; }; \
		grep "FAIL" $(MOSI_PATH_CASES)/$$case/log.txt | head -3; \
	done
	grep -q "not by the falling edge of clk_spi" $(MOSI_PATH_CASES)/rising_edge/log.txt
	grep -q "input delay is 30.000 ns, not 40.000" $(MOSI_PATH_CASES)/short_delay/log.txt
	echo "mosi path cases: both planted references failed for the expected reason"
