SIGNOFF_CONFIG := signoff/larch_hdrc.toml
SIGNOFF_JOBS ?= 8
PYTHON ?= python3

.PHONY: all test model cases ci-flow early four-state picture signoff clean

all: test

# the test command of the README and of CI
test:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/test

model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py

include flow/flow.mk
include scripts/checks.mk

# constraints and placement judged by sign-off before routing
early: $(FLOW_BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early

four-state:
	bash scripts/four_state.sh

# layout picture of a stage's database, headless
PICTURE_DB ?= $(FLOW_BUILD)/3_place.odb
PICTURE_PNG ?= runs/placement.png
picture:
	QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=5 IMAGE_DB=$(PICTURE_DB) IMAGE_PNG=$(PICTURE_PNG) \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(FLOW_BUILD)/picture.log 2>&1

# CI: the flow through placement with its checks, the floorplan and scan check, and early sign-off
ci-flow: flow-ci early four-state

# every level from a clean checkout to GDS and the hand-off views, the whole sign-off run and the
# project's own checks
signoff: gds handoff
	verdict=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || verdict=$$?; \
	$(MAKE) -k checks four-state scan-enable-report CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef && exit $$verdict

clean:
	rm -rf build/flow build/signoff
