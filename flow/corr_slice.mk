CORR_SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CORR_SLICE_CONFIG ?= $(CORR_SLICE_ROOT)/flow/corr_slice/config.mk
CORR_SLICE_WORK ?= $(CORR_SLICE_ROOT)/build/corr_slice
CORR_SLICE_RESULTS = $(CORR_SLICE_WORK)/results/asap7/corr_slice/base
CORR_SLICE_SCRIPTS = $(CORR_SLICE_ROOT)/flow/scripts
CORR_SLICE_CASES = $(CORR_SLICE_ROOT)/tests/cases

# the platform overwrites DONT_USE_CELLS, so it goes on the command line;
# DFFHQx4 has no scan twin, and SDFH stays free for sizing after the swap
CORR_SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*
CORR_SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CORR_SLICE_CONFIG) WORK_HOME=$(CORR_SLICE_WORK) FLOW_VARIANT=base \
  NUM_CORES=8 DONT_USE_CELLS='$(CORR_SLICE_DONT_USE)'

CORR_SLICE_PLACED ?= $(CORR_SLICE_RESULTS)/3_6_place_repair_timing.odb

.PHONY: corr_slice-synth corr_slice-constraints corr_slice-floorplan corr_slice-global-place corr_slice-place corr_slice-cts \
  corr_slice-global-route corr_slice-route corr_slice-final corr_slice-eco corr_slice-eco-apply corr_slice-final-views corr_slice-check \
  corr_slice-check-cases corr_slice-early-db corr_slice-picture corr_slice-report

corr_slice-synth:
	$(CORR_SLICE_ORFS) clean_synth
	$(CORR_SLICE_ORFS) synth
	$(CORR_SLICE_ORFS) run RUN_SCRIPT=$(CORR_SLICE_SCRIPTS)/corr_slice_synth_report.tcl RUN_LOG_NAME_STEM=synth_report

# a new flow SDC enters at the netlist's database
corr_slice-constraints:
	cp $(CORR_SLICE_ROOT)/constraints/corr_slice_flow.sdc $(CORR_SLICE_RESULTS)/1_2_yosys.sdc
	$(CORR_SLICE_ORFS) do-1_synth

corr_slice-floorplan:
	$(CORR_SLICE_ORFS) do-floorplan

# the continuous-integration flow stops after global placement with the
# chains stitched
corr_slice-global-place:
	$(CORR_SLICE_ORFS) do-3_1_place_gp_skip_io
	$(CORR_SLICE_ORFS) do-3_2_place_iop
	$(CORR_SLICE_ORFS) do-3_3_place_gp

# the clock tree starts from the repaired placement
corr_slice-place:
	$(CORR_SLICE_ORFS) do-place
	$(CORR_SLICE_ORFS) do-3_6_place_repair_timing
	cp $(CORR_SLICE_RESULTS)/3_6_place_repair_timing.odb $(CORR_SLICE_RESULTS)/3_place.odb

corr_slice-cts:
	$(CORR_SLICE_ORFS) do-cts

corr_slice-global-route:
	$(CORR_SLICE_ORFS) do-grt

