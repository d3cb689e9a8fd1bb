EFATE_CORR_VARIANT ?= base
EFATE_CORR_WORK = $(CURDIR)/build/efate_corr
EFATE_CORR_VIEWS ?= $(CURDIR)/build/corr_slice/views
EFATE_CORR_RESULTS = $(EFATE_CORR_WORK)/results/asap7/efate_corr/$(EFATE_CORR_VARIANT)

# the platform sets DONT_USE_CELLS itself, so the list goes on the command
# line; DFFHQx4 has no scan twin, while DFFHQN has SDFH
EFATE_CORR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

EFATE_CORR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/efate_corr/config.mk \
	WORK_HOME=$(EFATE_CORR_WORK) \
	FLOW_VARIANT=$(EFATE_CORR_VARIANT) \
	CORR_SLICE_VIEWS=$(EFATE_CORR_VIEWS) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(EFATE_CORR_DONT_USE)' \
	$(EFATE_CORR_ARGS)

.PHONY: efate_corr-synth efate_corr-floorplan efate_corr-place efate_corr-image

# each target reruns its own stage and builds the earlier ones only if missing
efate_corr-synth:
	$(EFATE_CORR_FLOW) clean_synth
	$(EFATE_CORR_FLOW) synth

efate_corr-floorplan:
	$(EFATE_CORR_FLOW) synth
	$(EFATE_CORR_FLOW) do-floorplan

efate_corr-place:
	$(EFATE_CORR_FLOW) floorplan
	$(EFATE_CORR_FLOW) do-place
	$(EFATE_CORR_FLOW) do-3_6_place_repair_timing

efate_corr-image:
	$(EFATE_CORR_FLOW) place
	EFATE_CORR_ODB=$(EFATE_CORR_RESULTS)/3_6_place_repair_timing.odb \
	EFATE_CORR_IMAGE=$(EFATE_CORR_WORK)/efate_corr_$(EFATE_CORR_VARIANT)_place.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit -threads 4 \
		$(CURDIR)/flow/scripts/top_image.tcl

efate_corr-report:
	$(EFATE_CORR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_timing_report.tcl RUN_LOG_NAME_STEM=report_func \
	  EFATE_CORR_ODB=$(EFATE_CORR_RESULTS)/3_6_place_repair_timing.odb EFATE_CORR_SDC=$(CURDIR)/constraints/efate_corr_func.sdc
