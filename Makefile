# Mizzen-PRQ

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build/flow

# Design: every level is built from the fixed copy of rtl/
DESIGN_NAME := mizzen_prq
include fixes/fixes.mk
RTL := $(patsubst rtl/%,$(FIXED_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.v)))
WRAPPERS := prq_sram_256x64 prq_sram_256x32 prq_sram_256x34 prq_rf_64x64 prq_clock_gate prq_sync \
  prq_reset_sync
UNITS := $(filter-out $(DESIGN_NAME) $(WRAPPERS),$(basename $(notdir $(RTL))))

# Functional constraints and layout settings; the 1,100 MHz grade gives its own
FUNC_SDC ?= constraints/func.sdc
FLOW_CONFIG ?= flow/config_900.mk
# Shell words that print the constraints of the mode in $$mode
MODE_SDC_OF = if [ $$mode = func ]; then echo $(FUNC_SDC); else echo constraints/$$mode.sdc; fi

# Synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v

# Layout settings, shared with the flow and its checks
include $(FLOW_CONFIG)
LEF_DIR := $(PLATFORM_DIR)/lef
LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN_NAME) \
  SC_LEF="$(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef" \
  ADDITIONAL_LEFS="$(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)"

# SRAM timing views with the macros' internal clock latency folded in (specification, section Clocking
# and resets), derived at build time from the kit's views. Release 1.2 on is timed with these. One
# folder serves every layout, the grade's too.
MACRO_LATENCY_PS := 40
MACRO_VIEW_DIR := build/flow/macro_views
MACRO_VIEWS := $(foreach macro,$(MACROS),$(MACRO_VIEW_DIR)/$(macro).lib)
comma := ,
macro_clocks = $(if $(findstring regfile,$(1)),rclk$(comma)wclk,clk)
MACRO_VIEW_RUN = python3 flow/macro_views.py --latency-ps $(MACRO_LATENCY_PS)

$(MACRO_VIEW_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/macro_views.py
	$(MACRO_VIEW_RUN) --clocks $(call macro_clocks,$*) --out $@ $<

# Synthesis reads the derived views too
SYNTH_MACRO_VIEWS ?= $(CURDIR)/$(MACRO_VIEW_DIR)
SYNTH_MACRO_DEPS ?= $(MACRO_VIEWS)
include tools/tools.mk

.PHONY: macro-views macro-views-fails
macro-views: $(MACRO_VIEWS)

# The derivation must refuse a view with no arc from a clock pin, a view with an arc type that it
# has no rule for, and a view whose clock pins are not the ones it is given
MACRO_VIEW_KIT := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
MACRO_VIEW_CASES := no_arcs:'s/timing()/timing_removed()/':clk:"no arc to change" \
  falling_edge:'0,/rising_edge/s/rising_edge/falling_edge/':clk:"no rule for timing type falling_edge" \
  other_clock:'':rclk:"its clock pins are"

macro-views-fails:
	mkdir -p $(MACRO_VIEW_DIR)/bad
	@for entry in $(MACRO_VIEW_CASES); do \
	  IFS=: read -r case edit clocks expected <<< "$$entry"; \
	  sed "$$edit" $(MACRO_VIEW_KIT) > $(MACRO_VIEW_DIR)/bad/$$case.lib; \
	  if $(MACRO_VIEW_RUN) --clocks $$clocks --out $(MACRO_VIEW_DIR)/bad/$$case.out.lib \
	    $(MACRO_VIEW_DIR)/bad/$$case.lib > $(MACRO_VIEW_DIR)/bad/$$case.log 2>&1; then \
	    cat $(MACRO_VIEW_DIR)/bad/$$case.log; echo "macro-views-fails: $$case passed"; exit 1; \
	  fi; \
	  grep "FAIL" $(MACRO_VIEW_DIR)/bad/$$case.log; \
	  grep -q "FAIL.*$$expected" $(MACRO_VIEW_DIR)/bad/$$case.log || { \
	    echo "macro-views-fails: $$case failed, but not on '$$expected'"; exit 1; }; \
	done
	@echo "macro-views-fails: every bad view was refused on its fault, as it must be"

# The platform sets its own list of barred cells, so it is given here. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# A layout variant (the ECO of release 1.1) gives its flow variant and threshold flavours here
ORFS_VARIANT ?=
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(BUILD)) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS="$(DONT_USE)" CTS_ARGS="$(PNR_CTS_ARGS)" $(ORFS_VARIANT)
RESULTS := $(BUILD)/results/asap7/$(DESIGN_NAME)/base
REPORTS := $(BUILD)/reports/asap7/$(DESIGN_NAME)/base
FLOW_INPUTS := $(FLOW_CONFIG) $(OUTLINE) flow/pin_order.txt $(FUNC_SDC) \
  $(addprefix flow/,pins.tcl scan_swap.tcl macros.tcl pdn.tcl floorplan_done.tcl)

.PHONY: synth gate-report gate-report-fails outline pin-order floorplan place check-flow check-floorplan \
  check-floorplan-fails picture picture-layout grade-picture flow-ci cts global-route route final gds handoff handoff-build handoff-views handoff-checks \
  lef-check lef-check-fails liberty-budget liberty-budget-fails

# Synthesis and the cells of each unit
synth: $(SYNTH_DIR)/units.txt

$(SYNTH_DIR)/units.txt: $(NETLIST) flow/unit_report.tcl
	$(LAYOUT_ENV) NETLIST=$(NETLIST) UNIT_REPORT=$@ $(PNR) flow/unit_report.tcl

# Clock gates and the flops behind each, split into gates of the RTL and of synthesis
GATE_NETLIST ?= $(NETLIST)
GATE_REPORT ?= $(SYNTH_DIR)/gates.txt

