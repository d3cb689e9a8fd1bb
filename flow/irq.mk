IRQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
IRQ_SOURCES ?= $(IRQ_ROOT)/build/irq/src

.PHONY: irq-sources

# the released sources with the interrupt ECO's patches, in a copy
irq-sources:
	rm -rf $(IRQ_SOURCES)
	mkdir -p $(IRQ_SOURCES)
	cp -r $(IRQ_ROOT)/rtl $(IRQ_ROOT)/tb $(IRQ_ROOT)/model $(IRQ_SOURCES)/
	for patch in $(IRQ_ROOT)/eco/*.patch; do patch -s -p1 -d $(IRQ_SOURCES) < $$patch || exit 1; done
