PYTHON ?= python3
SCAN_DB ?= $(FLOW_BUILD)/6_final.odb
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
SIGNOFF_OUT ?= build/signoff/full
CHECKS_BUILD ?= build/checks
# the run that the grid report names
GRID_RUN ?= the final layout in $(FLOW_BUILD)

.PHONY: checks scan-shift current-density rail-current grid-report

checks: scan-shift current-density rail-current grid-report clock-report antenna-strict

# each check first rejects its bad case, then judges the design
scan-shift:
	@mkdir -p $(CHECKS_BUILD)
	@if bash scripts/scan_shift.sh $(SCAN_DB) $(SCAN_CHAINS) tests/cases/scan_chain_cut.tcl > $(CHECKS_BUILD)/scan_shift_bad.log 2>&1; then \
	  echo "scan_shift accepted a cut chain"; exit 1; \
	fi
	@grep "^SCAN-SHIFT FAIL: 1 of 8 chains" $(CHECKS_BUILD)/scan_shift_bad.log || \
	  { tail -n 5 $(CHECKS_BUILD)/scan_shift_bad.log; echo "scan_shift failed on the cut chain for another reason"; exit 1; }
	bash scripts/scan_shift.sh $(SCAN_DB) $(SCAN_CHAINS)

current-density:
	@mkdir -p $(CHECKS_BUILD)
	@if $(PYTHON) scripts/current_density.py --current VDD=tests/cases/current_over_limit.csv \
	    --shapes tests/cases/current_over_limit.tsv --out $(CHECKS_BUILD)/current_density_bad > $(CHECKS_BUILD)/current_density_bad.log 2>&1; then \
	  echo "current_density accepted a Metal1 segment over its limit"; exit 1; \
	fi
	@grep "^CURRENT-DENSITY FAIL: VDD Metal1" $(CHECKS_BUILD)/current_density_bad.log || \
	  { cat $(CHECKS_BUILD)/current_density_bad.log; echo "current_density failed on the bad case for another reason"; exit 1; }
	$(PYTHON) scripts/current_density.py --ir $(SIGNOFF_OUT)/ir --odb $(SIGNOFF_OUT)/layout/final.odb --out $(CHECKS_BUILD)/current_density

# Stands in for current-density on the Metal1 rails, whose figures in signoff's current file are those
# of the IR tool's cell model. Reads the supply shapes that current-density writes, or writes them.
rail-current:
	@mkdir -p $(CHECKS_BUILD)
	@if $(PYTHON) scripts/rail_current.py --ir tests/cases/rail_over_limit/ir --power tests/cases/rail_over_limit/instances.tsv \
	    --shapes tests/cases/rail_over_limit/shapes.tsv --out $(CHECKS_BUILD)/rail_current_bad > $(CHECKS_BUILD)/rail_current_bad.log 2>&1; then \
	  echo "rail_current accepted a rail over its limit"; exit 1; \
	fi
	@grep "^RAIL-CURRENT FAIL: VDD Metal1" $(CHECKS_BUILD)/rail_current_bad.log || \
	  { cat $(CHECKS_BUILD)/rail_current_bad.log; echo "rail_current failed on the bad case for another reason"; exit 1; }
	$(PYTHON) scripts/rail_current.py --ir $(SIGNOFF_OUT)/ir --shapes $(CHECKS_BUILD)/current_density/supply_shapes.tsv \
	  --odb $(SIGNOFF_OUT)/layout/final.odb --out $(CHECKS_BUILD)/rail_current

# reads the summaries that current-density and rail-current write
grid-report:
	@rm -rf $(CHECKS_BUILD)/grid_report_bad
	@mkdir -p $(CHECKS_BUILD)/grid_report_bad/ir
	@cp tests/cases/grid_report_bad.json $(CHECKS_BUILD)/grid_report_bad/report.json
	@cp tests/cases/grid_report_bad.csv $(CHECKS_BUILD)/grid_report_bad/ir/VDD.voltage.csv
	@if $(PYTHON) scripts/grid_report.py --signoff $(CHECKS_BUILD)/grid_report_bad \
	    --density $(CHECKS_BUILD)/current_density/current_density.json --out $(CHECKS_BUILD)/grid_report_bad/grid_report.rst \
	    > $(CHECKS_BUILD)/grid_report_bad.log 2>&1; then \
	  echo "grid_report accepted a voltage table without its Voltage column"; exit 1; \
	fi
	@grep "^GRID-REPORT FAIL: .* has no column Voltage" $(CHECKS_BUILD)/grid_report_bad.log || \
	  { cat $(CHECKS_BUILD)/grid_report_bad.log; echo "grid_report failed on the bad case for another reason"; exit 1; }
	$(PYTHON) scripts/grid_report.py --signoff $(SIGNOFF_OUT) --density $(CHECKS_BUILD)/current_density/current_density.json \
	  --rails $(CHECKS_BUILD)/rail_current/rail_current.json --config $(SIGNOFF_CONFIG) --run "$(GRID_RUN)" \
	  --shapes $(CHECKS_BUILD)/current_density/supply_shapes.tsv \
	  --out $(CHECKS_BUILD)/grid_report.rst

include scripts/clock_report.mk
include scripts/antenna.mk