gate-report:
	mkdir -p $(dir $(GATE_REPORT))
	$(LAYOUT_ENV) GATE_NETLIST=$(GATE_NETLIST) GATE_REPORT=$(GATE_REPORT) $(PNR) flow/gate_report.tcl

# The report must refuse a missing netlist and one without flops
gate-report-fails:
	@if $(MAKE) --no-print-directory gate-report GATE_NETLIST=$(BUILD)/no_such_netlist.v \
	  GATE_REPORT=$(BUILD)/gate_bad/missing.txt; then \
	  echo "gate-report-fails: the missing netlist passed"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory gate-report GATE_NETLIST=tests/cases/gate_report_bad.v \
	  GATE_REPORT=$(BUILD)/gate_bad/no_flops.txt; then \
	  echo "gate-report-fails: the netlist without flops passed"; exit 1; \
	fi
	@echo "gate-report-fails: both bad netlists were rejected, as they must be"

# Derive the die outline from the synthesized area; commit flow/outline.mk to freeze it
outline: $(NETLIST)
	$(LAYOUT_ENV) NETLIST=$(NETLIST) OUTLINE_FILE=$(OUTLINE) \
	  OUTLINE_UTILIZATION=$(OUTLINE_UTILIZATION) $(PNR) flow/outline.tcl

# A layout with OUTLINE_CHECK = 1 derives its outline again before the floorplan and stops when the
# synthesized cells no longer fit the area held for it, or no longer give the committed outline
OUTLINE_CHECK_DIR = $(BUILD)/outline_check

.PHONY: outline-check outline-check-fails
outline-check: $(NETLIST)
	mkdir -p $(OUTLINE_CHECK_DIR)
	@$(LAYOUT_ENV) NETLIST=$(NETLIST) OUTLINE_FILE=$(OUTLINE_CHECK_DIR)/outline.mk \
	  OUTLINE_UTILIZATION=$(OUTLINE_UTILIZATION) $(PNR) flow/outline.tcl > $(OUTLINE_CHECK_DIR)/outline.log 2>&1 || { \
	  grep "^outline:" $(OUTLINE_CHECK_DIR)/outline.log; \
	  echo "outline check: FAIL the synthesis does not fit the area held for the block; no floorplan"; exit 1; }
	@grep "^outline:" $(OUTLINE_CHECK_DIR)/outline.log
	@if diff <(grep "^export DIE_AREA\|^export CORE_AREA" $(OUTLINE)) \
	  <(grep "^export DIE_AREA\|^export CORE_AREA" $(OUTLINE_CHECK_DIR)/outline.mk); then \
	  echo "outline check: PASS the synthesis gives the committed outline $(notdir $(OUTLINE))"; \
	else \
	  echo "outline check: FAIL the synthesis gives another outline than $(notdir $(OUTLINE)); derive and commit it"; exit 1; \
	fi

# A die held to 40,000 um2 cannot take the derivative's synthesis
outline-check-fails:
	@if $(MAKE) --no-print-directory outline-check OUTLINE_DIE_MAX=40000 \
	  OUTLINE_CHECK_DIR=$(BUILD)/outline_check_bad > $(BUILD)/outline_check_bad.log 2>&1; then \
	  cat $(BUILD)/outline_check_bad.log; echo "outline-check-fails: the small die passed"; exit 1; \
	fi
	@grep "FAIL" $(BUILD)/outline_check_bad.log
	@grep -q "outline check: FAIL the synthesis does not fit" $(BUILD)/outline_check_bad.log || { \
	  echo "outline-check-fails: the small die failed, but not on its size"; exit 1; }
	@echo "outline-check-fails: the small die stopped the floorplan, as it must"

# Write the south edge pin order from the top's ports
pin-order:
	python3 flow/pin_order.py rtl/$(DESIGN_NAME).v flow/pin_order.txt

# Floorplan: outline, pins, scan flops, macros, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(NETLIST) $(FLOW_INPUTS)
	$(if $(filter 1,$(OUTLINE_CHECK)),$(MAKE) --no-print-directory outline-check)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Placement: a first placement for the scan chains, then timing-driven global placement. A layout with
# spare cells places them after the first placement.
SPARE_INPUTS := $(if $(filter 1,$(SPARE_CELLS)),flow/spare_cells.tcl flow/spare_list.tcl \
  $(or $(SPARE_CLUSTERS),flow/spare_clusters.txt)) $(if $(filter 1,$(SPARE_RECENTRE)),flow/spare_recentre.tcl)
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/placed.tcl $(SPARE_INPUTS)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-flow check-floorplan

# Repair and legalize the placement
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb flow/place_done.tcl flow/path_groups.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, SRAM clock pins and timing repair at SS and FF
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/clock_prepare.tcl flow/clock_done.tcl flow/macro_clock.tcl \
  flow/clock_report.tcl flow/path_groups.tcl flow/scan_reorder.tcl $(MACRO_TAP_TABLE)
	$(ORFS) do-4_1_cts do-4_cts

# Global route with timing repair on its parasitics
global-route: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/global_route_done.tcl flow/macro_clock.tcl \
  flow/clock_report.tcl flow/path_groups.tcl $(MACRO_TAP_TABLE)
	$(ORFS) do-5_1_grt

# Filler cells and detailed route
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb flow/route_prepare.tcl flow/route_done.tcl
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Extraction, final timing at both corners and the final database, DEF and netlist
final: $(RESULTS)/6_final.def

$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb flow/final_prepare.tcl flow/final_done.tcl flow/clock_report.tcl \
  flow/path_groups.tcl
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# GDS merged with the cells' layouts
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

