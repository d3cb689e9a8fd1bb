HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_SCRIPTS = $(HANDOFF_ROOT)/scripts/handoff
HANDOFF_FOLDER ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK = $(HANDOFF_FOLDER)/work
HANDOFF_THREADS ?= 4

# a top session needs up to 10 GB, so each waits for this many free
HANDOFF_MEMORY ?= 20
define HANDOFF_WAIT_MEMORY
while [ $$(free -g | awk '/^Mem:/ {print $$7}') -lt $(HANDOFF_MEMORY) ]; do \
  echo "handoff: waiting for $(HANDOFF_MEMORY) GB of free memory"; sleep 60; \
done
endef

# the top's views, one corner a session, from the variant's final layout;
# the extraction in the first session serves every corner. The views read
# the released func constraints unless a fifth argument names others
define TOP_VIEWS_SESSIONS
rm -f $(2)/efate_corr.spef
for corner in SS TT FF; do \
  $(HANDOFF_WAIT_MEMORY); \
  $(1) run RUN_SCRIPT=$(HANDOFF_ROOT)/flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=$(3)views_$$corner \
    EFATE_CORR_VIEW_CORNER=$$corner EFATE_CORR_VIEW_FOLDER=$(2) \
    EFATE_CORR_VIEW_SDC=$(or $(5),$(HANDOFF_ROOT)/constraints/efate_corr_func.sdc) $(4) || exit 1; \
done
endef

# the top's ECO views with the updated rules, from the partition's ECO views
KIT_TOP_VIEWS ?= $(KIT_TOP_WORK)/views_kit
KIT_TOP_VIEWS_ARGS ?=

.PHONY: efate_corr-kit-views
efate_corr-kit-views:
	$(call TOP_VIEWS_SESSIONS,$(KIT_TOP_ORFS),$(KIT_TOP_VIEWS),kit_,$(KIT_TOP_VIEWS_ARGS))

# layouts of each build: the closure is the ECO's start, the ECO its result
HANDOFF_corr_slice_closure = $(KIT_SLICE_START)
HANDOFF_efate_corr_closure = $(KIT_TOP_START)
HANDOFF_corr_slice_eco = $(KIT_SLICE_RESULTS)
HANDOFF_efate_corr_eco = $(KIT_TOP_RESULTS)

HANDOFF_ORFS_closure_corr_slice = $(CORR_SLICE_ORFS) FLOW_VARIANT=$(KIT_START_VARIANT)
HANDOFF_ORFS_eco_corr_slice = $(KIT_SLICE_ORFS)
HANDOFF_ORFS_closure_efate_corr = $(EFATE_CORR_FLOW) FLOW_VARIANT=$(KIT_TOP_START_VARIANT) \
  CORR_SLICE_VIEWS=$(HANDOFF_WORK)/corr_slice/closure
HANDOFF_ORFS_eco_efate_corr = $(KIT_TOP_ORFS) CORR_SLICE_VIEWS=$(HANDOFF_WORK)/corr_slice/eco

# the interrupt ECO changed the top alone, so its top is timed by the
# partition's ECO views, and its modes are the wrappers in eco/
HANDOFF_efate_corr_irq = $(IRQ_RESULTS)
HANDOFF_ORFS_irq_efate_corr = $(IRQ_ORFS) CORR_SLICE_VIEWS=$(HANDOFF_WORK)/corr_slice/eco \
  KIT_TYPICAL_LIBS=$(HANDOFF_WORK)/corr_slice/eco/corr_slice_TT.lib
HANDOFF_MODES_efate_corr_irq = $(HANDOFF_ROOT)/eco/efate_corr_irq

# every session keeps its log in the hand-off's own folder
HANDOFF_SESSION = NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(HANDOFF_WORK)/logs/$(1)/$(2) \
  REPORTS_DIR=$(HANDOFF_WORK)/reports/$(1)/$(2) OBJECTS_DIR=$(HANDOFF_WORK)/objects/$(1)/$(2)

# the mode's constraints as read on the extracted layout, written out whole
define HANDOFF_MODE_SDC
for mode in func shift; do \
  $(HANDOFF_WAIT_MEMORY); \
  $(HANDOFF_ORFS_$(2)_$(1)) run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
    HANDOFF_ODB=$(HANDOFF_$(1)_$(2))/6_final.odb HANDOFF_SPEF=$(HANDOFF_WORK)/$(1)/$(2)/$(3) \
    HANDOFF_SDC=$(or $(HANDOFF_MODES_$(1)_$(2)),$(HANDOFF_ROOT)/constraints/$(1))_$$mode.sdc HANDOFF_OUT=$(HANDOFF_WORK)/$(1)/$(2)/$(1)_$$mode.sdc \
    $(call HANDOFF_SESSION,$(1),$(2)) || exit 1; \
