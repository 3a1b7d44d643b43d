# Scan, cell and clock checks on the layout

NLDM_DIR = $(PLATFORM_DIR)/lib/NLDM
# Every threshold flavour: the release 1.1 layout holds RVT cells as well
CELL_LIBS_slow = $(sort $(wildcard $(NLDM_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(wildcard $(NLDM_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) $(wildcard $(NLDM_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*))
CELL_LIBS_fast = $(sort $(wildcard $(NLDM_DIR)/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*) \
  $(wildcard $(NLDM_DIR)/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*) $(wildcard $(NLDM_DIR)/asap7sc7p5t_*_RVT_FF_nldm_2*.lib*))

.PHONY: scan-shift scan-shift-fails cells-check cells-check-fails clock-check clock-check-fails clock-report \
  spare-cells-fails spare-drift spare-drift-fails

# Spare cell clusters: a layout that carries them sets SPARE_CELLS = 1, and its checks then hold the
# spares to the cluster list and take them as stated exceptions
SPARE_CELLS ?=
SPARE_CLUSTERS ?= flow/spare_clusters.txt
SPARE_ENV = SPARE_CELLS=$(SPARE_CELLS) SPARE_CLUSTERS=$(SPARE_CLUSTERS)

# Scan shift through every chain of the stitched netlist, with cells from Liberty
SCAN_LAYOUT ?= $(RESULTS)/3_3_place_gp.odb
SCAN_DIR ?= $(BUILD)/scan
SCAN_MODELS = $(BUILD)/cell_models/cells.v

$(SCAN_MODELS):
	mkdir -p $(dir $@)
	yosys -q -p "$(foreach lib,$(CELL_LIBS_slow),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

scan-shift: $(SCAN_MODELS)
	mkdir -p $(SCAN_DIR)
	$(LAYOUT_ENV) $(SPARE_ENV) LAYOUT=$(SCAN_LAYOUT) SCAN_CHAINS=$(SCAN_CHAINS) CHAIN_LIST=$(SCAN_DIR)/chains.txt \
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
	@if $(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=tests/cases/scan_bad.def \
	  SCAN_DIR=$(BUILD)/scan_bad_spare SCAN_CHAINS=2 SPARE_CELLS=1 > $(BUILD)/scan_bad_spare.log 2>&1; then \
	  echo "scan-shift-fails: the chains without their spare flops passed"; exit 1; \
	fi
	@grep "scan: FAIL .*spare flops" $(BUILD)/scan_bad_spare.log || { \
	  echo "scan-shift-fails: the chains without their spare flops failed for another reason"; exit 1; }
	@echo "scan-shift-fails: the bad chain and the missing spare flops were found, as they must be"

# Utilization, SLVT share and hold-buffer share of a layout; the routed one once it exists
CELLS_LAYOUT ?= $(RESULTS)/3_3_place_gp.odb
CELLS_ENV = $(LAYOUT_ENV) $(SPARE_ENV) HOLD_BUFFER_NAMES='hold*' SLVT_SHARE_MAX=35 HOLD_AREA_MAX=10 \
  OUTLINE_CELL_AREA=$(OUTLINE_CELL_AREA) OUTLINE_MACRO_AREA=$(OUTLINE_MACRO_AREA) OUTLINE_SPARE_AREA=$(OUTLINE_SPARE_AREA) \
  OUTLINE_UTILIZATION=$(OUTLINE_UTILIZATION)

cells-check:
	$(CELLS_ENV) LAYOUT=$(CELLS_LAYOUT) $(PNR) flow/check_cells.tcl

# Half the cells SLVT, a hold buffer of a sixth of the area, a core far too small; then the same
# layout judged as one that carries spare cells, none of which it holds
cells-check-fails:
	@if $(MAKE) --no-print-directory cells-check CELLS_LAYOUT=tests/cases/cells_bad.def; then \
	  echo "cells-check-fails: the bad layout passed"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory cells-check CELLS_LAYOUT=tests/cases/cells_bad.def SPARE_CELLS=1 \
	  > $(BUILD)/cells_bad_spare.log 2>&1; then \
	  echo "cells-check-fails: the layout without its spare cells passed"; exit 1; \
	fi
	@grep "cells: FAIL spare cells" $(BUILD)/cells_bad_spare.log || { \
	  echo "cells-check-fails: the layout without its spare cells failed for another reason"; exit 1; }
	@echo "cells-check-fails: the bad layout and the missing spare cells were rejected, as they must be"

# Skew and insertion delay of the clock tree at SS and FF, with each SRAM clock pin 40 ps ahead
CLOCK_LAYOUT ?= $(RESULTS)/4_cts.odb
CLOCK_SDC ?= $(FUNC_SDC)
CLOCK_SPEF ?=
CLOCK_CORNERS ?= slow fast
CLOCK_SKEW_MAX = 80
CLOCK_INSERTION_MAX = 350
CLOCK_REPORT ?=

# A level may hold the skew at SS tighter, and the SRAM clock taps closer to their table
CLOCK_SKEW_SLOW_MAX ?= $(CLOCK_SKEW_MAX)
CLOCK_TAP_TOLERANCE ?= 25
CLOCK_ENV = $(LAYOUT_ENV) $(SPARE_ENV) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF) MACRO_CLOCK_LEAD=$(MACRO_CLOCK_LEAD) \
  CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) CLOCK_REPORT=$(CLOCK_REPORT) \
  CLOCK_SKEW_SLOW_MAX=$(CLOCK_SKEW_SLOW_MAX) CLOCK_TAP_TOLERANCE=$(CLOCK_TAP_TOLERANCE)
CLOCK_LIMITS = $(if $(filter-out $(CLOCK_SKEW_MAX),$(CLOCK_SKEW_SLOW_MAX)),skew $(CLOCK_SKEW_SLOW_MAX) ps at SS and \
  $(CLOCK_SKEW_MAX) ps at FF,skew $(CLOCK_SKEW_MAX) ps)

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

# Hand-off clock report: skew and insertion delay of each flop group and SRAM clock pin at SS and FF,
# and the hold-buffer share, from the final layout. The clock and cells checks judge the same figures.
CLOCK_REPORT_FILE ?= $(BUILD)/handoff/$(DESIGN_NAME)_clock.rpt

clock-report:
	mkdir -p $(dir $(CLOCK_REPORT_FILE))
	{ echo "Mizzen-PRQ clock report"; \
	  echo "Generated by make clock-report (flow/check_clock.tcl and flow/check_cells.tcl) from the final layout"; \
	  echo "and its extracted parasitics. Times in ps, without derates; each SRAM clock pin counts $(MACRO_CLOCK_LEAD) ps"; \
	  echo "of internal clock latency. Limits: $(CLOCK_LIMITS), insertion $(CLOCK_INSERTION_MAX) ps, hold buffers under 10% of cell area."; \
	  echo; } > $(CLOCK_REPORT_FILE)
	$(MAKE) --no-print-directory clock-check CLOCK_LAYOUT=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef \
	  CLOCK_REPORT=$(abspath $(CLOCK_REPORT_FILE)) > $(BUILD)/clock_report.log 2>&1 || true
	$(MAKE) --no-print-directory cells-check CELLS_LAYOUT=$(RESULTS)/6_final.odb > $(BUILD)/clock_report.cells 2>&1 || true
	{ echo "Hold buffers"; grep "^cells: .*hold buffers" $(BUILD)/clock_report.cells | sed 's/^cells: *\(ok\|FAIL\)* */  /'; } \
	  >> $(CLOCK_REPORT_FILE)
	@for corner in slow fast; do \
	  grep -q "^Verdict at $$corner" $(CLOCK_REPORT_FILE) || { \
	    echo "clock report: FAIL no verdict at $$corner, see $(BUILD)/clock_report.log"; exit 1; }; \
	done
	@grep -q "hold buffers, " $(CLOCK_REPORT_FILE) || { echo "clock report: FAIL no hold-buffer figures"; exit 1; }
	@grep "^Verdict" $(CLOCK_REPORT_FILE)
	@echo "clock report: wrote $(CLOCK_REPORT_FILE)"

# A tree whose one long branch breaks both skew and insertion delay; then the same tree judged as
# one that carries spare flops, none of which it holds
clock-check-fails:
	@if $(MAKE) --no-print-directory clock-check CLOCK_LAYOUT=tests/cases/clock_bad.def \
	  CLOCK_SDC=tests/cases/clock_bad.sdc CLOCK_CORNERS=slow; then \
	  echo "clock-check-fails: the bad tree passed"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory clock-check CLOCK_LAYOUT=tests/cases/clock_bad.def \
	  CLOCK_SDC=tests/cases/clock_bad.sdc CLOCK_CORNERS=slow SPARE_CELLS=1 > $(BUILD)/clock_bad_spare.log 2>&1; then \
	  echo "clock-check-fails: the tree without its spare flops passed"; exit 1; \
	fi
	@grep "FAIL .*spare flops" $(BUILD)/clock_bad_spare.log || { \
	  echo "clock-check-fails: the tree without its spare flops failed for another reason"; exit 1; }
	@echo "clock-check-fails: the bad tree and the missing spare flops were rejected, as they must be"

# Cluster lists that the spare cell script must refuse: a unit that the layout does not hold, and
# clusters that do not add up to the stated total. A good list is placed by the flow's own run.
SPARE_CASES := spare_unknown_unit:"unknown unit u_walk_matcher" \
  spare_wrong_total:"add up to 3, not to its total of 33"

spare-cells-fails:
	rm -rf $(BUILD)/spare_bad
	mkdir -p $(BUILD)/spare_bad
	@echo 'source flow/read_layout.tcl; source flow/spare_cells.tcl' > $(BUILD)/spare_bad/run.tcl
	@for entry in $(SPARE_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  if $(LAYOUT_ENV) LAYOUT=tests/cases/scan_bad.def SPARE_CELLS=1 SPARE_CLUSTERS=tests/cases/$$case.txt \
	    $(PNR) $(BUILD)/spare_bad/run.tcl > $(BUILD)/spare_bad/$$case.log 2>&1; then \
	    cat $(BUILD)/spare_bad/$$case.log; echo "spare-cells-fails: $$case was placed"; exit 1; \
	  fi; \
	  grep "spare cells:" $(BUILD)/spare_bad/$$case.log; \
	  grep -q "spare cells: .*$$expected" $(BUILD)/spare_bad/$$case.log || { \
	    echo "spare-cells-fails: $$case was refused, but not on '$$expected'"; exit 1; }; \
	done
	@echo "spare-cells-fails: every bad cluster list was refused, as it must be"

# Spare cluster drift on a finished layout: each cluster's move from where the placement step put it,
# and each unit's farthest cell from its nearest own cluster, naming the units past SPARE_REACH um
SPARE_DRIFT_LAYOUT ?= $(RESULTS)/6_final.odb
SPARE_DRIFT_PLACED ?= $(BUILD)/results/asap7/$(DESIGN_NAME)/base/spare_cells.txt
SPARE_DRIFT_DIR ?= $(BUILD)/spare_drift
SPARE_REACH ?= 40

spare-drift:
	mkdir -p $(SPARE_DRIFT_DIR)
	$(LAYOUT_ENV) LAYOUT=$(SPARE_DRIFT_LAYOUT) SPARE_PLACED=$(SPARE_DRIFT_PLACED) SPARE_REACH=$(SPARE_REACH) \
	  SPARE_DRIFT_OUT=$(SPARE_DRIFT_DIR)/spare_drift.rst $(PNR) flow/spare_drift.tcl \
	  > $(SPARE_DRIFT_DIR)/spare_drift.log 2>&1 || true
	@grep "^spare drift:" $(SPARE_DRIFT_DIR)/spare_drift.log || true
	@grep -q "^spare drift: done" $(SPARE_DRIFT_DIR)/spare_drift.log || { \
	  tail -5 $(SPARE_DRIFT_DIR)/spare_drift.log; echo "spare drift: FAIL no verdict"; exit 1; }

# A placement list that names a cluster the layout lacks, and a line that is not a placement, must
# stop the drift report
SPARE_DRIFT_CASES := missing_cluster:"has no cells in the layout" bad_line:"is not 'cluster unit clock"

spare-drift-fails:
	rm -rf $(BUILD)/spare_drift_bad
	mkdir -p $(BUILD)/spare_drift_bad
	@printf 'spare_walk_match_9 u_walk_match clk 100 10.00 10.00\n' > $(BUILD)/spare_drift_bad/missing_cluster.txt
	@printf 'spare_walk_match_0 u_walk_match clk 100 10.00\n' > $(BUILD)/spare_drift_bad/bad_line.txt
	@for entry in $(SPARE_DRIFT_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  if $(MAKE) --no-print-directory spare-drift SPARE_DRIFT_LAYOUT=tests/cases/scan_bad.def \
	    SPARE_DRIFT_PLACED=$(BUILD)/spare_drift_bad/$$case.txt SPARE_DRIFT_DIR=$(BUILD)/spare_drift_bad/$$case \
	    > $(BUILD)/spare_drift_bad/$$case.log 2>&1; then \
	    cat $(BUILD)/spare_drift_bad/$$case.log; echo "spare-drift-fails: $$case passed"; exit 1; \
	  fi; \
	  grep -q "spare drift: FAIL .*$$expected" $(BUILD)/spare_drift_bad/$$case.log || { \
	    cat $(BUILD)/spare_drift_bad/$$case.log; echo "spare-drift-fails: $$case failed, but not on '$$expected'"; exit 1; }; \
	done
	@echo "spare-drift-fails: both bad placement lists were refused, as they must be"

# Hold buffers sorted by path class, with their hold slack in each mode at SS and FF, one session each,
# with the SRAMs' derived timing views
HOLD_LAYOUT ?= $(RESULTS)/6_final.odb
HOLD_SPEF ?= $(RESULTS)/6_final.spef
HOLD_DIR ?= $(BUILD)/hold_classes
HOLD_ENV = $(LAYOUT_ENV) LAYOUT=$(HOLD_LAYOUT) HOLD_SPEF=$(HOLD_SPEF) HOLD_BUFFER_NAMES='hold*'

.PHONY: hold-classes hold-classes-fails

hold-classes: $(MACRO_VIEWS)
	@if [ ! -f $(HOLD_LAYOUT) ]; then \
	  echo "hold classes: FAIL no layout at $(HOLD_LAYOUT); give HOLD_LAYOUT and HOLD_SPEF"; exit 1; \
	fi
	rm -rf $(HOLD_DIR)
	mkdir -p $(HOLD_DIR)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    libs="$(CELL_LIBS_slow) $(MACRO_VIEWS)"; \
	    if [ $$corner = fast ]; then libs="$(CELL_LIBS_fast) $(MACRO_VIEWS)"; fi; \
	    $(HOLD_ENV) HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_SDC=$$($(MODE_SDC_OF)) HOLD_LIBS="$$libs" \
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
