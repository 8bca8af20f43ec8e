# Simulator commands of the own checks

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
