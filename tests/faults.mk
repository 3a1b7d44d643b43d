# Deliberate faults that sign-off plants in a copy of the project, each in the final layout

FAULT_LAYOUT ?= $(RESULTS)/6_final.odb
LAYOUT_FAULTS := sram_clock_on_root slvt_swap scan_enable_tied

.PHONY: $(addprefix fault-,$(LAYOUT_FAULTS))

$(addprefix fault-,$(LAYOUT_FAULTS)):
	$(LAYOUT_ENV) LAYOUT=$(FAULT_LAYOUT) $(PNR) tests/faults/$(patsubst fault-%,%,$@).tcl