done
endef

.PHONY: handoff handoff-closure handoff-eco handoff-irq handoff-irq-partition handoff-check handoff-check-cases

handoff:
	$(MAKE) --no-print-directory handoff-closure
	$(MAKE) --no-print-directory handoff-eco
	$(MAKE) --no-print-directory handoff-irq
	$(MAKE) --no-print-directory handoff-check

# the partition's views each extract the wires again with the same rules,
# so each session's parasitics are kept under its corner's name
handoff-corr_slice-%:
	rm -rf $(HANDOFF_WORK)/corr_slice/$* $(HANDOFF_WORK)/logs/corr_slice/$*
	mkdir -p $(HANDOFF_WORK)/corr_slice/$*
	$(PYTHON) $(HANDOFF_SCRIPTS)/assemble.py stamp $(HANDOFF_WORK)/corr_slice/$*/source.txt \
	  --results $(HANDOFF_corr_slice_$*)
	for corner in SS TT FF; do \
	  $(HANDOFF_ORFS_$*_corr_slice) run RUN_SCRIPT=$(CORR_SLICE_SCRIPTS)/corr_slice_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORR_SLICE_ODB=$(HANDOFF_corr_slice_$*)/6_final.odb CORR_SLICE_VIEWS=$(HANDOFF_WORK)/corr_slice/$* \
	    CORR_SLICE_VIEW_CORNER=$$corner CORR_SLICE_VIEW_PARASITICS=extracted $(call HANDOFF_SESSION,corr_slice,$*) || exit 1; \
	  mv $(HANDOFF_WORK)/corr_slice/$*/corr_slice.spef $(HANDOFF_WORK)/corr_slice/$*/corr_slice_$$corner.spef; \
	done
	$(MAKE) --no-print-directory handoff-sdc-corr_slice-$*

# the top reads the partition's views of the same build, and top_views.tcl
# reads the layout from RESULTS_DIR
handoff-efate_corr-closure:
	rm -rf $(HANDOFF_WORK)/efate_corr/closure $(HANDOFF_WORK)/logs/efate_corr/closure
	mkdir -p $(HANDOFF_WORK)/efate_corr/closure
	$(PYTHON) $(HANDOFF_SCRIPTS)/assemble.py stamp $(HANDOFF_WORK)/efate_corr/closure/source.txt \
	  --results $(HANDOFF_efate_corr_closure)
	$(call TOP_VIEWS_SESSIONS,$(HANDOFF_ORFS_closure_efate_corr),$(HANDOFF_WORK)/efate_corr/closure,,\
	  RESULTS_DIR=$(HANDOFF_efate_corr_closure) $(call HANDOFF_SESSION,efate_corr,closure))
	$(MAKE) --no-print-directory handoff-sdc-efate_corr-closure

handoff-efate_corr-eco:
	rm -rf $(HANDOFF_WORK)/efate_corr/eco $(HANDOFF_WORK)/logs/efate_corr/eco
	mkdir -p $(HANDOFF_WORK)/efate_corr/eco
	$(PYTHON) $(HANDOFF_SCRIPTS)/assemble.py stamp $(HANDOFF_WORK)/efate_corr/eco/source.txt \
	  --results $(HANDOFF_efate_corr_eco)
	$(MAKE) --no-print-directory efate_corr-kit-views KIT_TOP_VIEWS=$(HANDOFF_WORK)/efate_corr/eco \
	  KIT_VIEWS=$(HANDOFF_WORK)/corr_slice/eco \
	  KIT_TOP_VIEWS_ARGS="RESULTS_DIR=$(HANDOFF_efate_corr_eco) $(call HANDOFF_SESSION,efate_corr,eco)"
	$(MAKE) --no-print-directory handoff-sdc-efate_corr-eco

