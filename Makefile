SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/gimpo_rake.toml
FINGERS := $(shell sed -n 's/.*parameter *int *FINGERS *= *\([0-9]\).*/\1/p' rtl/gimpo_rake.sv | head -1)
THREADS ?= 4

.PHONY: all ci cases check-cases model-test bench mutants coverage early signoff clean

all: place

-include flow/flow.mk

cases:
	$(PYTHON) model/gen_cases.py --fingers $(FINGERS)

check-cases:
	$(PYTHON) model/gen_cases.py --fingers $(FINGERS) --check

model-test:
	$(PYTHON) -m pytest -q model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(THREADS)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(THREADS)

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/7_detail_place.odb --out build/signoff/early -j $(THREADS)

CI_STEPS := model-test check-cases bench mutants place check-floorplan check-floorplan-bad early

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

clean:
	rm -rf build/flow build/signoff build/tb build/rtl
