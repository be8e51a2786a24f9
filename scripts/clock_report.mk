CLOCK_DB ?= $(FLOW_BUILD)/6_final.odb

.PHONY: clock-report

# the macro lead must fail on a delayed macro clock before the design is judged
clock-report:
	@mkdir -p $(CHECKS_BUILD)
	@if CLOCK_DB=$(CLOCK_DB) CLOCK_CASE=tests/cases/clock_lead_late.tcl CLOCK_REPORT=$(CHECKS_BUILD)/clock_report_bad.txt \
	    $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(CHECKS_BUILD)/clock_report_bad.log 2>&1; then \
	  echo "clock_report accepted a late macro clock"; exit 1; \
	fi
	@grep "^CLOCK-REPORT FAIL: macro clock lead .* at u_line_store.u_line_ram_1.u_macro is short" $(CHECKS_BUILD)/clock_report_bad.log || \
	  { tail -n 5 $(CHECKS_BUILD)/clock_report_bad.log; echo "clock_report failed on the late macro clock for another reason"; exit 1; }
	@CLOCK_DB=$(CLOCK_DB) CHECKS_BUILD=$(CHECKS_BUILD) $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	  > $(CHECKS_BUILD)/clock_report.log 2>&1 || { grep "^CLOCK-REPORT" $(CHECKS_BUILD)/clock_report.log || tail -n 5 $(CHECKS_BUILD)/clock_report.log; exit 1; }
	@grep "^CLOCK-REPORT PASS" $(CHECKS_BUILD)/clock_report.log