handoff-efate_corr-irq:
	rm -rf $(HANDOFF_WORK)/efate_corr/irq $(HANDOFF_WORK)/logs/efate_corr/irq
	mkdir -p $(HANDOFF_WORK)/efate_corr/irq
	$(PYTHON) $(HANDOFF_SCRIPTS)/assemble.py stamp $(HANDOFF_WORK)/efate_corr/irq/source.txt \
	  --results $(HANDOFF_efate_corr_irq) --sources eco
	$(call TOP_VIEWS_SESSIONS,$(HANDOFF_ORFS_irq_efate_corr),$(HANDOFF_WORK)/efate_corr/irq,,\
	  RESULTS_DIR=$(HANDOFF_efate_corr_irq) $(call HANDOFF_SESSION,efate_corr,irq),$(HANDOFF_MODES_efate_corr_irq)_func.sdc)
	$(MAKE) --no-print-directory handoff-sdc-efate_corr-irq

handoff-sdc-corr_slice-%:
	$(call HANDOFF_MODE_SDC,corr_slice,$*,corr_slice_SS.spef)

handoff-sdc-efate_corr-%:
	$(call HANDOFF_MODE_SDC,efate_corr,$*,efate_corr.spef)

# one folder a level, with its pin order and manifest
HANDOFF_ASSEMBLE = $(PYTHON) $(HANDOFF_SCRIPTS)/assemble.py write --level $(1) --build $(2) --results $(HANDOFF_$(1)_$(2)) \
  --work $(HANDOFF_WORK)/$(1)/$(2) --logs $(HANDOFF_WORK)/logs/$(1)/$(2) --out $(HANDOFF_FOLDER)/$(1)/$(2)

handoff-folders-%:
	$(call HANDOFF_ASSEMBLE,corr_slice,$*)
	$(call HANDOFF_ASSEMBLE,efate_corr,$*)

handoff-closure handoff-eco: handoff-%:
	$(MAKE) --no-print-directory handoff-corr_slice-$*
	$(MAKE) --no-print-directory handoff-efate_corr-$*
	$(MAKE) --no-print-directory handoff-folders-$*
	$(PYTHON) $(HANDOFF_SCRIPTS)/check_handoff.py $(HANDOFF_FOLDER) --builds $*

# the partition's ECO views and folder are written again only if an
# earlier hand-off left them incomplete
HANDOFF_IRQ_PARTITION = $(addprefix $(HANDOFF_WORK)/corr_slice/eco/,corr_slice.lef corr_slice_SS.lib corr_slice_TT.lib \
  corr_slice_FF.lib) $(HANDOFF_FOLDER)/corr_slice/eco/manifest.txt

handoff-irq-partition:
	for file in $(HANDOFF_IRQ_PARTITION); do \
	  if [ ! -s $$file ]; then \
	    echo "handoff: $$file is missing, so the partition's ECO views are written again"; \
	    $(MAKE) --no-print-directory handoff-corr_slice-eco || exit 1; \
	    $(call HANDOFF_ASSEMBLE,corr_slice,eco) || exit 1; \
	    break; \
	  fi; \
	done

handoff-irq:
	$(MAKE) --no-print-directory handoff-irq-partition
	$(MAKE) --no-print-directory handoff-efate_corr-irq
	$(call HANDOFF_ASSEMBLE,efate_corr,irq) --partition eco --partition-views $(HANDOFF_WORK)/corr_slice/eco \
	  --constraints $(HANDOFF_MODES_efate_corr_irq)
	$(PYTHON) $(HANDOFF_SCRIPTS)/check_handoff.py $(HANDOFF_FOLDER) --builds irq

handoff-check:
	$(PYTHON) $(HANDOFF_SCRIPTS)/check_handoff.py $(HANDOFF_FOLDER)

# the check must fail on each bad case, for the case's own reason. The
# interrupt top's cases copy views in from the ECO build, so they run on
# both builds
HANDOFF_CASES = $(wildcard $(HANDOFF_ROOT)/tests/cases/handoff_*.txt)
HANDOFF_IRQ_CASES = $(wildcard $(HANDOFF_ROOT)/tests/cases/handoff_irq_*.txt)

handoff-check-cases:
	$(PYTHON) $(HANDOFF_SCRIPTS)/check_handoff.py $(HANDOFF_FOLDER) --builds closure \
	  --cases $(sort $(filter-out $(HANDOFF_IRQ_CASES),$(HANDOFF_CASES))) --case-work $(HANDOFF_WORK)/cases
	$(PYTHON) $(HANDOFF_SCRIPTS)/check_handoff.py $(HANDOFF_FOLDER) --builds eco irq \
	  --cases $(sort $(HANDOFF_IRQ_CASES)) --case-work $(HANDOFF_WORK)/cases
