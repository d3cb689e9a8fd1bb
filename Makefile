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

# every level from a clean checkout to GDS, the sign-off command on each
# configuration, then the project's own checks. `make signoff` runs its
# parts SIGNOFF_JOBS at once (3 unless given), as their prerequisites allow:
# the partition's sign-off and its kit-update ECO beside the top's closure;
# the top's closure sign-off and the scan shift through its chains beside
# its kit-update ECO; and the kit-update sign-off, hand-off and checks beside
# the interrupt ECO, whose scan shift runs beside its sign-off. The parts are
# listed with the longest chain first, since make starts the first ready
# part when a slot frees. The top's detailed routes and ECO routes take
# about 23 GB and a top's sign-off about 9 GB, so no two top builds run
# together, and each sign-off run and group of checks waits for the free
# memory that it needs. A top's sign-off reads its partition's run folder,
# which a run empties first, so each top run follows the partition run that
# it reads. Each part runs its targets in order through scripts/stage.py,
# which skips a target whose inputs (the committed files, the tools, the
# sign-off options in SIGNOFF_FLAGS and the stamps of the targets named
# after --after) and outputs are unchanged since it last passed, so that a
# make signoff stopped part way goes on where it stopped. The names after
# --after are what each target reads; the prerequisites only order the
# parts. SIGNOFF_FLAGS=--release gives every sign-off run the release bars
SIGNOFF_JOBS ?= 3
SIGNOFF_FLAGS ?=
SIGNOFF_PARTS = signoff-views signoff-slice signoff-top signoff-slice-kit signoff-irq-sources signoff-top-kit \
  signoff-irq signoff-inputs signoff-run-slice signoff-run-slice-kit signoff-run-irq signoff-checks-irq-layout \
  signoff-run-top signoff-checks-closure-layout signoff-run-top-kit signoff-handoff signoff-checks-closure \
  signoff-checks-kit signoff-checks-irq
.PHONY: $(SIGNOFF_PARTS) signoff-parts closure-signoff-slice closure-signoff-top
STAGE = STAGE_MAKE="$(MAKE)" STAGE_FLAGS="$(SIGNOFF_FLAGS)" $(PYTHON) scripts/stage.py run

# a sign-off run or a group of checks starts once this many GB are free
define WAIT_MEMORY
while [ $$(free -g | awk '/^Mem:/ {print $$7}') -lt $(1) ]; do echo "waiting for $(1) GB of free memory"; sleep 60; done
endef

# the machine's speed first, the stage times and every check's verdict last
signoff:
	$(PYTHON) scripts/machine_speed.py build/machine_speed.txt
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff-parts
	$(PYTHON) scripts/stage.py times
	bash scripts/signoff_checks.sh --summary build/checks

signoff-parts: $(SIGNOFF_PARTS)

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

signoff-run-top: signoff-inputs signoff-run-slice signoff-run-slice-kit
	$(call WAIT_MEMORY,12)
	$(STAGE) --after efate_corr-views sources-check macro-views closure-signoff-slice -- closure-signoff-top

signoff-top-kit: signoff-top signoff-slice-kit
	$(STAGE) --after efate_corr-views corr_slice-kit-views -- efate_corr-kit-eco

signoff-run-top-kit: signoff-top-kit signoff-run-slice-kit signoff-run-top
	$(call WAIT_MEMORY,12)
	$(STAGE) --after efate_corr-kit-eco sources-check macro-views corr_slice-kit-signoff -- efate_corr-kit-signoff

# the patched synthesis reads the partition's kit-update view as its black box
signoff-irq-sources: signoff-slice-kit
	$(STAGE) --after corr_slice-kit-views -- irq-sources irq-rules irq-synth

signoff-irq: signoff-top-kit signoff-irq-sources
	$(STAGE) --after efate_corr-kit-eco corr_slice-kit-views irq-rules -- irq-eco

signoff-run-irq: signoff-irq signoff-run-slice-kit signoff-irq-sources
	$(call WAIT_MEMORY,12)
	$(STAGE) --after irq-eco irq-sources irq-synth sources-check macro-views corr_slice-kit-signoff -- irq-signoff

signoff-handoff: signoff-top-kit signoff-slice-kit signoff-top signoff-irq
	$(STAGE) --after efate_corr-kit-eco efate_corr-views irq-eco -- handoff

# the own checks in five groups, each as soon as its layouts and sign-off
# runs exist: the scan shifts through the tops' chains read the final
# databases and start before their sign-off runs. The closure group's flat
# sessions wait for the two top ECOs, since their routes' memory grows
# after they start and left no room for the group beside them
signoff-checks-closure-layout: signoff-top signoff-run-slice
	$(call WAIT_MEMORY,12)
	bash scripts/signoff_checks.sh --group closure-layout --out build/checks

signoff-checks-closure: signoff-run-top signoff-run-slice signoff-top-kit signoff-irq
	$(call WAIT_MEMORY,12)
	bash scripts/signoff_checks.sh --group closure --out build/checks

signoff-checks-kit: signoff-run-top-kit signoff-handoff
	$(call WAIT_MEMORY,12)
	bash scripts/signoff_checks.sh --group kit --out build/checks

signoff-checks-irq-layout: signoff-irq signoff-run-slice-kit
	$(call WAIT_MEMORY,12)
	bash scripts/signoff_checks.sh --group irq-layout --out build/checks

signoff-checks-irq: signoff-run-irq signoff-irq
	$(call WAIT_MEMORY,12)
	bash scripts/signoff_checks.sh --group irq --out build/checks

closure-signoff-slice:
	$(SIGNOFF) run signoff/corr_slice.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/corr_slice

closure-signoff-top:
	$(SIGNOFF) run signoff/efate_corr.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/efate_corr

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
