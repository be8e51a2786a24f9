FLOW_BUILD ?= build/flow
OPENROAD ?= openroad
YOSYS ?= yosys
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export FLOW_BUILD RTL_FILES

FLOW_SETTINGS = flow/settings.tcl flow/common.tcl

# a stage whose checks fail leaves no database behind
.DELETE_ON_ERROR:
FLOW_SDC = $(wildcard constraints/*.sdc)

# one database a stage, each stage starting from the one before
define run_openroad
	@mkdir -p $(FLOW_BUILD)
	$(OPENROAD) -no_init -exit $(1) > $(FLOW_BUILD)/$(2).log 2>&1 || { tail -n 40 $(FLOW_BUILD)/$(2).log; exit 1; }
	@grep -h "^outline\|^scan chain\|setup wns\|^FLOW-CHECK\|^Design area" $(FLOW_BUILD)/$(2).log || true
endef

$(FLOW_BUILD)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/settings.tcl
	@mkdir -p $(FLOW_BUILD)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing"; exit 1; }
	$(YOSYS) -c flow/synth.tcl > $(FLOW_BUILD)/1_synth.log 2>&1 || { tail -n 40 $(FLOW_BUILD)/1_synth.log; exit 1; }
	@grep -A3 "Chip area" $(FLOW_BUILD)/synth_stat.txt

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/tracks.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call run_openroad,flow/floorplan.tcl,2_1_floorplan)

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/scan.tcl
	$(call run_openroad,flow/scan.tcl,2_2_scan)

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_2_scan.odb flow/pdn.tcl
	$(call run_openroad,flow/pdn.tcl,2_3_pdn)

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_3_pdn.odb flow/global_place.tcl flow/scan_chains.tcl
	$(call run_openroad,flow/global_place.tcl,3_1_global_place)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_1_global_place.odb flow/place.tcl flow/checks.tcl
	$(call run_openroad,flow/place.tcl,3_place)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb flow/cts.tcl
	$(call run_openroad,flow/cts.tcl,4_cts)

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/4_cts.odb flow/global_route.tcl
	$(call run_openroad,flow/global_route.tcl,5_1_global_route)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_1_global_route.odb flow/route.tcl
	$(call run_openroad,flow/route.tcl,5_route)

# extraction of a routed stage, with a copy a corner
$(FLOW_BUILD)/%.spef: $(FLOW_BUILD)/%.odb flow/extract.tcl
	EXTRACT_STAGE=$* $(OPENROAD) -no_init -exit flow/extract.tcl > $(FLOW_BUILD)/$*_extract.log 2>&1 \
	  || { tail -n 40 $(FLOW_BUILD)/$*_extract.log; exit 1; }

# clock edits on the routed nets' extraction, then repair on the extraction of the edited clock,
# each followed by the router on the nets that it touched
$(FLOW_BUILD)/5_3_clock.odb: $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route.spef flow/clock_eco.tcl
	$(call run_openroad,flow/clock_eco.tcl,5_3_clock)

$(FLOW_BUILD)/5_4_eco.odb: export ECO_INPUT = 5_3_clock
$(FLOW_BUILD)/5_4_eco.odb: export ECO_STAGE = 5_4_eco
$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/5_3_clock.odb $(FLOW_BUILD)/5_3_clock.spef flow/eco.tcl
	$(call run_openroad,flow/eco.tcl,5_4_eco)

# A second round on the first one's extraction. The first round times the nets that it makes
# on placement estimates, which know nothing of the macros: in run r12b a hold buffer's net from
# an offset channel to the band was estimated at 560 um and routed at 1,772 um around the column.
$(FLOW_BUILD)/5_5_eco.odb: export ECO_INPUT = 5_4_eco
$(FLOW_BUILD)/5_5_eco.odb: export ECO_STAGE = 5_5_eco
$(FLOW_BUILD)/5_5_eco.odb: $(FLOW_BUILD)/5_4_eco.odb $(FLOW_BUILD)/5_4_eco.spef flow/eco.tcl
	$(call run_openroad,flow/eco.tcl,5_5_eco)

# a third round on the second one's extraction
$(FLOW_BUILD)/5_6_eco.odb: export ECO_INPUT = 5_5_eco
$(FLOW_BUILD)/5_6_eco.odb: export ECO_STAGE = 5_6_eco
$(FLOW_BUILD)/5_6_eco.odb: private export ECO_HOLD_LEFTOVERS = 1
$(FLOW_BUILD)/5_6_eco.odb: $(FLOW_BUILD)/5_5_eco.odb $(FLOW_BUILD)/5_5_eco.spef flow/eco.tcl
	$(call run_openroad,flow/eco.tcl,5_6_eco)

# Detours round the landing pads, buffers for the pins still over a limit, copies of slow clock
# leaves and sizing, on the third round's extraction, with the ratio unit's carry chains drawn
# together. A second pass mends what the first one's routing leaves.
$(FLOW_BUILD)/5_7_eco.odb: export ECO_INPUT = 5_6_eco
$(FLOW_BUILD)/5_7_eco.odb: export ECO_STAGE = 5_7_eco
$(FLOW_BUILD)/5_7_eco.odb: private export ECO_COMPACT = 1
$(FLOW_BUILD)/5_7_eco.odb: $(FLOW_BUILD)/5_6_eco.odb $(FLOW_BUILD)/5_6_eco.spef flow/eco_final.tcl
	$(call run_openroad,flow/eco_final.tcl,5_7_eco)

# The second pass's routing still moves wires beside nets that it leaves alone: in run r25c the
# address net of a FIFO macro gained 10% of capacitance and went 5% over its slew limit, so the
# pass sizes up the drivers of pins within 10% of a limit.
$(FLOW_BUILD)/5_8_eco.odb: export ECO_INPUT = 5_7_eco
$(FLOW_BUILD)/5_8_eco.odb: export ECO_STAGE = 5_8_eco
$(FLOW_BUILD)/5_8_eco.odb: private export ECO_ELECTRICAL_MARGIN = 10
$(FLOW_BUILD)/5_8_eco.odb: private export ECO_USEFUL_SKEW = 1
$(FLOW_BUILD)/5_8_eco.odb: $(FLOW_BUILD)/5_7_eco.odb $(FLOW_BUILD)/5_7_eco.spef flow/eco_final.tcl
	$(call run_openroad,flow/eco_final.tcl,5_8_eco)

# A third pass takes what the second one's routing pushed over a limit, without sizing for margin,
# which routes so many nets again that their neighbours move: in run r26 the second pass left one
# macro data pin 5% over its slew limit, its net 17% up in capacitance. It also sizes the
# recovery paths of rst_n, and delays the earliest registers of a tree that spreads too wide.
$(FLOW_BUILD)/5_9_eco.odb: export ECO_INPUT = 5_8_eco
$(FLOW_BUILD)/5_9_eco.odb: export ECO_STAGE = 5_9_eco
$(FLOW_BUILD)/5_9_eco.odb: private export ECO_RECOVERY = 1
$(FLOW_BUILD)/5_9_eco.odb: private export ECO_USEFUL_SKEW = 1
$(FLOW_BUILD)/5_9_eco.odb: private export ECO_TREE_SPREAD = 1
$(FLOW_BUILD)/5_9_eco.odb: $(FLOW_BUILD)/5_8_eco.odb $(FLOW_BUILD)/5_8_eco.spef flow/eco_final.tcl
	$(call run_openroad,flow/eco_final.tcl,5_9_eco)

$(FLOW_BUILD)/5_9_eco_extracted.rpt: export REPORT_STAGE = 5_9_eco
$(FLOW_BUILD)/5_9_eco_extracted.rpt: $(FLOW_BUILD)/5_9_eco.spef flow/route_report.tcl
	$(call run_openroad,flow/route_report.tcl,5_9_eco_extracted)

# nets near a violation that the last pass's router left are routed again
$(FLOW_BUILD)/5_10_repair.odb: export REPAIR_INPUT = 5_9_eco
$(FLOW_BUILD)/5_10_repair.odb: export REPAIR_STAGE = 5_10_repair
$(FLOW_BUILD)/5_10_repair.odb: $(FLOW_BUILD)/5_9_eco.odb flow/route_repair.tcl
	$(call run_openroad,flow/route_repair.tcl,5_10_repair)

# the repair stage must stop on a net without wires and when it cannot route a violation away.
# The second bad case obstructs every routing layer over one cell of the last pass's database
# and takes about an hour, so signoff leaves the target out.
.PHONY: repair-bad
repair-bad: $(FLOW_BUILD)/5_9_eco.odb
	@for case in unrouted blocked; do \
	  $(OPENROAD) -no_init -exit tests/cases/repair_$$case.tcl > $(FLOW_BUILD)/5_9_eco_$$case.log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/5_9_eco_$$case.log; exit 1; }; \
	  if REPAIR_INPUT=5_9_eco_$$case REPAIR_STAGE=5_10_repair_$$case \
	      $(OPENROAD) -no_init -exit flow/route_repair.tcl > $(FLOW_BUILD)/5_10_repair_$$case.log 2>&1; then \
	    echo "route repair passed the $$case case"; exit 1; \
	  fi; \
	  case $$case in \
	    unrouted) expected="1 nets without wires after the router" ;; \
	    blocked) expected="router violations left after 3 rounds" ;; \
	  esac; \
	  grep "$$expected" $(FLOW_BUILD)/5_10_repair_$$case.log || \
	    { tail -n 20 $(FLOW_BUILD)/5_10_repair_$$case.log; echo "route repair failed on the $$case case for another reason"; exit 1; }; \
	  echo "route repair stops on the $$case case"; \
	done

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_10_repair.odb $(FLOW_BUILD)/5_9_eco_extracted.rpt flow/finish.tcl
	$(call run_openroad,flow/finish.tcl,6_final)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(FLOW_BUILD)/6_final.def -rd out_file=$@ \
	  > $(FLOW_BUILD)/6_stream.log 2>&1 || { tail -n 40 $(FLOW_BUILD)/6_stream.log; exit 1; }

# the scan-enable network in the shift mode, on sign-off's extraction of the final layout, one
# corner a session
SCAN_ENABLE_DB ?= $(FLOW_BUILD)/6_final.odb
.PHONY: scan-enable-report
scan-enable-report:
	@mkdir -p $(CHECKS_BUILD)
	@for corner in slow fast; do \
	  spef=$$(ls $(SIGNOFF_OUT)/parasitics/$${corner}_*.spef 2>/dev/null | head -n 1); \
	  test -n "$$spef" || { echo "no $$corner extraction in $(SIGNOFF_OUT)/parasitics"; exit 1; }; \
	  CORNER=$$corner REPORT_DB=$(SCAN_ENABLE_DB) REPORT_SPEF=$$spef REPORT_OUT=$(CHECKS_BUILD)/scan_enable_$$corner.rpt \
	    $(OPENROAD) -no_init -exit flow/scan_enable_report.tcl > $(CHECKS_BUILD)/scan_enable_$$corner.log 2>&1 || \
	    { tail -n 20 $(CHECKS_BUILD)/scan_enable_$$corner.log; exit 1; }; \
	  grep "^SCAN-ENABLE" $(CHECKS_BUILD)/scan_enable_$$corner.log; \
	done

# logic cells of each unit, from the flow's synthesis with the hierarchy kept
.PHONY: synth-units
synth-units: $(RTL_FILES) flow/synth_units.tcl flow/settings.tcl scripts/unit_cells.py
	@mkdir -p $(FLOW_BUILD)
	$(YOSYS) -c flow/synth_units.tcl > $(FLOW_BUILD)/synth_units.log 2>&1 || { tail -n 40 $(FLOW_BUILD)/synth_units.log; exit 1; }
	python3 scripts/unit_cells.py $(FLOW_BUILD)/units_stat.txt

.PHONY: synth floorplan place cts global-route route eco route-report finish gds flow-ci check-floorplan
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_3_pdn.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
global-route: $(FLOW_BUILD)/5_1_global_route.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_9_eco.odb
route-report: $(FLOW_BUILD)/5_9_eco_extracted.rpt
finish: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

# the floorplan and scan check must pass on the placed design and reject the bad case
check-floorplan: $(FLOW_BUILD)/3_place.odb
	CHECK_DB=$(FLOW_BUILD)/3_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	@if CHECK_DB=$(FLOW_BUILD)/3_place.odb CHECK_CASE=tests/cases/floorplan_bad.tcl \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan accepted tests/cases/floorplan_bad.tcl"; exit 1; \
	else \
	  grep "^FLOORPLAN FAIL" $(FLOW_BUILD)/check_floorplan_bad.log; echo "check_floorplan rejects the bad case"; \
	fi

# CI: the flow through placement and its repair, its checks, and the floorplan check
flow-ci: place check-floorplan

include flow/handoff.mk