corr_slice-route:
	$(CORR_SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

corr_slice-final:
	$(CORR_SLICE_ORFS) do-finish
	$(CORR_SLICE_ORFS) do-gds

# the last misses are mended on the routed database by threshold-voltage
# swaps, which leave the wires as they are; the result is the variant
# "closed", whose final report and GDS the stock steps write
CORR_SLICE_CLOSED = $(CORR_SLICE_WORK)/results/asap7/corr_slice/closed

corr_slice-eco:
	$(CORR_SLICE_ORFS) run RUN_SCRIPT=$(CORR_SLICE_SCRIPTS)/corr_slice_eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract \
	  CORR_SLICE_ECO_RESULTS=$(CORR_SLICE_CLOSED)
	$(CORR_SLICE_ORFS) run RUN_SCRIPT=$(CORR_SLICE_SCRIPTS)/corr_slice_eco.tcl RUN_LOG_NAME_STEM=eco \
	  CORR_SLICE_ECO_RESULTS=$(CORR_SLICE_CLOSED)
	$(MAKE) --no-print-directory corr_slice-eco-apply

# the swaps and the register files' one-row landings on a copy of the routed
# database, then its final report and GDS
corr_slice-eco-apply:
	$(CORR_SLICE_ORFS) run RUN_SCRIPT=$(CORR_SLICE_SCRIPTS)/corr_slice_eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply \
	  CORR_SLICE_ECO_RESULTS=$(CORR_SLICE_CLOSED)
	$(CORR_SLICE_ORFS) FLOW_VARIANT=closed do-6_report do-gds

# one ORFS step again, e.g. corr_slice-do-3_3_place_gp
corr_slice-do-%:
	$(CORR_SLICE_ORFS) do-$*

CORR_SLICE_REPORT = $(CORR_SLICE_ORFS) run RUN_SCRIPT=$(CORR_SLICE_SCRIPTS)/corr_slice_timing_report.tcl \
  CORR_SLICE_ODB=$(CORR_SLICE_PLACED)

corr_slice-report:
	$(CORR_SLICE_REPORT) RUN_LOG_NAME_STEM=report_flow CORR_SLICE_SDC=$(CORR_SLICE_ROOT)/constraints/corr_slice_flow.sdc
	$(CORR_SLICE_REPORT) RUN_LOG_NAME_STEM=report_func CORR_SLICE_SDC=$(CORR_SLICE_ROOT)/constraints/corr_slice_func.sdc

CORR_SLICE_CHECK = $(CORR_SLICE_ORFS) run RUN_SCRIPT=$(CORR_SLICE_SCRIPTS)/corr_slice_check.tcl \
  CORR_SLICE_ODB=$(CORR_SLICE_PLACED)
CORR_SLICE_TARGETS = $(CORR_SLICE_ORFS) run RUN_SCRIPT=$(CORR_SLICE_SCRIPTS)/corr_slice_targets.tcl \
  CORR_SLICE_ODB=$(CORR_SLICE_PLACED)

corr_slice-check:
	$(CORR_SLICE_CHECK) RUN_LOG_NAME_STEM=check_flow CORR_SLICE_SDC=$(CORR_SLICE_ROOT)/constraints/corr_slice_flow.sdc
	$(CORR_SLICE_CHECK) RUN_LOG_NAME_STEM=check_func CORR_SLICE_SDC=$(CORR_SLICE_ROOT)/constraints/corr_slice_func.sdc
	$(CORR_SLICE_CHECK) RUN_LOG_NAME_STEM=check_shift CORR_SLICE_SDC=$(CORR_SLICE_ROOT)/constraints/corr_slice_shift.sdc \
	  CORR_SLICE_NAMES_ONLY=1
	$(CORR_SLICE_TARGETS) RUN_LOG_NAME_STEM=check_targets

# each check must fail on its bad case
corr_slice-check-cases:
	! $(CORR_SLICE_CHECK) RUN_LOG_NAME_STEM=case_unmatched CORR_SLICE_SDC=$(CORR_SLICE_CASES)/corr_slice_unmatched.sdc
	! $(CORR_SLICE_CHECK) RUN_LOG_NAME_STEM=case_unconstrained CORR_SLICE_SDC=$(CORR_SLICE_CASES)/corr_slice_unconstrained.sdc
	! $(CORR_SLICE_CHECK) RUN_LOG_NAME_STEM=case_macro_overlap CORR_SLICE_SDC=$(CORR_SLICE_ROOT)/constraints/corr_slice_func.sdc \
	  CORR_SLICE_CASE=$(CORR_SLICE_CASES)/corr_slice_macro_overlap.tcl
	! $(CORR_SLICE_CHECK) RUN_LOG_NAME_STEM=case_supply_open CORR_SLICE_SDC=$(CORR_SLICE_ROOT)/constraints/corr_slice_func.sdc \
	  CORR_SLICE_CASE=$(CORR_SLICE_CASES)/corr_slice_supply_open.tcl
	! $(CORR_SLICE_TARGETS) RUN_LOG_NAME_STEM=case_targets CORR_SLICE_CASE=$(CORR_SLICE_CASES)/corr_slice_targets_bad.tcl
	@echo "corr_slice-check-cases: each check failed on its bad case"

corr_slice-early-db:
	signoff run signoff/corr_slice.toml --early $(CORR_SLICE_PLACED)

CORR_SLICE_PICTURE ?= $(CORR_SLICE_WORK)/corr_slice_placed.png

corr_slice-picture:
	$(CORR_SLICE_ORFS) run RUN_SCRIPT=$(CORR_SLICE_SCRIPTS)/corr_slice_picture.tcl \
	  CORR_SLICE_ODB=$(CORR_SLICE_PLACED) CORR_SLICE_PICTURE=$(CORR_SLICE_PICTURE)

# timing views and abstract for the top, one corner a session
CORR_SLICE_VIEWS ?= $(CORR_SLICE_WORK)/views
CORR_SLICE_VIEW_SOURCE ?= $(CORR_SLICE_PLACED)
CORR_SLICE_VIEW_PARASITICS ?= placement

corr_slice-views:
	for corner in SS TT FF; do \
	  $(CORR_SLICE_ORFS) run RUN_SCRIPT=$(CORR_SLICE_SCRIPTS)/corr_slice_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORR_SLICE_ODB=$(CORR_SLICE_VIEW_SOURCE) CORR_SLICE_VIEWS=$(CORR_SLICE_VIEWS) \
	    CORR_SLICE_VIEW_CORNER=$$corner CORR_SLICE_VIEW_PARASITICS=$(CORR_SLICE_VIEW_PARASITICS) || exit 1; \
	done

# hand-off views from the routed partition, with extracted parasitics
corr_slice-final-views:
	$(MAKE) --no-print-directory corr_slice-views CORR_SLICE_VIEW_SOURCE=$(CORR_SLICE_CLOSED)/6_final.odb \
	  CORR_SLICE_VIEW_PARASITICS=extracted
