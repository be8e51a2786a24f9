SIGNOFF_CONFIG := signoff/larch_hdrc.toml
SIGNOFF_JOBS ?= 8
PYTHON ?= python3

.PHONY: all test model cases ci-flow early four-state signoff clean

all: test

# the test command of the README and of CI
test:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/test

model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py

include flow/flow.mk

# constraints and placement judged by sign-off before routing
early: $(FLOW_BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early

four-state:
	bash scripts/four_state.sh

# CI: the flow through placement with its checks, the floorplan and scan check, and early sign-off
ci-flow: flow-ci early four-state

clean:
	rm -rf build/flow build/signoff
