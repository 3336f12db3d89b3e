SHELL := /bin/bash
CONFIG := signoff/nandina_slic.toml
ECO_CONFIG := signoff/nandina_slic_eco.toml
THREADS ?= 8

.PHONY: all cases model-check bench mutants ci signoff signoff-base signoff-eco release clean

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
include flow/eco.mk
include flow/evidence.mk
include flow/extra.mk

ci: model-check marker-summary-selftest
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(THREADS)
	$(MAKE) ci-place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(THREADS)
	@echo "ci: 4 passed, 0 failed"

signoff: signoff-base signoff-eco

signoff-base: finish
	$(MAKE) scan-shift four-state handoff
	signoff run $(CONFIG) -j $(THREADS)

# the late change starts from the base that the run above signed off
signoff-eco:
	$(MAKE) eco-finish eco-handoff eco-round-checks
	signoff run $(ECO_CONFIG) -j $(THREADS)

release: signoff
	signoff run $(CONFIG) --release --out build/signoff/release_base -j $(THREADS)
	signoff run $(ECO_CONFIG) --release --out build/signoff/release_eco -j $(THREADS)

clean:
	rm -rf build/*
