KIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_HOOKS = $(KIT_ROOT)/flow/scripts
KIT_THREADS ?= 4

# the partition's closed layout is reworked in its own work folder: the
# closed variant is the start, the ECO writes the variant "kit"
KIT_WORK ?= $(KIT_ROOT)/build/corr_slice
KIT_START_VARIANT ?= closed
KIT_VARIANT ?= kit
KIT_FOLDER = $(KIT_WORK)/kit
KIT_SLICE_START = $(KIT_WORK)/results/asap7/corr_slice/$(KIT_START_VARIANT)
KIT_SLICE_RESULTS = $(KIT_WORK)/results/asap7/corr_slice/$(KIT_VARIANT)
KIT_VIEWS ?= $(KIT_WORK)/views_kit
KIT_SIGNOFF_OUT ?= $(KIT_ROOT)/build/signoff/corr_slice_eco

# the top's closed layout, with the partition's ECO views
KIT_TOP_WORK ?= $(KIT_ROOT)/build/efate_corr
KIT_TOP_START_VARIANT ?= base
KIT_TOP_FOLDER = $(KIT_TOP_WORK)/kit
KIT_TOP_START = $(KIT_TOP_WORK)/results/asap7/efate_corr/$(KIT_TOP_START_VARIANT)
KIT_TOP_RESULTS = $(KIT_TOP_WORK)/results/asap7/efate_corr/$(KIT_VARIANT)
KIT_TOP_SIGNOFF_OUT ?= $(KIT_ROOT)/build/signoff/efate_corr_eco

# ps; the slower twin of a replacement is taken only where setup through
# it keeps 10 ps, as in the kit trial, and hold is repaired only where it
# fails. Replacements and repairs keep every footprint and add no cell, so
# that no wire is routed again: on the closed partition the router also
# redrew the clock trunks around 48 rerouted nets, and sign-off then read
# setup 6.6 ps worse than the ECO. KIT_KEEP_FOOTPRINTS=0 with the move
# sizeup opens the other drives, which the route step then serves
KIT_KEEP_FOOTPRINTS ?= 1
KIT_SETUP_MOVES ?= vt_swap
KIT_SETTINGS = KIT_HOOKS=$(KIT_HOOKS) KIT_SETUP_MARGIN=5 KIT_SLOW_TWIN_MARGIN=10 KIT_HOLD_MARGIN=0 \
  KIT_KEEP_FOOTPRINTS=$(KIT_KEEP_FOOTPRINTS) KIT_SETUP_MOVES=$(KIT_SETUP_MOVES) KIT_CLOCK_SLEW=58 \
  KIT_SWAP_HOLD_FLOOR=1 KIT_SLEW_LIMIT=320 KIT_HOLD_BUFFER=BUFx2_ASAP7_75t_R

# on the partition, repair_design's only change was a buffer at the
# code_block[7] input pin for its 125 um net to the west edge, over the slew
# limit with the updated wire capacitance. Routed again, that net shorted
# an unchanged long net in the west strip, and with the strips closed to it
# a net of the interpolator, through two rounds of fresh guides each (three
# runs, runs/corr_slice_kit_eco.rst). The partition's ECO therefore adds
# no cell; the route step takes that net from M3 to M5 instead, on guides
# of its own (corr_slice_kit_route_pre.tcl)
KIT_SLICE_REPAIR_DESIGN ?= 0

# the banned cells join the flow's don't-use list, and the updated rules
# serve the layer RC of every step and the final extraction
define KIT_ORFS
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(KIT_THREADS) FLOW_VARIANT=$(KIT_VARIANT) \
  DONT_USE_CELLS="$(2) $$(cat $(1)/banned.txt)" RCX_RULES=$(1)/rc/rcx_patterns.rules \
  LAYER_PARASITICS_FILE=$(1)/rc/set_rc.tcl KIT_FOLDER=$(1) KIT_BANNED=$(1)/banned.txt \
  KIT_ALTERNATIVES=$(1)/alternatives.txt $(KIT_SETTINGS)
endef

KIT_SLICE_ORFS = $(call KIT_ORFS,$(KIT_FOLDER),$(CORR_SLICE_DONT_USE)) \
  DESIGN_CONFIG=$(KIT_ROOT)/flow/corr_slice/config.mk WORK_HOME=$(KIT_WORK) \
  KIT_SDC=$(KIT_ROOT)/constraints/corr_slice_func.sdc KIT_START=$(KIT_SLICE_START)/6_final.odb \
  KIT_START_SDC=$(KIT_SLICE_START)/6_1_fill.sdc KIT_PRE_ROUTE_TCL=$(KIT_HOOKS)/corr_slice_kit_route_pre.tcl \
  KIT_REPAIR_DESIGN=$(KIT_SLICE_REPAIR_DESIGN)

