EFATE_CORR_VARIANT ?= base
EFATE_CORR_WORK = $(CURDIR)/build/efate_corr
EFATE_CORR_VIEWS ?= $(CURDIR)/build/corr_slice/views
EFATE_CORR_RESULTS = $(EFATE_CORR_WORK)/results/asap7/efate_corr/$(EFATE_CORR_VARIANT)

# the platform sets DONT_USE_CELLS itself, so the list goes on the command
# line; DFFHQx4 has no scan twin, while DFFHQN has SDFH, which stays free
# for sizing after the swap
EFATE_CORR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

EFATE_CORR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/efate_corr/config.mk \
	WORK_HOME=$(EFATE_CORR_WORK) \
	FLOW_VARIANT=$(EFATE_CORR_VARIANT) \
	CORR_SLICE_VIEWS=$(EFATE_CORR_VIEWS) \
	NUM_CORES=6 \
	DONT_USE_CELLS='$(EFATE_CORR_DONT_USE)' \
	$(EFATE_CORR_ARGS)

.PHONY: efate_corr-synth efate_corr-floorplan efate_corr-place efate_corr-cts efate_corr-global-route \
  efate_corr-grt-repair efate_corr-route efate_corr-final efate_corr-image efate_corr-picture efate_corr-report

# each target reruns its own stage and builds the earlier ones only if missing
efate_corr-synth:
	$(EFATE_CORR_FLOW) clean_synth
	$(EFATE_CORR_FLOW) synth

efate_corr-floorplan:
	$(EFATE_CORR_FLOW) synth
	$(EFATE_CORR_FLOW) do-floorplan

