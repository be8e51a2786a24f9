HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_SDC = $(foreach mode,func shift capture mbist,$(HANDOFF_DIR)/larch_hdrc_$(mode).sdc)
HANDOFF_LIB = $(foreach corner,slow typ fast,$(HANDOFF_DIR)/larch_hdrc_$(corner).lib)

# one session a step: layout views, a mode's constraints, a corner's model, the read-back check
define run_handoff
	@mkdir -p $(HANDOFF_DIR)
	$(1) $(OPENROAD) -no_init -exit flow/handoff.tcl > $(FLOW_BUILD)/handoff_$(2).log 2>&1 || \
	  { tail -n 20 $(FLOW_BUILD)/handoff_$(2).log; exit 1; }
endef

# the abstract and both netlists are written with the parasitics
$(HANDOFF_DIR)/larch_hdrc.spef: $(FLOW_BUILD)/6_final.odb flow/handoff.tcl $(FLOW_SETTINGS)
	$(call run_handoff,HANDOFF_STEP=layout,layout)

$(HANDOFF_DIR)/larch_hdrc_%.sdc: $(HANDOFF_DIR)/larch_hdrc.spef $(FLOW_SDC)
	$(call run_handoff,HANDOFF_STEP=sdc HANDOFF_MODE=$*,sdc_$*)

$(HANDOFF_DIR)/larch_hdrc_%.lib: $(HANDOFF_DIR)/larch_hdrc_func.sdc
	$(call run_handoff,HANDOFF_STEP=model HANDOFF_CORNER=$*,model_$*)

.PHONY: handoff
handoff: $(FLOW_BUILD)/6_final.gds $(HANDOFF_DIR)/larch_hdrc.spef $(HANDOFF_SDC) $(HANDOFF_LIB)
	cp $(FLOW_BUILD)/6_final.gds $(HANDOFF_DIR)/larch_hdrc.gds
	$(call run_handoff,HANDOFF_STEP=check,check)
	@grep "^HANDOFF" $(FLOW_BUILD)/handoff_check.log