KIT_TOP_ORFS = $(call KIT_ORFS,$(KIT_TOP_FOLDER),$(EFATE_CORR_DONT_USE)) KIT_REPAIR_DESIGN=1 \
  DESIGN_CONFIG=$(KIT_ROOT)/flow/efate_corr/config.mk WORK_HOME=$(KIT_TOP_WORK) CORR_SLICE_VIEWS=$(KIT_VIEWS) \
  KIT_SDC=$(KIT_ROOT)/constraints/efate_corr_func.sdc KIT_START=$(KIT_TOP_START)/6_final.odb \
  KIT_START_SDC=$(KIT_TOP_START)/6_1_fill.sdc KIT_PRE_ROUTE_TCL=$(KIT_HOOKS)/top_grt_pre.tcl KIT_ROUTE_AS_CORE=corr_slice \
  KIT_TYPICAL_LIBS=$(KIT_VIEWS)/corr_slice_TT.lib ADDITIONAL_GDS=$(KIT_SLICE_RESULTS)/6_final.gds

.PHONY: kit-rules corr_slice-kit-eco corr_slice-kit-hold corr_slice-kit-swap corr_slice-kit-views corr_slice-kit-signoff efate_corr-kit-eco \
  efate_corr-kit-swap efate_corr-kit-signoff

# the banned list with each cell's alternatives, and the updated rules
kit-rules:
	mkdir -p $(KIT_RULES_FOLDER)
	$(PYTHON) $(KIT_ROOT)/scripts/kit/banned_cells.py --spec $(KIT_ROOT)/doc/specification.rst \
	  --write $(KIT_RULES_FOLDER)/banned.txt --alternatives $(KIT_RULES_FOLDER)/alternatives.txt
	$(PYTHON) $(KIT_ROOT)/scripts/kit/scale_rc.py $(KIT_RULES_FOLDER)/rc
	$(PYTHON) $(KIT_ROOT)/scripts/kit/check_rc.py $(KIT_RULES_FOLDER)/rc --work $(KIT_RULES_FOLDER)/check_rc

# a database's wires extracted with the updated rules, by default the
# start's
define KIT_EXTRACT
KIT_DB=$(1) KIT_RULES=$(2)/rc/rcx_patterns.rules KIT_SPEF=$(2)/$(or $(3),start).spef \
  openroad -exit -no_splash -no_init -threads $(KIT_THREADS) $(KIT_ROOT)/scripts/kit/extract.tcl \
  > $(2)/extract_$(or $(3),start).log 2>&1
endef