# Hand-off views: GDS, abstract LEF, Liberty at SS and FF (a session each), netlist, SPEF, SDC by
# mode, pin order and the clock report
HANDOFF := $(BUILD)/handoff
HANDOFF_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl HANDOFF_DIR=$(abspath $(HANDOFF)) \
  PROJECT_SDC_DIR=$(CURDIR)/constraints HANDOFF_FUNC_SDC=$(CURDIR)/$(FUNC_SDC)

handoff: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff-build

# Build the views of the routed layout in RESULTS; the ECO of release 1.1 gives its own
handoff-build:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(HANDOFF_RUN) HANDOFF_VIEW=abstract RUN_LOG_NAME_STEM=handoff_abstract
	for corner in slow fast; do \
	  $(HANDOFF_RUN) HANDOFF_VIEW=liberty HANDOFF_CORNER=$$corner RUN_LOG_NAME_STEM=handoff_$$corner; \
	done
	for mode in func shift; do \
	  $(HANDOFF_RUN) HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode RUN_LOG_NAME_STEM=handoff_$$mode; \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(DESIGN_NAME).gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/$(DESIGN_NAME).v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/$(DESIGN_NAME).spef
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_FILE=$(HANDOFF)/$(DESIGN_NAME)_clock.rpt
	cp flow/pin_order.txt $(HANDOFF)/$(DESIGN_NAME)_pin_order.txt
	python3 flow/handoff_manifest.py --out $(HANDOFF)/MANIFEST --commit $(LAYOUT_COMMIT) \
	  $(HANDOFF)/$(DESIGN_NAME).gds=handoff $(HANDOFF)/$(DESIGN_NAME).spef=handoff \
	  $(HANDOFF)/$(DESIGN_NAME).v=handoff
	ls -l $(HANDOFF)
	$(MAKE) --no-print-directory handoff-checks

# Committed views: copy the text views that make handoff built into their release folder, with the manifest that
# lists the GDS, SPEF and netlist, which are not committed, by their hashes. LAYOUT_COMMIT names the
# commit whose layout they come from, when that is not the one checked out.
VIEWS := $(DESIGN_NAME).lef $(DESIGN_NAME)_ss.lib $(DESIGN_NAME)_ff.lib $(DESIGN_NAME)_func.sdc \
  $(DESIGN_NAME)_shift.sdc $(DESIGN_NAME)_pin_order.txt $(DESIGN_NAME)_clock.rpt
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
HANDOFF_COMMITTED ?= handoff/release-1.4

handoff-views:
	cp $(addprefix $(HANDOFF)/,$(VIEWS) MANIFEST) $(HANDOFF_COMMITTED)/
	git status --short handoff

# Checks of the built views: the abstract against the design, and the port budgets in the timing models
HANDOFF_CHECKS := $(BUILD)/handoff_checks
LEF_CHECK = python3 flow/check_lef.py --rtl rtl/$(DESIGN_NAME).v --order flow/pin_order.txt --outline $(OUTLINE)
BUDGET_NETLIST ?= $(HANDOFF)/$(DESIGN_NAME).v
BUDGET_DRIVER_ss := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*)
BUDGET_DRIVER_ff := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_*.lib*)
BUDGET_RUN = DESIGN_NAME=$(DESIGN_NAME) BUDGET_SDC=$(FUNC_SDC) BUDGET_NETLIST=$(BUDGET_NETLIST) \
  $(PNR) flow/liberty_budget.tcl

handoff-checks: lef-check liberty-budget

lef-check:
	$(LEF_CHECK) $(HANDOFF)/$(DESIGN_NAME).lef

# Each corner's model is read back in a session of its own
liberty-budget:
	mkdir -p $(HANDOFF_CHECKS)
	BUDGET_LIBERTY=$(HANDOFF)/$(DESIGN_NAME)_ss.lib BUDGET_DRIVER_LIBS="$(BUDGET_DRIVER_ss)" \
	  BUDGET_REPORT=$(HANDOFF_CHECKS)/liberty_budget_ss.rpt $(BUDGET_RUN)
	BUDGET_LIBERTY=$(HANDOFF)/$(DESIGN_NAME)_ff.lib BUDGET_DRIVER_LIBS="$(BUDGET_DRIVER_ff)" \
	  BUDGET_REPORT=$(HANDOFF_CHECKS)/liberty_budget_ff.rpt $(BUDGET_RUN)

# Bad abstracts made from the committed one: two pins swapped, a pin on M4, a statement the check does
# not read. Each must fail on its own fault.
LEF_CASES := lef_swapped_pins:"pin order differs" lef_pin_on_m4:"on M4" lef_unparsed_line:"unparsed line"