# the clock tree starts from the repaired placement
efate_corr-place:
	$(EFATE_CORR_FLOW) floorplan
	$(EFATE_CORR_FLOW) do-place
	$(EFATE_CORR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing
	cp $(EFATE_CORR_RESULTS)/3_6_place_repair_timing.odb $(EFATE_CORR_RESULTS)/3_place.odb

# the register domain is balanced in a session of the slow corner alone,
# and hold into and out of it is repaired in one of the fast corner alone,
# where its latency is right
efate_corr-cts:
	$(EFATE_CORR_FLOW) do-cts
	$(EFATE_CORR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_cts_balance.tcl RUN_LOG_NAME_STEM=4_1_cts_balance CORNERS=slow
	$(EFATE_CORR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_cts_hold.tcl RUN_LOG_NAME_STEM=4_2_cts_hold CORNERS=fast
	$(EFATE_CORR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_cts_hold_shift.tcl RUN_LOG_NAME_STEM=4_3_cts_hold_shift CORNERS=fast
	$(EFATE_CORR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_cts_setup.tcl RUN_LOG_NAME_STEM=4_4_cts_setup CORNERS=slow
	$(EFATE_CORR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_cts_hold.tcl RUN_LOG_NAME_STEM=4_5_cts_hold CORNERS=fast \
	  EFATE_CORR_HOLD_ALL=1
	cp $(EFATE_CORR_RESULTS)/4_5_cts_hold.odb $(EFATE_CORR_RESULTS)/4_cts.odb

# the router and the clock balance on its parasitics in a step of the
# project's own, at the slow corner alone (top_global_route.tcl), then the
# repair on the router's parasitics one corner and mode a session: setup at
# SS, hold at FF in func and in shift, setup at SS again with the hold
# buffers kept, and hold at SS in func, where paths from the partitions'
# outputs miss once the views' early arcs are derated. Detailed routing
# reads the last session's database and guides
EFATE_CORR_GRT_REPAIR = $(EFATE_CORR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_grt_repair.tcl

efate_corr-global-route:
	$(EFATE_CORR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_global_route.tcl RUN_LOG_NAME_STEM=5_1_grt CORNERS=slow

efate_corr-grt-repair:
	$(EFATE_CORR_GRT_REPAIR) RUN_LOG_NAME_STEM=5_1_1_grt_setup CORNERS=slow EFATE_CORR_GRT_MODE=func \
	  EFATE_CORR_GRT_CHECK=setup EFATE_CORR_GRT_DESIGN=1 EFATE_CORR_GRT_FROM=5_1_0_grt EFATE_CORR_GRT_TO=5_1_1_grt_setup
	$(EFATE_CORR_GRT_REPAIR) RUN_LOG_NAME_STEM=5_1_2_grt_hold CORNERS=fast EFATE_CORR_GRT_MODE=func \
	  EFATE_CORR_GRT_CHECK=hold EFATE_CORR_GRT_SLACK=5_1_1_grt_setup EFATE_CORR_GRT_FROM=5_1_1_grt_setup \
	  EFATE_CORR_GRT_TO=5_1_2_grt_hold
	$(EFATE_CORR_GRT_REPAIR) RUN_LOG_NAME_STEM=5_1_3_grt_hold_shift CORNERS=fast EFATE_CORR_GRT_MODE=shift \
	  EFATE_CORR_GRT_CHECK=hold EFATE_CORR_GRT_FROM=5_1_2_grt_hold EFATE_CORR_GRT_TO=5_1_3_grt_hold_shift
	$(EFATE_CORR_GRT_REPAIR) RUN_LOG_NAME_STEM=5_1_4_grt_setup CORNERS=slow EFATE_CORR_GRT_MODE=func \
	  EFATE_CORR_GRT_CHECK=setup EFATE_CORR_GRT_DESIGN=0 EFATE_CORR_GRT_FROM=5_1_3_grt_hold_shift \
	  EFATE_CORR_GRT_TO=5_1_4_grt_setup
	$(EFATE_CORR_GRT_REPAIR) RUN_LOG_NAME_STEM=5_1_5_grt_hold_slow CORNERS=slow EFATE_CORR_GRT_MODE=func \
	  EFATE_CORR_GRT_CHECK=hold EFATE_CORR_GRT_SLACK=5_1_4_grt_setup EFATE_CORR_GRT_SETUP_MARGIN=5 \
	  EFATE_CORR_GRT_FROM=5_1_4_grt_setup EFATE_CORR_GRT_TO=5_1_5_grt_hold_slow
	cp $(EFATE_CORR_RESULTS)/5_1_5_grt_hold_slow.odb $(EFATE_CORR_RESULTS)/5_1_grt.odb

efate_corr-route:
	$(EFATE_CORR_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

efate_corr-final:
	$(EFATE_CORR_FLOW) do-finish
	$(EFATE_CORR_FLOW) do-gds

# one ORFS step again, e.g. efate_corr-do-5_1_grt
efate_corr-do-%:
	$(EFATE_CORR_FLOW) do-$*

efate_corr-image:
	EFATE_CORR_ODB=$(EFATE_CORR_RESULTS)/3_6_place_repair_timing.odb \
	EFATE_CORR_IMAGE=$(EFATE_CORR_WORK)/efate_corr_$(EFATE_CORR_VARIANT)_place.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit -threads 4 \
		$(CURDIR)/flow/scripts/top_image.tcl

# the routed top: cells, macros and signal and clock wires, without supply
efate_corr-picture:
	EFATE_CORR_ODB=$(EFATE_CORR_RESULTS)/6_final.odb \
	EFATE_CORR_IMAGE=$(EFATE_CORR_WORK)/efate_corr_$(EFATE_CORR_VARIANT)_routed.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit -threads 4 \
		$(CURDIR)/flow/scripts/top_picture.tcl

efate_corr-report:
	$(EFATE_CORR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_timing_report.tcl RUN_LOG_NAME_STEM=report_func \
	  EFATE_CORR_ODB=$(EFATE_CORR_RESULTS)/3_6_place_repair_timing.odb EFATE_CORR_SDC=$(CURDIR)/constraints/efate_corr_func.sdc

# clock arrivals, skew, clock-pin slew and slack, one corner a session
EFATE_CORR_CLOCK_ODB ?= $(EFATE_CORR_RESULTS)/4_cts.odb
EFATE_CORR_CLOCK_PARASITICS ?= placement

efate_corr-clock-report:
	for corner in SS TT FF; do \
	  $(EFATE_CORR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_clock_report.tcl RUN_LOG_NAME_STEM=clock_$$corner \
	    EFATE_CORR_CORNER=$$corner EFATE_CORR_ODB=$(EFATE_CORR_CLOCK_ODB) EFATE_CORR_SDC=$(CURDIR)/constraints/efate_corr_func.sdc \
	    EFATE_CORR_PARASITICS=$(EFATE_CORR_CLOCK_PARASITICS) || exit 1; \
	done

# repair with the routed parasitics, one corner a session: slew,
# capacitance and setup at SS, slew and capacitance at FF with a 10% slew
# margin (the loads that repair_design leaves over it split off behind a
# buffer) and hold at FF in the mission mode, hold at FF in the shift mode,
# and setup and then hold at SS with the hold buffers kept. The hold
# margin covers the step from the sessions' estimates to the routed result
# (up to 7.6 ps at FF, with the register roots' swap). The changed nets
# are routed again, and the result takes the place of 5_route for the final
# step. Each run starts again from the route's 5_3_fillcell.
EFATE_CORR_ECO_RUN = $(EFATE_CORR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts

# the bus register roots brought to their stages' data flops by Vt twins of
# their delay cells, on the routed result's own extraction
define EFATE_CORR_ECO_CLOCKS
$(EFATE_CORR_ECO_RUN)/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_routed_extract \
	  EFATE_CORR_ECO_ODB=5_4_eco.odb EFATE_CORR_ECO_SPEF=5_4_eco_routed.spef
	$(EFATE_CORR_ECO_RUN)/top_eco_clock_swap.tcl RUN_LOG_NAME_STEM=5_4_5_eco_clocks CORNERS=slow \
	  EFATE_CORR_ECO_FROM=5_4_eco EFATE_CORR_ECO_PARASITICS=5_4_eco_routed EFATE_CORR_ECO_TO=5_4_5_eco_clocks
endef

.PHONY: efate_corr-eco efate_corr-eco-clocks
efate_corr-eco-clocks:
	$(EFATE_CORR_ECO_CLOCKS)
	cp $(EFATE_CORR_RESULTS)/5_4_5_eco_clocks.odb $(EFATE_CORR_RESULTS)/5_route.odb

efate_corr-eco:
	$(EFATE_CORR_ECO_RUN)/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  EFATE_CORR_ECO_ODB=5_3_fillcell.odb EFATE_CORR_ECO_SPEF=5_4_eco.spef
	$(EFATE_CORR_ECO_RUN)/top_eco_setup.tcl RUN_LOG_NAME_STEM=5_4_1_eco_setup CORNERS=slow \
	  EFATE_CORR_ECO_FROM=5_3_fillcell EFATE_CORR_ECO_PARASITICS=5_4_eco EFATE_CORR_ECO_TO=5_4_1_eco_setup \
	  EFATE_CORR_ECO_DESIGN=1 EFATE_CORR_ECO_HOLD=0
	$(EFATE_CORR_ECO_RUN)/top_eco_hold.tcl RUN_LOG_NAME_STEM=5_4_2_eco_hold CORNERS=fast HOLD_SLACK_MARGIN=10 \
	  EFATE_CORR_ECO_FROM=5_4_1_eco_setup EFATE_CORR_ECO_TO=5_4_2_eco_hold EFATE_CORR_ECO_MODE=func \
	  EFATE_CORR_ECO_SLACK=5_4_1_eco_setup EFATE_CORR_ECO_DESIGN=1 EFATE_CORR_ECO_FAST_SLEW_MARGIN=10
	$(EFATE_CORR_ECO_RUN)/top_eco_hold.tcl RUN_LOG_NAME_STEM=5_4_3_eco_hold_shift CORNERS=fast HOLD_SLACK_MARGIN=10 \
	  EFATE_CORR_ECO_FROM=5_4_2_eco_hold EFATE_CORR_ECO_TO=5_4_3_eco_hold_shift EFATE_CORR_ECO_MODE=shift \
	  EFATE_CORR_ECO_DESIGN=0
	$(EFATE_CORR_ECO_RUN)/top_eco_setup.tcl RUN_LOG_NAME_STEM=5_4_4_eco_setup CORNERS=slow HOLD_SLACK_MARGIN=10 \
	  EFATE_CORR_ECO_FROM=5_4_3_eco_hold_shift EFATE_CORR_ECO_PARASITICS=5_4_3_eco_hold_shift \
	  EFATE_CORR_ECO_TO=5_4_4_eco_setup EFATE_CORR_ECO_DESIGN=0 EFATE_CORR_ECO_HOLD=1
	$(EFATE_CORR_ECO_RUN)/top_eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route EFATE_CORR_ECO_FROM=5_4_4_eco_setup
	$(EFATE_CORR_ECO_RUN)/top_eco_drc_route.tcl RUN_LOG_NAME_STEM=5_4_eco_drc_route
	$(EFATE_CORR_ECO_CLOCKS)
	cp $(EFATE_CORR_RESULTS)/5_4_5_eco_clocks.odb $(EFATE_CORR_RESULTS)/5_route.odb
	cp $(EFATE_CORR_RESULTS)/5_1_grt.sdc $(EFATE_CORR_RESULTS)/5_route.sdc

# the routed result extracted again and timed one corner and one mode a
# session, as sign-off reads it
EFATE_CORR_ECO_REPORT_ODB ?= 5_4_eco.odb

# hand-off views of the routed top, one corner a session, from the
# mission mode's constraints
EFATE_CORR_VIEW_FOLDER ?= $(EFATE_CORR_WORK)/views

.PHONY: efate_corr-views
efate_corr-views:
	rm -f $(EFATE_CORR_VIEW_FOLDER)/efate_corr.spef
	for corner in SS TT FF; do \
	  $(EFATE_CORR_ECO_RUN)/top_views.tcl RUN_LOG_NAME_STEM=views_$$corner EFATE_CORR_VIEW_CORNER=$$corner \
	    EFATE_CORR_VIEW_FOLDER=$(EFATE_CORR_VIEW_FOLDER) EFATE_CORR_VIEW_SDC=$(CURDIR)/constraints/efate_corr_func.sdc || exit 1; \
	done

.PHONY: efate_corr-eco-report
efate_corr-eco-report:
	$(EFATE_CORR_ECO_RUN)/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_report_extract \
	  EFATE_CORR_ECO_ODB=$(EFATE_CORR_ECO_REPORT_ODB) EFATE_CORR_ECO_SPEF=$(basename $(EFATE_CORR_ECO_REPORT_ODB))_extracted.spef
	for corner in SS FF TT; do \
	  for mode in func shift; do \
	    $(EFATE_CORR_ECO_RUN)/top_eco_report.tcl RUN_LOG_NAME_STEM=5_4_eco_report_$${corner}_$$mode \
	      EFATE_CORR_CORNER=$$corner EFATE_CORR_ECO_ODB=$(EFATE_CORR_ECO_REPORT_ODB) \
	      EFATE_CORR_ECO_SPEF=$(basename $(EFATE_CORR_ECO_REPORT_ODB))_extracted.spef \
	      EFATE_CORR_ECO_SDC=$(CURDIR)/constraints/efate_corr_$$mode.sdc || exit 1; \
	  done; \
	done
