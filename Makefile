SHELL := /bin/bash
CONFIG := signoff/nandina_slic.toml
THREADS ?= 8

.PHONY: all cases model-check bench mutants ci signoff clean

all: finish

cases:
	python3 model/gen_cases.py

model-check:
	python3 model/test_model.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(THREADS)

include flow/flow.mk
include flow/gate.mk

ci: model-check
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(THREADS)
	$(MAKE) ci-place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(THREADS)
	@echo "ci: 4 passed, 0 failed"

signoff: finish
	$(MAKE) scan-shift four-state
	signoff run $(CONFIG) -j $(THREADS)

clean:
	rm -rf build/*
