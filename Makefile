SIGNOFF_CONFIG := signoff/larch_hdrc.toml
SIGNOFF_JOBS ?= 8
PYTHON ?= python3

.PHONY: all test model cases ci early signoff clean

all: test

# the test command of the README and of CI
test:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/test

model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py

-include flow/flow.mk

clean:
	rm -rf build/flow build/signoff
