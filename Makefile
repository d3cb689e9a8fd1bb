SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all cases model-check test ci lock bench signoff sources sources-check bump-sources macro-views clean

all: signoff

-include flow/corr_slice.mk
-include flow/efate_corr.mk
-include flow/kit.mk
-include flow/handoff.mk
-include flow/irq.mk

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

# every level from a clean checkout to GDS, the sign-off command on both,
# then the project's own checks. The parts below depend on each other as
# their prerequisites say, so that `make -j3 signoff` runs the partition's
# sign-off and its kit-update ECO beside the top's closure. The top's
# detailed routes take about 23 GB, and one of them was killed for memory
# with the top's sign-off beside it, so nothing else that loads the top runs
# beside the top's build or its ECO: the top's sign-off runs follow both.
# The sign-off runs go one at a time, since a top's run reads the
# partition's run folder, which a run empties first. Each part runs its
# targets in order through scripts/stage.py, which skips a target whose
# inputs (the committed files, the tools, and the stamps of the targets
# named after --after) and outputs are unchanged since it last passed, so
# that a make signoff stopped part way goes on where it stopped. The names
# after --after are what each target reads; the prerequisites only order
# the parts
SIGNOFF_PARTS = signoff-views signoff-slice signoff-top signoff-inputs signoff-run-slice signoff-slice-kit \
  signoff-run-slice-kit signoff-run-top signoff-top-kit signoff-run-top-kit signoff-handoff
.PHONY: $(SIGNOFF_PARTS) closure-signoff-slice closure-signoff-top
STAGE = STAGE_MAKE="$(MAKE)" $(PYTHON) scripts/stage.py run

signoff: $(SIGNOFF_PARTS)
	bash scripts/signoff_checks.sh

signoff-views:
	$(STAGE) -- macro-views

signoff-slice:
	$(STAGE) -- corr_slice-synth corr_slice-floorplan corr_slice-place corr_slice-cts corr_slice-global-route \
	  corr_slice-route corr_slice-final corr_slice-eco corr_slice-final-views

signoff-top: signoff-slice
	$(STAGE) --after corr_slice-final-views -- efate_corr-synth efate_corr-floorplan efate_corr-place efate_corr-cts \
	  efate_corr-global-route efate_corr-grt-repair efate_corr-route efate_corr-eco efate_corr-final efate_corr-picture \
	  efate_corr-views

signoff-inputs: signoff-top
	$(STAGE) --after efate_corr-views -- sources-check

signoff-run-slice: signoff-slice signoff-views
	$(STAGE) --after corr_slice-final-views macro-views -- closure-signoff-slice

signoff-slice-kit: signoff-run-slice
	$(STAGE) --after corr_slice-final-views -- corr_slice-kit-eco corr_slice-kit-views

signoff-run-slice-kit: signoff-slice-kit signoff-run-slice
	$(STAGE) --after corr_slice-kit-views macro-views closure-signoff-slice -- corr_slice-kit-signoff

signoff-run-top: signoff-inputs signoff-run-slice signoff-run-slice-kit signoff-top-kit
	$(STAGE) --after efate_corr-views sources-check macro-views closure-signoff-slice -- closure-signoff-top

signoff-top-kit: signoff-top signoff-slice-kit
	$(STAGE) --after efate_corr-views corr_slice-kit-views -- efate_corr-kit-eco

signoff-run-top-kit: signoff-top-kit signoff-run-slice-kit signoff-run-top
	$(STAGE) --after efate_corr-kit-eco sources-check macro-views corr_slice-kit-signoff -- efate_corr-kit-signoff

signoff-handoff: signoff-top-kit signoff-slice-kit signoff-top
	$(STAGE) --after efate_corr-kit-eco efate_corr-views -- handoff

closure-signoff-slice:
	$(SIGNOFF) run signoff/corr_slice.toml -j 4 --out build/signoff/corr_slice

closure-signoff-top:
	$(SIGNOFF) run signoff/efate_corr.toml -j 4 --out build/signoff/efate_corr

# the memories' views for sign-off, without the kit's internal power
macro-views:
	$(PYTHON) flow/scripts/macro_power_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM build/macro_views

# the partition's feed points are the top's M5 to M6 vias on it; the
# committed file must match the top's grid
SOURCES_ODB ?= build/efate_corr/results/asap7/efate_corr/base/2_floorplan.odb

sources:
	TOP_ODB=$(SOURCES_ODB) SOURCES_TOML=signoff/corr_slice.sources.toml \
	  openroad -no_init -exit flow/scripts/top_partition_sources.tcl

sources-check:
	TOP_ODB=$(SOURCES_ODB) SOURCES_TOML=build/corr_slice.sources.toml \
	  openroad -no_init -exit flow/scripts/top_partition_sources.tcl
	cmp build/corr_slice.sources.toml signoff/corr_slice.sources.toml
	tclsh flow/scripts/top_bump_sources.tcl build/corr_slice/views/corr_slice.lef build/efate_corr.sources.toml
	cmp build/efate_corr.sources.toml signoff/efate_corr.sources.toml

# the top's feed points are the SoC's bumps over the block
bump-sources:
	tclsh flow/scripts/top_bump_sources.tcl build/corr_slice/views/corr_slice.lef signoff/efate_corr.sources.toml

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf build/*
