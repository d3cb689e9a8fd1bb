SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all cases model-check test ci lock bench signoff clean

all: signoff

-include flow/corr_slice.mk
-include flow/efate_corr.mk

# reference model and bench inputs
cases:
	$(PYTHON) model/gen_phasor_table.py
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/test_model.py

lock:
	$(SIGNOFF) run signoff/efate_corr.toml --only lock

bench:
	$(SIGNOFF) run signoff/efate_corr.toml --only lock,design,bench
	$(SIGNOFF) run signoff/corr_slice.toml --only lock,design,bench

test: ci

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf build/*
