ANTENNA_GDS ?= $(FLOW_BUILD)/6_final.gds
ANTENNA_THREADS ?= 8

.PHONY: antenna-strict

# the strict deck must flag a gate whose driver joins only on Metal3 and pass one joined on Metal1
antenna-strict:
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON) tests/cases/antenna_bad.py $(CHECKS_BUILD)/antenna_bad.gds
	@$(PYTHON) tests/cases/antenna_bad.py --protected-only $(CHECKS_BUILD)/antenna_good.gds
	@if $(PYTHON) scripts/antenna_strict.py --gds $(CHECKS_BUILD)/antenna_bad.gds --top antenna_bad --threads $(ANTENNA_THREADS) \
	    --out $(CHECKS_BUILD)/antenna_strict_bad > $(CHECKS_BUILD)/antenna_strict_bad.log 2>&1; then \
	  echo "antenna_strict accepted a gate whose diode joins only on Metal3"; exit 1; \
	fi
	@grep "^ANTENNA-STRICT FAIL: 6 items on 1 shape fail (Ant.b_Metal2 1, Ant.b_Metal3 1, Ant.b_Metal4 1, Ant.b_Metal5 1, Ant.b_TopMetal1 1, Ant.b_TopMetal2 1), 0 stand, largest Ant.b ratio 385.53$$" \
	    $(CHECKS_BUILD)/antenna_strict_bad.log || \
	  { tail -n 5 $(CHECKS_BUILD)/antenna_strict_bad.log; echo "antenna_strict failed on the late diode for another reason"; exit 1; }
	@$(PYTHON) scripts/antenna_strict.py --gds $(CHECKS_BUILD)/antenna_good.gds --top antenna_bad --threads $(ANTENNA_THREADS) \
	    --out $(CHECKS_BUILD)/antenna_strict_good > $(CHECKS_BUILD)/antenna_strict_good.log 2>&1 || \
	  { tail -n 5 $(CHECKS_BUILD)/antenna_strict_good.log; echo "antenna_strict rejected a gate whose diode joins on Metal1"; exit 1; }
	@grep "^ANTENNA-STRICT PASS: 0 items fail" $(CHECKS_BUILD)/antenna_strict_good.log
	$(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top larch_hdrc --threads $(ANTENNA_THREADS) --out $(CHECKS_BUILD)/antenna_strict
