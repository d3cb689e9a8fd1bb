IRQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
IRQ_SOURCES ?= $(IRQ_ROOT)/build/irq/src

.PHONY: irq-sources

# the released sources with the interrupt ECO's patches, in a copy
irq-sources:
	rm -rf $(IRQ_SOURCES)
	mkdir -p $(IRQ_SOURCES)
	cp -r $(IRQ_ROOT)/rtl $(IRQ_ROOT)/tb $(IRQ_ROOT)/model $(IRQ_SOURCES)/
	for patch in $(IRQ_ROOT)/eco/*.patch; do patch -s -p1 -d $(IRQ_SOURCES) < $$patch || exit 1; done

# the patched RTL synthesized with the closure's settings and the updated
# kit's don't-use list, as the reference for equivalence
IRQ_WORK ?= $(IRQ_ROOT)/build/irq
IRQ_TOP_WORK ?= $(IRQ_ROOT)/build/efate_corr
IRQ_SLICE_VIEWS ?= $(IRQ_ROOT)/build/corr_slice/views_kit
IRQ_FOLDER = $(IRQ_TOP_WORK)/irq
IRQ_VERILOG = $(sort $(wildcard $(IRQ_SOURCES)/rtl/top/*.sv)) $(sort $(wildcard $(IRQ_SOURCES)/rtl/common/*.sv))

.PHONY: irq-rules irq-synth
irq-rules:
	$(MAKE) --no-print-directory kit-rules KIT_RULES_FOLDER=$(IRQ_FOLDER)

irq-synth:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(IRQ_ROOT)/flow/efate_corr/config.mk \
	  WORK_HOME=$(IRQ_WORK)/synth FLOW_VARIANT=irq CORR_SLICE_VIEWS=$(IRQ_SLICE_VIEWS) NUM_CORES=4 \
	  VERILOG_FILES="$(IRQ_VERILOG)" DONT_USE_CELLS="$(EFATE_CORR_DONT_USE) $$(tr "\n" " " < $(IRQ_FOLDER)/banned.txt)" \
	  clean_synth synth

# the netlist patch: the new logic mapped on its own, then placed into the
# kit-update top's final database in the variant "irq"
IRQ_TERMS = $(IRQ_WORK)/terms
IRQ_DONT_USE = $(EFATE_CORR_DONT_USE) $$(tr "\n" " " < $(IRQ_FOLDER)/banned.txt)
IRQ_START = $(IRQ_TOP_WORK)/results/asap7/efate_corr/$(KIT_VARIANT)
IRQ_RESULTS = $(IRQ_TOP_WORK)/results/asap7/efate_corr/irq
IRQ_THREADS ?= 8
IRQ_ORFS = $(call KIT_ORFS,$(IRQ_FOLDER),$(EFATE_CORR_DONT_USE)) FLOW_VARIANT=irq NUM_CORES=$(IRQ_THREADS) KIT_REPAIR_DESIGN=1 \
  DESIGN_CONFIG=$(IRQ_ROOT)/flow/efate_corr/config.mk WORK_HOME=$(IRQ_TOP_WORK) CORR_SLICE_VIEWS=$(IRQ_SLICE_VIEWS) \
  KIT_SDC=$(IRQ_ROOT)/constraints/efate_corr_func.sdc KIT_START=$(IRQ_START)/6_final.odb \
  KIT_START_SDC=$(IRQ_START)/6_1_fill.sdc KIT_PRE_ROUTE_TCL=$(KIT_HOOKS)/top_grt_pre.tcl KIT_ROUTE_AS_CORE=corr_slice \
  KIT_TYPICAL_LIBS=$(IRQ_SLICE_VIEWS)/corr_slice_TT.lib ADDITIONAL_GDS=$(KIT_SLICE_RESULTS)/6_final.gds \
  IRQ_START=$(IRQ_START)/6_final.odb IRQ_LISTING=$(IRQ_TERMS)/irq_terms_listing.tcl

.PHONY: irq-terms irq-eco irq-patch irq-hold irq-route irq-signoff

irq-terms:
	mkdir -p $(IRQ_TERMS)
	IRQ_DONT_USE="$(IRQ_DONT_USE)" IRQ_TERMS_RTL=$(IRQ_ROOT)/eco/irq_terms.v IRQ_TERMS_JSON=$(IRQ_TERMS)/irq_terms.json \
	  yosys -q -c $(IRQ_ROOT)/flow/scripts/irq_terms.tcl -l $(IRQ_TERMS)/yosys.log
	$(PYTHON) $(IRQ_ROOT)/scripts/irq/terms_listing.py $(IRQ_TERMS)/irq_terms.json $(IRQ_TERMS)/irq_terms_listing.tcl

irq-patch:
	$(IRQ_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/irq_patch.tcl RUN_LOG_NAME_STEM=irq_1_patch CORNERS=slow

# one session of the ECO again, e.g. irq-run-irq_patch
irq-run-%:
	$(IRQ_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/$*.tcl RUN_LOG_NAME_STEM=$* $(IRQ_RUN_ARGS)

irq-do-%:
	$(IRQ_ORFS) do-$*

# the changed paths in one mode and corner a session, from the start's
# extraction with the changed nets estimated
IRQ_SPEF ?= $(IRQ_START)/6_final.spef
irq-timing-%:
	$(IRQ_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/irq_timing.tcl RUN_LOG_NAME_STEM=irq_timing_$* \
	  IRQ_FROM=$(IRQ_TIMING_FROM) IRQ_SPEF=$(IRQ_SPEF) IRQ_SDC=$(IRQ_ROOT)/eco/efate_corr_irq.sdc \
	  IRQ_MODE=$(word 1,$(subst _, ,$*)) IRQ_MODE_SDC=$(IRQ_ROOT)/constraints/efate_corr_$(word 1,$(subst _, ,$*)).sdc \
	  CORNERS=$(word 2,$(subst _, ,$*))

# hold on the new flops at FF, in shift and then in func
irq-hold:
	$(IRQ_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/irq_hold.tcl RUN_LOG_NAME_STEM=irq_2_hold_shift CORNERS=fast \
	  IRQ_FROM=irq_1_patch IRQ_TO=irq_2_hold_shift IRQ_MODE=shift IRQ_MODE_SDC=$(IRQ_ROOT)/constraints/efate_corr_shift.sdc \
	  IRQ_SPEF=$(IRQ_SPEF) IRQ_SDC=$(IRQ_ROOT)/eco/efate_corr_irq.sdc IRQ_HOLD_FLOOR=10
	$(IRQ_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/irq_hold.tcl RUN_LOG_NAME_STEM=irq_2_hold_func CORNERS=fast \
	  IRQ_FROM=irq_2_hold_shift IRQ_TO=irq_2_hold IRQ_MODE=func IRQ_MODE_SDC=$(IRQ_ROOT)/constraints/efate_corr_func.sdc \
	  IRQ_SPEF=$(IRQ_SPEF) IRQ_SDC=$(IRQ_ROOT)/eco/efate_corr_irq.sdc IRQ_HOLD_FLOOR=10 IRQ_REMOVE_FILL=1

# only the changed nets are routed again, then the stock final report and
# GDS with the updated rules
irq-route:
	$(IRQ_ORFS) run RUN_SCRIPT=$(KIT_HOOKS)/kit_eco_route.tcl RUN_LOG_NAME_STEM=irq_3_route KIT_ROUTE_FROM=irq_2_hold
	$(IRQ_ORFS) do-6_report do-gds

# the whole ECO from the kit-update top's final database
irq-eco:
	$(MAKE) --no-print-directory irq-terms
	$(MAKE) --no-print-directory irq-patch
	$(MAKE) --no-print-directory irq-hold
	$(MAKE) --no-print-directory irq-route

IRQ_SIGNOFF_OUT ?= $(IRQ_ROOT)/build/signoff/efate_corr_irq
irq-signoff:
	signoff run signoff/efate_corr_irq.toml -D work=$(IRQ_TOP_WORK) -D partition=$(KIT_WORK) -D views=$(IRQ_SLICE_VIEWS) \
	  -j $(KIT_THREADS) $(SIGNOFF_FLAGS) --out $(IRQ_SIGNOFF_OUT)