lef-check-fails:
	mkdir -p $(HANDOFF_CHECKS)
	$(LEF_CHECK) $(HANDOFF_COMMITTED)/$(DESIGN_NAME).lef > $(HANDOFF_CHECKS)/lef_good.log || { \
	  cat $(HANDOFF_CHECKS)/lef_good.log; echo "lef-check-fails: the committed view fails, so the cases prove nothing"; \
	  exit 1; }
	@for entry in $(LEF_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  sed -f tests/cases/$$case.sed $(HANDOFF_COMMITTED)/$(DESIGN_NAME).lef > $(HANDOFF_CHECKS)/$$case.lef; \
	  if $(LEF_CHECK) $(HANDOFF_CHECKS)/$$case.lef > $(HANDOFF_CHECKS)/$$case.log; then \
	    cat $(HANDOFF_CHECKS)/$$case.log; echo "lef-check-fails: $$case passed"; exit 1; \
	  fi; \
	  grep "FAIL" $(HANDOFF_CHECKS)/$$case.log; \
	  grep -q "FAIL.*$$expected" $(HANDOFF_CHECKS)/$$case.log || { \
	    echo "lef-check-fails: $$case failed, but not on '$$expected'"; exit 1; }; \
	done
	@echo "lef-check-fails: every bad abstract was rejected on its fault, as it must be"

# Bad SS models made from the built one: the RX valid pin without its arcs, and with a 900 ps setup time
LIBERTY_CASES := liberty_lost_arc:"rx_valid has no arc" liberty_late_input:"rx_valid needs"

liberty-budget-fails:
	mkdir -p $(HANDOFF_CHECKS)
	@for entry in $(LIBERTY_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  sed -f tests/cases/$$case.sed $(HANDOFF)/$(DESIGN_NAME)_ss.lib > $(HANDOFF_CHECKS)/$$case.lib; \
	  if BUDGET_LIBERTY=$(HANDOFF_CHECKS)/$$case.lib BUDGET_DRIVER_LIBS="$(BUDGET_DRIVER_ss)" \
	    BUDGET_REPORT=$(HANDOFF_CHECKS)/$$case.rpt $(BUDGET_RUN) > $(HANDOFF_CHECKS)/$$case.log 2>&1; then \
	    cat $(HANDOFF_CHECKS)/$$case.log; echo "liberty-budget-fails: $$case passed"; exit 1; \
	  fi; \
	  grep "FAIL" $(HANDOFF_CHECKS)/$$case.log; \
	  grep -q "FAIL.*$$expected" $(HANDOFF_CHECKS)/$$case.log || { \
	    echo "liberty-budget-fails: $$case failed, but not on '$$expected'"; exit 1; }; \
	done
	@echo "liberty-budget-fails: every bad model was rejected on its fault, as it must be"

# Unmatched constraints, open endpoints, unconnected supplies and macro legality, in each mode
check-flow:
	for mode in func shift; do \
	  MODE_SDC=$(CURDIR)/$$($(MODE_SDC_OF)) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl \
	    RUN_LOG_NAME_STEM=check_flow_$$mode; \
	done

# Floorplan and scan targets on the placed design
check-floorplan:
	$(LAYOUT_ENV) LAYOUT_DEF=$(RESULTS)/3_3_place_gp.def $(PNR) flow/check_floorplan.tcl

# The floorplan check must reject a small layout that breaks its rules
check-floorplan-fails:
	if $(LAYOUT_ENV) LAYOUT_DEF=tests/cases/floorplan_bad.def $(PNR) flow/check_floorplan.tcl; then \
	  echo "check-floorplan-fails: the bad floorplan passed"; exit 1; \
	fi
	@echo "check-floorplan-fails: the bad floorplan was rejected, as it must be"

# Pictures: the routed layout with its units and macros named, and the placement by unit
PICTURE_ENV = $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.3

LAYOUT_PICTURE ?= doc/layout.png
PICTURE_DEF ?= $(LEVEL_RESULTS)/6_final.def

picture: picture-layout
	$(PICTURE_ENV) LAYOUT_DEF=$(RESULTS)/3_3_place_gp.def PICTURE=doc/placement.png openroad -exit -no_init \
	  flow/picture.tcl

picture-layout:
	mkdir -p doc
	$(PICTURE_ENV) LAYOUT_DEF=$(PICTURE_DEF) PICTURE=$(LAYOUT_PICTURE) openroad -exit -no_init \
	  flow/picture_final.tcl

# The grade's routed layout after its ECO stage
grade-picture:
	$(MAKE) --no-print-directory $(GRADE_VARS) picture-layout LAYOUT_PICTURE=doc/layout_1100.png \
	  PICTURE_DEF=$(GRADE_RESULTS)/6_final.def

# Worst path of each path group in each mode, setup at SS and hold at FF and SS, on a finished layout
# with sign-off's own database, parasitics and views. The timer is OpenROAD's, which sign-off runs.
# The router's own timer takes another reference register for the port budgets and counts its clock
# arrival otherwise, which put the release run's worst port paths up to 35 ps away from sign-off's.
PATHS_SIGNOFF ?= build/signoff/$(DESIGN_NAME)
PATHS_LAYOUT ?= $(PATHS_SIGNOFF)/layout/final.odb
PATHS_SPEF_SS ?= $(PATHS_SIGNOFF)/parasitics/SS.spef
PATHS_SPEF_FF ?= $(PATHS_SIGNOFF)/parasitics/FF.spef
PATHS_DIR ?= $(BUILD)/paths
PATHS_RUN ?= $(PATHS_LAYOUT)
PATHS_TIMER ?= openroad -exit -no_init -threads $(THREADS)
PATHS_ENV = $(LAYOUT_ENV) PATHS_DIR=$(PATHS_DIR)

# The sequential views are sign-off's copies, whose clock gates pass the clock without a condition.
# With the kit's own, the timer stops the clock at a gate whose enable or test input is held at 1 and
# leaves its flops untimed in shift mode.
paths_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(NLDM_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(PATHS_SIGNOFF)/liberty$(NLDM_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(MACRO_VIEWS)

.PHONY: paths paths-fails macro-timing
paths: $(MACRO_VIEWS)
	rm -rf $(PATHS_DIR)
	mkdir -p $(PATHS_DIR)
	for mode in func shift; do \
	  for corner in SS FF; do \
	    checks="setup hold"; libs="$(call paths_libs,SS)"; spef=$(PATHS_SPEF_SS); \
	    if [ $$corner = FF ]; then checks=hold; libs="$(call paths_libs,FF)"; spef=$(PATHS_SPEF_FF); fi; \
	    $(PATHS_ENV) LAYOUT=$(PATHS_LAYOUT) PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_CHECKS="$$checks" \
	      PATHS_LIBS="$$libs" PATHS_SPEF=$$spef PATHS_SDC=$$($(MODE_SDC_OF)) \
	      $(PATHS_TIMER) flow/path_groups.tcl > $(PATHS_DIR)/$${mode}_$$corner.log 2>&1 && status=0 || status=$$?; \
	    grep "^paths:" $(PATHS_DIR)/$${mode}_$$corner.log || true; \
	    if [ $$status -ne 0 ] || ! grep -q "^paths: $$mode at $$corner done" $(PATHS_DIR)/$${mode}_$$corner.log; then \
	      tail -5 $(PATHS_DIR)/$${mode}_$$corner.log; echo "paths: FAIL $$mode at $$corner"; exit 1; \
	    fi; \
	  done; \
	done
	{ echo "Worst paths by path group"; echo "========================="; echo; \
	  echo "Written by \`\`make paths\`\` from $(PATHS_RUN), with the parasitics"; \
	  echo "$(notdir $(PATHS_SPEF_SS)) at SS and $(notdir $(PATHS_SPEF_FF)) at FF, in one session for each mode and corner."; \
	  echo "Times are in ps. Depth counts the cells on the data path between start and end point."; \
	  echo "The largest contributor is the slowest single cell arc or wire on the data path, leaving"; \
	  echo "out the clock network and a port's external delay."; \
	  echo; \
	  for mode in func shift; do \
	    cat $(PATHS_DIR)/$${mode}_SS_setup.rst $(PATHS_DIR)/$${mode}_FF_hold.rst $(PATHS_DIR)/$${mode}_SS_hold.rst; \
	  done; } > $(PATHS_DIR)/paths.rst
	@echo "paths: tables in $(PATHS_DIR)/paths.rst, paths in $(PATHS_DIR)/*_paths.rpt"

# SRAM timing by path group, by macro and by input class, with the derived macro views: each mode at SS
# and FF in a session of its own, on sign-off's layout and parasitics as for make paths
MACRO_TIMING_DIR ?= $(BUILD)/macro_timing
MACRO_MARGIN ?= 10

macro-timing: $(MACRO_VIEWS)
	rm -rf $(MACRO_TIMING_DIR)
	mkdir -p $(MACRO_TIMING_DIR)
	pids=(); for mode in func shift; do \
	  for corner in SS FF; do \
	    libs="$(call paths_libs,SS)"; spef=$(PATHS_SPEF_SS); \
	    if [ $$corner = FF ]; then libs="$(call paths_libs,FF)"; spef=$(PATHS_SPEF_FF); fi; \
	    $(PATHS_ENV) LAYOUT=$(PATHS_LAYOUT) MACRO_MODE=$$mode MACRO_CORNER=$$corner MACRO_LIBS="$$libs" \
	      MACRO_SPEF=$$spef MACRO_SDC=$$($(MODE_SDC_OF)) MACRO_MARGIN=$(MACRO_MARGIN) \
	      MACRO_OUT=$(MACRO_TIMING_DIR)/$${mode}_$$corner.txt openroad -exit -no_init -threads 2 \
	      flow/macro_timing.tcl > $(MACRO_TIMING_DIR)/$${mode}_$$corner.log 2>&1 & pids+=($$!); \
	  done; \
	done; \
	status=0; for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	for session in func_SS func_FF shift_SS shift_FF; do \
	  grep "^macro timing:" $(MACRO_TIMING_DIR)/$$session.log || true; \
	  grep -q "^macro timing: .* done" $(MACRO_TIMING_DIR)/$$session.log || status=1; \
	done; \
	[ $$status = 0 ] || { echo "macro timing: FAIL a session did not finish"; exit 1; }
	python3 flow/macro_timing.py --margin $(MACRO_MARGIN) --source "$(PATHS_RUN)" $(MACRO_TIMING_DIR) \
	  > $(MACRO_TIMING_DIR)/macro_timing.rst
	@echo "macro timing: tables in $(MACRO_TIMING_DIR)/macro_timing.rst"

# Failing setup cones of each path group, grouped by start and end bank with their cell count and
# main cause, and the named paths of the timing budget, at SS in the functional mode
CONE_DIR ?= $(BUILD)/cones
CONE_NAMED ?= flow/named_paths.tcl

.PHONY: cones cones-fails
cones: $(MACRO_VIEWS)
	@for needed in $(PATHS_SIGNOFF) $(PATHS_LAYOUT) $(filter-out placement,$(PATHS_SPEF_SS)); do \
	  [ -e $$needed ] || { echo "cones: FAIL $$needed does not exist"; exit 1; }; \
	done
	rm -rf $(CONE_DIR)
	mkdir -p $(CONE_DIR)
	$(PATHS_ENV) LAYOUT=$(PATHS_LAYOUT) CONE_DIR=$(CONE_DIR) CONE_LIBS="$(call paths_libs,SS)" \
	  CONE_SPEF=$(PATHS_SPEF_SS) CONE_SDC=$(FUNC_SDC) CONE_NAMED=$(CONE_NAMED) \
	  $(PATHS_TIMER) flow/cone_report.tcl > $(CONE_DIR)/cones.log 2>&1 || { tail -5 $(CONE_DIR)/cones.log; \
	  echo "cones: FAIL the report did not finish"; exit 1; }
	@grep -q "^cones: done" $(CONE_DIR)/cones.log || { echo "cones: FAIL no verdict"; exit 1; }
	@grep "^cones:" $(CONE_DIR)/cones.log

# A missing sign-off folder, an endpoint report without its column header and a path report without
# its slack section must each stop make cones
CONES_BAD_REPORTS = tests/cases/cones_no_header.rpt:parse_end_report:"before the column header" \
  tests/cases/cones_no_slack.rpt:worst_path:"the report has no slack"

cones-fails:
	rm -rf $(BUILD)/cones_bad
	mkdir -p $(BUILD)/cones_bad
	@if $(MAKE) --no-print-directory cones PATHS_SIGNOFF=$(BUILD)/cones_bad/missing \
	  CONE_DIR=$(BUILD)/cones_bad/out > $(BUILD)/cones_bad/missing.log 2>&1; then \
	  echo "cones-fails: a missing sign-off folder passed"; exit 1; \
	fi
	@grep "^cones: FAIL .*missing does not exist" $(BUILD)/cones_bad/missing.log || { \
	  cat $(BUILD)/cones_bad/missing.log; echo "cones-fails: the missing folder did not fail on what it must"; exit 1; }
	@for case in $(CONES_BAD_REPORTS); do \
	  file=$${case%%:*}; rest=$${case#*:}; parser=$${rest%%:*}; expected=$${rest#*:}; \
	  echo "source flow/path_groups.tcl; source flow/cone_parse.tcl; $$parser [read [open $$file]]" \
	    > $(BUILD)/cones_bad/parse.tcl; \
	  if tclsh $(BUILD)/cones_bad/parse.tcl > $(BUILD)/cones_bad/parse.log 2>&1; then \
	    echo "cones-fails: $$file was parsed"; exit 1; \
	  fi; \
	  grep -m1 "$$expected" $(BUILD)/cones_bad/parse.log || { \
	    cat $(BUILD)/cones_bad/parse.log; echo "cones-fails: $$file did not fail on what it must"; exit 1; }; \
	done
	@echo "cones-fails: the missing folder and the bad reports were rejected, as they must be"

# A layout without SRAMs or functional outputs, whose groups match nothing; the same without its
# SPEF; and a path report with a line that the parser does not know
PATHS_BAD_CASES = tests/cases/paths_small.spef:"match nothing" $(BUILD)/paths_bad/missing.spef:"does not exist"

paths-fails:
	rm -rf $(BUILD)/paths_bad
	mkdir -p $(BUILD)/paths_bad
	@for case in $(PATHS_BAD_CASES); do \
	  spef=$${case%%:*}; expected=$${case#*:}; \
	  if $(PATHS_ENV) PATHS_DIR=$(BUILD)/paths_bad LAYOUT=tests/cases/scan_bad.def PATHS_MODE=func \
	    PATHS_CORNER=SS PATHS_CHECKS=setup PATHS_LIBS="$(CELL_LIBS_slow)" PATHS_SPEF=$$spef \
	    PATHS_SDC=tests/cases/clock_bad.sdc $(PATHS_TIMER) flow/path_groups.tcl > $(BUILD)/paths_bad/run.log 2>&1; then \
	    echo "paths-fails: the bad layout passed with $$spef"; exit 1; \
	  fi; \
	  grep "^paths: FAIL.*$$expected" $(BUILD)/paths_bad/run.log || { \
	    echo "paths-fails: the bad layout with $$spef did not fail on what it must"; exit 1; }; \
	done
	@echo 'source flow/path_groups.tcl; parse_path_report [read [open tests/cases/paths_bad.rpt]]' \
	  > $(BUILD)/paths_bad/parse.tcl
	@if tclsh $(BUILD)/paths_bad/parse.tcl > $(BUILD)/paths_bad/parse.log 2>&1; then \
	  echo "paths-fails: the bad report was parsed"; exit 1; \
	fi
	@grep -m1 "unparsed report line" $(BUILD)/paths_bad/parse.log
	@echo "paths-fails: the bad layouts and the bad report were rejected, as they must be"

# Synthesis through global placement with its checks, as CI runs it
flow-ci: place check-floorplan-fails
	@grep -h "placed: setup" $(BUILD)/logs/asap7/$(DESIGN_NAME)/base/3_3_place_gp.log

# The 1,100 MHz grade: the same RTL laid out again at a 909 ps clock, in a folder of its own and at
# its own thread count. Any target of this file runs for the grade as grade-TARGET.
GRADE_BUILD := build/flow1100
GRADE_THREADS := 6
GRADE_VARS := BUILD=$(GRADE_BUILD) THREADS=$(GRADE_THREADS) FLOW_CONFIG=flow/config_1100.mk \
  FUNC_SDC=constraints/func_1100.sdc HANDOFF_COMMITTED=handoff/release-2.2 SYNTH_EFFORT=high \
  SYNTH_MACRO_VIEWS=$(CURDIR)/$(MACRO_VIEW_DIR) SYNTH_MACRO_DEPS="$(MACRO_VIEWS)"

grade-%: $(MACRO_VIEWS)
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

# The grade's last hold misses (SRAM inputs, and scan inputs next to the spare flops, which func mode
# leaves unclocked) are mended on its routed database by release 1.2's ECO
# stage, and its hand-off views come from the result. Its delay cells are chosen to 18 ps and each
# routed endpoint keeps 8 ps, as at 900 MHz: with the stage's 14 and 12 ps, four rounds left queue
# store pair 3's write data bit 6 at 9.5 ps with 19.5 ps chosen for it.
GRADE_ECO_VARS := ECO2_BASE=$(GRADE_BUILD)/results/asap7/$(DESIGN_NAME)/base ECO2_NAME=eco ECO2_SETUP_TARGET=50 \
  ECO2_BUFFER=BUFx2_ASAP7_75t_L ECO2_HOLD_MARGIN=18 ECO2_WATCHED_MARGIN=18 ECO2_ROUTED_MARGIN=8
GRADE_RESULTS := $(GRADE_BUILD)/results/asap7/$(DESIGN_NAME)/eco
GRADE_HANDOFF := $(GRADE_BUILD)/handoff-eco

.PHONY: grade-layout grade-handoff-build
grade-layout: $(MACRO_VIEWS)
	$(MAKE) --no-print-directory $(GRADE_VARS) final
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_ECO_VARS) eco2

grade-handoff-build:
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_ECO_VARS) eco2-handoff-build

# The rebuilt grade must be release 2.2 itself: its GDS (dates zeroed), SPEF and netlist hash as
# release 2.2's manifest lists them (release-2.2-check, with the targets of eco/eco.mk)
RELEASE_2_2_MANIFEST ?= handoff/release-2.2/MANIFEST
GRADE_CHECK_DIR := $(GRADE_BUILD)/release-check

# The 900 MHz level, release 1.4: the same flow as the grade at the specification's clock, and the ECO
# stage on its routed database for the SRAM inputs that routing leaves under the hold margin. Its
# hand-off views come from the result. The delay cells are chosen to 18 ps, as the derivative's are:
# at the stage's 14 ps, four rounds left the completion store's write data bit 61 at 11.4 ps routed
# with up to 19 ps chosen for it. Routed, each endpoint keeps 8 ps on top of the 10 ps of hold
# uncertainty in the constraints: the delay cells of the queue stores' write data find rows only
# 84 um from their pins, and their routed delay strays. Bits of queue store pair 3 stayed at 10.6 and
# 11.8 ps with up to 23 ps chosen, against the stage's routed 12 ps, and in a later layout the
# completion store's bit 34 stayed at 9.7 ps with 22.5 ps chosen, against 10 ps. The ECOs of
# releases 1.1 and 1.2 (eco/eco.mk and the default variables of eco/eco2.mk) belong to release 1.0's
# layout and no longer run.
LEVEL_ECO_VARS := ECO2_BASE=$(RESULTS) ECO2_NAME=eco ECO2_SETUP_TARGET=60 ECO2_BUFFER=BUFx2_ASAP7_75t_L \
  ECO2_HOLD_MARGIN=18 ECO2_WATCHED_MARGIN=18 ECO2_ROUTED_MARGIN=8
LEVEL_RESULTS := $(BUILD)/results/asap7/$(DESIGN_NAME)/eco
LEVEL_HANDOFF := $(BUILD)/handoff-eco

.PHONY: layout layout-handoff-build layout-handoff-views
layout: $(MACRO_VIEWS)
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory $(LEVEL_ECO_VARS) eco2

layout-handoff-build:
	$(MAKE) --no-print-directory $(LEVEL_ECO_VARS) eco2-handoff-build

# Copy the built views into handoff/release-1.4
layout-handoff-views:
	$(MAKE) --no-print-directory $(LEVEL_ECO_VARS) HANDOFF=$(LEVEL_HANDOFF) handoff-views

# The rebuilt level must be release 1.4 itself
RELEASE_1_4_MANIFEST ?= handoff/release-1.4/MANIFEST

# Continuous integration, one target a step
.PHONY: ci ci-function ci-flow ci-crossing ci-equiv ci-early ci-grade-function ci-grade-flow ci-grade-equiv ci-grade-early
ci: ci-function ci-flow ci-crossing ci-equiv ci-early ci-grade-function ci-grade-flow ci-grade-equiv ci-grade-early

ci-function: $(FIXED_SOURCE)/rtl.done $(FIXED_BENCH)/bench.done
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/ci-function

ci-flow: flow-ci

# The register crossing's random probe and the bench's register runs with the synchronizer model, and
# their failures on the crossings before the fix
ci-crossing: $(FIXED_SOURCE)/rtl.done $(FIXED_BENCH)/bench.done
	$(MAKE) --no-print-directory crossing-probe
	$(MAKE) --no-print-directory crossing-probe-fails
	$(MAKE) --no-print-directory crossing-bench
	$(MAKE) --no-print-directory crossing-bench-fails

ci-equiv: equiv

ci-early: $(RESULTS)/3_3_place_gp.def
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS)/3_3_place_gp.def -j $(THREADS) \
	  --out build/signoff/ci-early

# The 1,100 MHz grade: lock and design items, its flow through global placement with the flow's checks,
# equivalence of that netlist, and its early sign-off
GRADE_PLACED := $(GRADE_BUILD)/results/asap7/$(DESIGN_NAME)/base/3_3_place_gp.def

ci-grade-function: $(MACRO_VIEWS) $(FIXED_SOURCE)/rtl.done $(FIXED_BENCH)/bench.done
	signoff run signoff/$(DESIGN_NAME)_1100.toml --only lock,design -j $(THREADS) \
	  --out build/signoff/ci-grade-function

ci-grade-flow:
	$(MAKE) --no-print-directory grade-flow-ci

ci-grade-equiv:
	$(MAKE) --no-print-directory grade-equiv

ci-grade-early: $(MACRO_VIEWS)
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_PLACED)
	signoff run signoff/$(DESIGN_NAME)_1100.toml --early $(GRADE_PLACED) -j $(THREADS) \
	  --out build/signoff/ci-grade-early

# Own checks: equivalence, scan shift, the four-state run, cells and the clock tree
include tests/checks.mk tests/faults.mk tools/equiv.mk tools/fourstate.mk tools/crossing.mk
include tests/power.mk tests/sweep.mk eco/eco.mk eco/eco2.mk w32/bench.mk w32/w32.mk
$(eval $(call release_targets,2.2,$(GRADE_HANDOFF),RELEASE_2_2_MANIFEST,$(GRADE_CHECK_DIR)))
$(eval $(call release_targets,1.4,$(LEVEL_HANDOFF),RELEASE_1_4_MANIFEST,$(BUILD)/release-check))

# Murphi models of the protocol and the slot pipeline, outside CI
.PHONY: model
model:
	$(MAKE) --no-print-directory -C model model

# Sign-off from this checkout, three levels. First the layouts, on two sides: the 900 MHz level (its
# layout, ECO stage and views, at eight threads) and then the 1,100 MHz grade (likewise, in
# build/flow1100 at six threads), beside the derivative with 32 walk entries (in build/w32 at its own
# six). Each level keeps the thread count that its manifest was made at. The macro views are derived
# once, before both start. No sign-off starts until every detailed route is done, since two flat
# routes and sign-off sessions together approach the machine's memory. Then the sign-offs, at most two
# at once: the 900 MHz level's and then the grade's (each with the project's own checks and the check
# that the layout is the release it must be), beside the derivative's. Each side writes its log to
# build/signoff-*.log. The tap ECO of release 3.1 (w32/taps.mk) belongs to release 3.0's layout and no
# longer runs.
.PHONY: signoff signoff-layouts signoff-level grade-signoff grade-own-checks own-checks signoff-other signoff-first
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := build

signoff: $(MACRO_VIEWS) $(FIXED_SOURCE)/rtl.done $(FIXED_BENCH)/bench.done $(W32_SOURCE)/rtl.done \
  $(W32_BENCH)/bench.done
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory signoff-layouts; \
	echo "signoff: layouts done after $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory signoff-first > $(SIGNOFF_LOGS)/signoff-first.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory signoff-other > $(SIGNOFF_LOGS)/signoff-other.log 2>&1 & other=$$!; \
	status=0; wait $$first || status=1; wait $$other || status=1; \
	grep -h "^SIGNOFF\|FAIL" $(SIGNOFF_LOGS)/signoff-first.log $(SIGNOFF_LOGS)/signoff-other.log || true; \
	echo "signoff: three levels in $$(( $$(date +%s) - start )) s"; \
	[ $$status = 0 ] || { echo "signoff: FAIL see $(SIGNOFF_LOGS)/signoff-first.log and signoff-other.log"; exit 1; }

signoff-layouts:
	{ $(MAKE) --no-print-directory layout && $(MAKE) --no-print-directory layout-handoff-build && \
	  $(MAKE) --no-print-directory grade-layout && $(MAKE) --no-print-directory grade-handoff-build; } \
	  > $(SIGNOFF_LOGS)/layouts-first.log 2>&1 & first=$$!; \
	{ $(MAKE) --no-print-directory w32-layout && $(MAKE) --no-print-directory w32-handoff-build; } \
	  > $(SIGNOFF_LOGS)/layouts-other.log 2>&1 & other=$$!; \
	status=0; wait $$first || status=1; wait $$other || status=1; \
	[ $$status = 0 ] || { tail -5 $(SIGNOFF_LOGS)/layouts-first.log $(SIGNOFF_LOGS)/layouts-other.log; \
	  echo "signoff: FAIL a layout was not built"; exit 1; }

# The 900 MHz level's sign-off, then the grade's, each with its own checks and manifest check; the
# grade's runs even if the first fails
signoff-first:
	status=0; $(MAKE) --no-print-directory signoff-level || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	exit $$status

# The derivative's sign-off, with its own checks and manifest check
signoff-other:
	$(MAKE) --no-print-directory w32-signoff

signoff-level:
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) --out build/signoff/$(DESIGN_NAME) \
	  -D synthesis=$(SYNTH_DIR) -D layout=$(LEVEL_RESULTS) -D handoff=$(LEVEL_HANDOFF) \
	  -D views=$(MACRO_VIEW_DIR) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory release-1.4-check

# The grade's sign-off and own checks, on its layout after the ECO stage; its frozen start is the
# 900 MHz level's layout before its ECO stage
grade-signoff:
	signoff run signoff/$(DESIGN_NAME)_1100.toml -j $(GRADE_THREADS) --out build/signoff/$(DESIGN_NAME)_1100 \
	  -D synthesis=$(GRADE_BUILD)/synth -D layout=$(GRADE_RESULTS) -D handoff=$(GRADE_HANDOFF) \
	  -D start=$(RESULTS) -D views=$(MACRO_VIEW_DIR) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory grade-own-checks
	$(MAKE) --no-print-directory release-2.2-check

grade-own-checks:
	$(MAKE) --no-print-directory $(GRADE_VARS) fourstate
	$(MAKE) --no-print-directory $(GRADE_VARS) scan-shift SCAN_LAYOUT=$(GRADE_RESULTS)/6_final.odb \
	  SCAN_DIR=$(GRADE_BUILD)/scan-eco
	$(MAKE) --no-print-directory $(GRADE_VARS) cells-check CELLS_LAYOUT=$(GRADE_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(GRADE_VARS) clock-check CLOCK_LAYOUT=$(GRADE_RESULTS)/6_final.odb \
	  CLOCK_SPEF=$(GRADE_RESULTS)/6_final.spef

# Copy the grade's built views into handoff/release-2.2
grade-handoff-views:
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_ECO_VARS) HANDOFF=$(GRADE_HANDOFF) handoff-views

own-checks:
	$(MAKE) --no-print-directory fourstate
	$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(LEVEL_RESULTS)/6_final.odb SCAN_DIR=$(BUILD)/scan-eco
	$(MAKE) --no-print-directory cells-check CELLS_LAYOUT=$(LEVEL_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory clock-check CLOCK_LAYOUT=$(LEVEL_RESULTS)/6_final.odb \
	  CLOCK_SPEF=$(LEVEL_RESULTS)/6_final.spef
