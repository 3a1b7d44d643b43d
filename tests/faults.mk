# Deliberate faults that sign-off plants in a copy of the project, each in the final layout

FAULT_LAYOUT ?= $(RESULTS)/6_final.odb
LAYOUT_FAULTS := sram_clock_on_root slvt_swap scan_enable_tied tap_off_window

.PHONY: $(addprefix fault-,$(LAYOUT_FAULTS))

$(addprefix fault-,$(LAYOUT_FAULTS)):
	$(LAYOUT_ENV) LAYOUT=$(FAULT_LAYOUT) $(PNR) tests/faults/$(patsubst fault-%,%,$@).tcl

# Two neighbouring pins of the built abstract swapped
.PHONY: fault-lef_swapped_pins
fault-lef_swapped_pins:
	sed -i -f tests/cases/lef_swapped_pins.sed $(HANDOFF)/$(DESIGN_NAME).lef