# replacement, then repair at SS and FF in a session of its own, since the
# resizer stopped on the replacements' swaps (EST-0104), the clock leaves
# at TT, and the changed nets routed again. The result is the variant's
# 6_1_fill, whose final report and GDS the stock steps write with the
# updated rules
corr_slice-kit-eco:
	$(MAKE) --no-print-directory kit-rules KIT_RULES_FOLDER=$(KIT_FOLDER)
	$(call KIT_EXTRACT,$(KIT_SLICE_START)/6_final.odb,$(KIT_FOLDER))
	$(KIT_SLICE_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_replace.tcl RUN_LOG_NAME_STEM=kit_1_replace
	$(KIT_SLICE_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_repair.tcl RUN_LOG_NAME_STEM=kit_2_repair
	$(KIT_SLICE_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_apply.tcl RUN_LOG_NAME_STEM=kit_2_apply
	$(KIT_SLICE_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_clock.tcl RUN_LOG_NAME_STEM=kit_3_clock CORNERS=typical
	$(KIT_SLICE_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_route.tcl RUN_LOG_NAME_STEM=kit_4_route
	$(MAKE) --no-print-directory corr_slice-kit-hold
	$(MAKE) --no-print-directory corr_slice-kit-swap

# hold on the routed ECO's own extraction: buffers where the route made a
# path too fast (the code_block[7] input on M5), and their nets routed
corr_slice-kit-hold:
	$(call KIT_EXTRACT,$(KIT_SLICE_RESULTS)/kit_4_route.odb,$(KIT_FOLDER),routed)
	$(KIT_SLICE_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_hold.tcl RUN_LOG_NAME_STEM=kit_4_hold
	$(KIT_SLICE_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_route.tcl RUN_LOG_NAME_STEM=kit_4_route_hold \
	  KIT_ROUTE_FROM=kit_4_hold KIT_ROUTE_LIST=hold_nets.txt KIT_ROUTE_HOOK_NETS=0

# threshold-voltage swaps on the routed ECO's own extraction, which need no
# route, then the stock final report and GDS
corr_slice-kit-swap:
	$(call KIT_EXTRACT,$(KIT_SLICE_RESULTS)/kit_4_route.odb,$(KIT_FOLDER),routed)
	$(KIT_SLICE_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_swap.tcl RUN_LOG_NAME_STEM=kit_5_swap
	$(KIT_SLICE_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_swap_apply.tcl RUN_LOG_NAME_STEM=kit_5_apply
	$(KIT_SLICE_ORFS) do-6_report do-gds

# hand-off views, one corner a session, extracted with the updated rules
corr_slice-kit-views:
	for corner in SS TT FF; do \
	  $(KIT_SLICE_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/corr_slice_views.tcl RUN_LOG_NAME_STEM=kit_views_$$corner \
	    CORR_SLICE_ODB=$(KIT_SLICE_RESULTS)/6_final.odb CORR_SLICE_VIEWS=$(KIT_VIEWS) \
	    CORR_SLICE_VIEW_CORNER=$$corner CORR_SLICE_VIEW_PARASITICS=extracted || exit 1; \
	done

corr_slice-kit-signoff:
	signoff run signoff/corr_slice_eco.toml -D work=$(KIT_WORK) -j $(KIT_THREADS) $(SIGNOFF_FLAGS) --out $(KIT_SIGNOFF_OUT)

# the top's sessions load the slow corner alone: with both loaded, its
# divided register clock took the slow latency at the fast corner too, and
# the closed top's start read -249 ps of setup at SS and -200 ps of hold at
# FF, against -5.9 ps of setup with the slow corner alone. Its hold at FF
# is left to sign-off
efate_corr-kit-eco:
	$(MAKE) --no-print-directory kit-rules KIT_RULES_FOLDER=$(KIT_TOP_FOLDER)
	$(call KIT_EXTRACT,$(KIT_TOP_START)/6_final.odb,$(KIT_TOP_FOLDER))
	$(KIT_TOP_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_replace.tcl RUN_LOG_NAME_STEM=kit_1_replace CORNERS=slow
	$(KIT_TOP_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_repair.tcl RUN_LOG_NAME_STEM=kit_2_repair CORNERS=slow
	$(KIT_TOP_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_apply.tcl RUN_LOG_NAME_STEM=kit_2_apply
	$(KIT_TOP_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_clock.tcl RUN_LOG_NAME_STEM=kit_3_clock CORNERS=typical
	$(KIT_TOP_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_route.tcl RUN_LOG_NAME_STEM=kit_4_route
	$(MAKE) --no-print-directory efate_corr-kit-swap

efate_corr-kit-swap:
	$(call KIT_EXTRACT,$(KIT_TOP_RESULTS)/kit_4_route.odb,$(KIT_TOP_FOLDER),routed)
	$(KIT_TOP_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_swap.tcl RUN_LOG_NAME_STEM=kit_5_swap CORNERS=slow
	$(KIT_TOP_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_swap_apply.tcl RUN_LOG_NAME_STEM=kit_5_apply
	$(KIT_TOP_ORFS) do-6_report do-gds

efate_corr-kit-signoff:
	signoff run signoff/efate_corr_eco.toml -D work=$(KIT_TOP_WORK) -D partition=$(KIT_WORK) -D views=$(KIT_VIEWS) \
	  -j $(KIT_THREADS) $(SIGNOFF_FLAGS) --out $(KIT_TOP_SIGNOFF_OUT)

# one session of the ECO again, e.g. corr_slice-kit-run-kit_eco_route
corr_slice-kit-run-%:
	$(KIT_SLICE_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/$*.tcl RUN_LOG_NAME_STEM=$* $(KIT_RUN_ARGS)

# one stock step on the variant again, e.g. corr_slice-kit-do-gds
corr_slice-kit-do-%:
	$(KIT_SLICE_ORFS) do-$*

efate_corr-kit-run-%:
	$(KIT_TOP_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/$*.tcl RUN_LOG_NAME_STEM=$* $(KIT_RUN_ARGS)

efate_corr-kit-do-%:
	$(KIT_TOP_ORFS) do-$*
