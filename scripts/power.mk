# Power analysis of a sign-off run

POWER_NETLIST ?= build/flow/final/final.v
POWER_DEF ?= build/flow/final/final.def
POWER_SIGNOFF ?= build/signoff/full
POWER_RESULTS ?= $(POWER_SIGNOFF)/power
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_PARASITICS ?= $(POWER_SIGNOFF)/parasitics/slow_1p08V_125C.spef
POWER_REPORT ?= $(POWER_SIGNOFF)/report.json
POWER_OUTPUT ?= build/power_analysis
POWER_PERIOD_NS ?= 9.574
POWER_GOAL_MW ?= 45.0
POWER_CLOCK_PORTS ?= clk adc_clk spi_sck scan_clk
POWER_IDLE_UNITS ?= u_core.u_mbist
POWER_HELD_OUTPUTS ?= scan_out

# Liberty views as sign-off reads them
# Sign-off takes the platform's cell Liberty and writes the SRAM views that it read next to its power table.
POWER_LIBERTY ?= $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(sort $(wildcard $(POWER_RESULTS)/macro*.lib))
POWER_KIT_SRAMS ?= $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: power-analysis

# Split the power by unit and kind, count banks and SRAM accesses, and size the levers
power-analysis:
	python3 scripts/power_analysis.py --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
		$(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) \
		--instances $(POWER_RESULTS)/instances.tsv --ports-sdc $(POWER_RESULTS)/ports.sdc \
		--activity $(POWER_ACTIVITY) --parasitics $(POWER_PARASITICS) --report $(POWER_REPORT) \
		$(foreach lib,$(POWER_LIBERTY),--liberty $(lib)) $(foreach lib,$(POWER_KIT_SRAMS),--kit-sram $(lib)) \
		$(foreach port,$(POWER_CLOCK_PORTS),--clock-port $(port)) $(foreach unit,$(POWER_IDLE_UNITS),--idle-unit $(unit)) \
		$(foreach port,$(POWER_HELD_OUTPUTS),--held-output $(port)) \
		--period $(POWER_PERIOD_NS) --goal $(POWER_GOAL_MW) --threads $(THREADS) --output $(POWER_OUTPUT)
