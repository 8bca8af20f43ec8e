# Tool commands of the own checks

RESET_X_DIR := build/checks/reset_x
RESET_X_NETLIST ?= $(BUILD)/repair/repair.v
RESET_X_SEED ?= 1
RESET_X_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_io/verilog/sg13g2_io.v $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: check-reset-x

# Four-state reset of a netlist with the kit's cell models
check-reset-x:
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' tests/reset_x/cdr_reset_x_tb.sv $(RESET_X_CELLS) $(RESET_X_NETLIST) > $(RESET_X_DIR)/files.f
	set -o pipefail; poppy sim -f $(RESET_X_DIR)/files.f -DFUNCTIONAL -nospecify --top cdr_reset_x_tb \
		--seed $(RESET_X_SEED) 2>&1 | tee $(RESET_X_DIR)/log.txt
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(RESET_X_DIR)/log.txt

# Multiplier registers of a netlist against the RTL
# Every other register is cut into a free input on both sides, so each proof compares the next state of one
# register word, as sign-off's rtl check does, with the checker's word-level arithmetic in place of random cycles.
MULTIPLIER_DIR := build/checks/multipliers
MULTIPLIER_NETLIST ?= $(CHECKS_NETLIST)
MULTIPLIER_RTL ?= $(RTL_FILES)

.PHONY: check-multipliers

check-multipliers:
	python3 tools/multiplier_proof/prove.py --netlist $(MULTIPLIER_NETLIST) --top $(DESIGN_TOP) \
		$(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach lib,$(filter-out $(EQ_LIBS),$(SLOW_LIBS)),--pad-lib $(lib)) \
		--pads tools/eqcheck_pads.v --registers tools/multiplier_proof/registers.txt \
		$(foreach clock,$(EQ_CLOCKS),--clock $(clock)) --hold scan_en --threads $(THREADS) \
		--work $(MULTIPLIER_DIR) $(MULTIPLIER_RTL)
