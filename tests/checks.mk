# Scan, cell and clock checks on the layout

NLDM_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS_slow = $(sort $(wildcard $(NLDM_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(wildcard $(NLDM_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
CELL_LIBS_fast = $(sort $(wildcard $(NLDM_DIR)/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*) \
  $(wildcard $(NLDM_DIR)/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*))

.PHONY: scan-shift scan-shift-fails cells-check cells-check-fails clock-check clock-check-fails

# Scan shift through every chain of the stitched netlist, with cells from Liberty
SCAN_LAYOUT ?= $(RESULTS)/3_3_place_gp.odb
SCAN_DIR ?= $(BUILD)/scan
SCAN_MODELS = $(BUILD)/cell_models/cells.v

$(SCAN_MODELS):
	mkdir -p $(dir $@)
	yosys -q -p "$(foreach lib,$(CELL_LIBS_slow),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

scan-shift: $(SCAN_MODELS)
	mkdir -p $(SCAN_DIR)
	$(LAYOUT_ENV) LAYOUT=$(SCAN_LAYOUT) SCAN_CHAINS=$(SCAN_CHAINS) CHAIN_LIST=$(SCAN_DIR)/chains.txt \
	  CHAIN_PLUSARGS=$(SCAN_DIR)/chains.args $(PNR) flow/scan_chains.tcl
	$(LAYOUT_ENV) LAYOUT=$(SCAN_LAYOUT) NETLIST_OUT=$(SCAN_DIR)/netlist.v $(PNR) flow/write_netlist.tcl
	@echo "scan: building the shift simulation of $(SCAN_LAYOUT)"
	verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module scan_shift_tb -Mdir $(SCAN_DIR)/obj tests/scan_shift_tb.sv $(SCAN_DIR)/netlist.v \
	  $(SCAN_MODELS) tb/cells/ICGx2_ASAP7_75t_L.v $(wildcard tb/sram/*.v) > $(SCAN_DIR)/build.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/build.log; echo "scan shift: FAIL the simulation did not build"; exit 1; }
	$(SCAN_DIR)/obj/Vscan_shift_tb $$(cat $(SCAN_DIR)/chains.args) +verilator+rand+reset+2 \
	  +verilator+seed+1 2>&1 | tee $(SCAN_DIR)/run.log
	@grep -q "^scan shift: PASS" $(SCAN_DIR)/run.log || { echo "scan shift: FAIL no verdict"; exit 1; }

# Two short chains, one of whose flops has its scan enable tied low
scan-shift-fails:
	rm -rf $(BUILD)/scan_bad
	@if $(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=tests/cases/scan_bad.def \
	  SCAN_DIR=$(BUILD)/scan_bad SCAN_CHAINS=2; then \
	  echo "scan-shift-fails: the bad chain passed"; exit 1; \
	fi
	@grep -q "scan shift: FAIL 1 of 2 chains" $(BUILD)/scan_bad/run.log || { \
	  echo "scan-shift-fails: the bad case did not fail on its bad chain alone"; exit 1; }
	@echo "scan-shift-fails: the bad chain was found, as it must be"

# Utilization, SLVT share and hold-buffer share of a layout; the routed one once it exists
CELLS_LAYOUT ?= $(RESULTS)/3_3_place_gp.odb
CELLS_ENV = $(LAYOUT_ENV) HOLD_BUFFER_NAMES='hold*' SLVT_SHARE_MAX=35 HOLD_AREA_MAX=10 \
  OUTLINE_CELL_AREA=$(OUTLINE_CELL_AREA) OUTLINE_MACRO_AREA=$(OUTLINE_MACRO_AREA) \
  OUTLINE_UTILIZATION=$(OUTLINE_UTILIZATION)

cells-check:
	$(CELLS_ENV) LAYOUT=$(CELLS_LAYOUT) $(PNR) flow/check_cells.tcl

# Half the cells SLVT, a hold buffer of a sixth of the area, a core far too small
cells-check-fails:
	@if $(MAKE) --no-print-directory cells-check CELLS_LAYOUT=tests/cases/cells_bad.def; then \
	  echo "cells-check-fails: the bad layout passed"; exit 1; \
	fi
	@echo "cells-check-fails: the bad layout was rejected, as it must be"

# Skew and insertion delay of the clock tree at SS and FF, with each SRAM clock pin 40 ps ahead
CLOCK_LAYOUT ?= $(RESULTS)/4_cts.odb
CLOCK_SDC ?= constraints/func.sdc
CLOCK_SPEF ?=
CLOCK_CORNERS ?= slow fast
CLOCK_ENV = $(LAYOUT_ENV) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF) MACRO_CLOCK_LEAD=40 \
  CLOCK_SKEW_MAX=80 CLOCK_INSERTION_MAX=350

clock-check:
	@if [ ! -f $(CLOCK_LAYOUT) ]; then \
	  echo "clock check: FAIL no clock tree database at $(CLOCK_LAYOUT); build the tree (make cts) or give CLOCK_LAYOUT"; \
	  exit 1; \
	fi
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  libs="$(CELL_LIBS_slow) $(ADDITIONAL_LIBS)"; \
	  if [ $$corner = fast ]; then libs="$(CELL_LIBS_fast) $(ADDITIONAL_LIBS)"; fi; \
	  $(CLOCK_ENV) CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" LAYOUT=$(CLOCK_LAYOUT) \
	    $(PNR) flow/check_clock.tcl 2>&1 | grep "^clock\|^layout\|Error\|ERROR" || failed=1; \
	done; \
	exit $$failed

# A tree whose one long branch breaks both skew and insertion delay
clock-check-fails:
	@if $(MAKE) --no-print-directory clock-check CLOCK_LAYOUT=tests/cases/clock_bad.def \
	  CLOCK_SDC=tests/cases/clock_bad.sdc CLOCK_CORNERS=slow; then \
	  echo "clock-check-fails: the bad tree passed"; exit 1; \
	fi
	@echo "clock-check-fails: the bad tree was rejected, as it must be"

# Hold buffers sorted by path class, with their hold slack in each mode at SS and FF, one session each
HOLD_LAYOUT ?= $(RESULTS)/6_final.odb
HOLD_SPEF ?= $(RESULTS)/6_final.spef
HOLD_DIR ?= $(BUILD)/hold_classes
HOLD_ENV = $(LAYOUT_ENV) LAYOUT=$(HOLD_LAYOUT) HOLD_SPEF=$(HOLD_SPEF) HOLD_BUFFER_NAMES='hold*'

.PHONY: hold-classes hold-classes-fails

hold-classes:
	@if [ ! -f $(HOLD_LAYOUT) ]; then \
	  echo "hold classes: FAIL no layout at $(HOLD_LAYOUT); give HOLD_LAYOUT and HOLD_SPEF"; exit 1; \
	fi
	rm -rf $(HOLD_DIR)
	mkdir -p $(HOLD_DIR)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    libs="$(CELL_LIBS_slow) $(ADDITIONAL_LIBS)"; \
	    if [ $$corner = fast ]; then libs="$(CELL_LIBS_fast) $(ADDITIONAL_LIBS)"; fi; \
	    $(HOLD_ENV) HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_SDC=constraints/$$mode.sdc HOLD_LIBS="$$libs" \
	      HOLD_OUT=$(HOLD_DIR)/$${mode}_$$corner.tsv $(PNR) flow/hold_classes.tcl > $(HOLD_DIR)/$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(HOLD_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    grep "^hold classes" $(HOLD_DIR)/$${mode}_$$corner.log; \
	  done; \
	done
	python3 flow/hold_classes.py $(HOLD_DIR) $(HOLD_DIR)/table.txt

# A layout that is missing, and one without hold buffers
hold-classes-fails:
	@if $(MAKE) --no-print-directory hold-classes HOLD_LAYOUT=$(BUILD)/missing.odb \
	  HOLD_DIR=$(BUILD)/hold_bad > $(BUILD)/hold_bad_missing.log 2>&1; then \
	  echo "hold-classes-fails: the missing layout passed"; exit 1; \
	fi
	@grep -q "hold classes: FAIL no layout" $(BUILD)/hold_bad_missing.log || { \
	  echo "hold-classes-fails: the missing layout failed for another reason"; exit 1; }
	@if $(MAKE) --no-print-directory hold-classes HOLD_LAYOUT=tests/cases/scan_bad.def HOLD_SPEF=placement \
	  HOLD_DIR=$(BUILD)/hold_bad > $(BUILD)/hold_bad_empty.log 2>&1; then \
	  echo "hold-classes-fails: a layout without hold buffers passed"; exit 1; \
	fi
	@grep -q "hold classes: FAIL no instance matches" $(BUILD)/hold_bad_empty.log || { \
	  echo "hold-classes-fails: the layout without hold buffers failed for another reason"; exit 1; }
	@echo "hold-classes-fails: both bad layouts were rejected, as they must be"
