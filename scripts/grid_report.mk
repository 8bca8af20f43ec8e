# Supply grid report

GRID_REPORT_SIGNOFF ?= build/signoff/full
GRID_REPORT_DEF ?= $(BUILD)/final/final.def
GRID_REPORT_CONFIG ?= signoff/cdr_seek.toml

.PHONY: grid-report

# Write the report of one sign-off run
# The document names the run that it comes from, so the name must be given (make grid-report GRID_REPORT_RUN=r05).
grid-report:
	@test -n "$(GRID_REPORT_RUN)" || { echo "grid-report: name the run with GRID_REPORT_RUN"; exit 1; }
	python3 scripts/grid_report.py --run "$(GRID_REPORT_RUN)" --signoff $(GRID_REPORT_SIGNOFF) --def $(GRID_REPORT_DEF) \
		--settings flow/settings.tcl --config $(GRID_REPORT_CONFIG) \
		--tech-lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS),--lef $(lef)) --output doc/grid_report.rst --images doc/images
