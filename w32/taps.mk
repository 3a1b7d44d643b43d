# Release 3.1: the SRAM clock taps of the derivative after routing

# Start: release 3.0's routed database after its hold stage. Each round writes a layout variant of
# its own (taps_r1, taps_r2, ...); the last is copied to taps_routed, and release 1.2's delay-cell
# stage makes the level's layout (taps) from it.
TAPS_BASE := $(W32_RESULTS)
TAPS_DIR := $(W32_BUILD)/taps_rounds
TAPS_LAYOUTS := $(W32_BUILD)/results/asap7/$(DESIGN_NAME)
TAPS_ROUTED := $(TAPS_LAYOUTS)/taps_routed
TAPS_RESULTS := $(TAPS_LAYOUTS)/taps
TAPS_HANDOFF := $(W32_BUILD)/handoff-taps
TAPS_ECO_DIR := $(W32_BUILD)/taps

# Targets: each tap within 8 ps of its table at SS; the rounds stop at 67 ps of skew at SS, 3 ps
# inside the level's 70. A moved tap aims 3 ps to the side its limiting paths need, and one at the
# early end takes at most 4 ps more lead than its table. A tap within 5 ps of its table stays.
TAPS_WINDOW := 8
TAPS_AIM := 3
TAPS_EARLY_CAP := 4
TAPS_MOVE_AT := 5
TAPS_SKEW_TARGET := 67
TAPS_SETUP_GUARD := 55
TAPS_HOLD_MARGIN := 10
TAPS_ROUNDS := 4

# The level's clock check: the same tree limits at FF, 70 ps of skew at SS, and the 8 ps window
TAPS_CLOCK_VARS := CLOCK_SKEW_SLOW_MAX=70 CLOCK_TAP_TOLERANCE=$(TAPS_WINDOW)

# The delay-cell stage of release 1.2, holding each SRAM input to its slack in release 3.0
TAPS_ECO2_VARS := ECO2_BASE=$(TAPS_ROUTED) ECO2_NAME=taps ECO2_SETUP_TARGET=60 ECO2_BUFFER=BUFx2_ASAP7_75t_L \
  ECO2_PREFIX=hold_taps ECO2_HOLD_MARGIN=18 ECO2_WATCHED_MARGIN=18 ECO2_REFERENCE=$(W32_BUILD)/eco/check_eco

# One session on a routed layout (TAPS_LAYOUT, a results folder): TAPS_TASK=measure times it,
# TAPS_TASK=round also plans, edits and routes
TAPS_TASK ?= measure
TAPS_LAYOUT ?= $(TAPS_BASE)
TAPS_SPEF_SS ?= $(TAPS_LAYOUT)/6_final.spef
TAPS_SPEF_FF ?= $(TAPS_SPEF_SS)
TAPS_OUT ?= $(TAPS_DIR)/measure
TAPS_ROUND ?= 0
TAPS_ENV = $(LAYOUT_ENV) PROJECT_DIR=$(CURDIR) LAYOUT=$(TAPS_LAYOUT)/6_final.odb TAPS_TASK=$(TAPS_TASK) \
  TAPS_LIBS_SLOW="$(CELL_LIBS_slow) $(MACRO_VIEWS)" TAPS_LIBS_FAST="$(CELL_LIBS_fast) $(MACRO_VIEWS)" \
  TAPS_SDC=$(FUNC_SDC) TAPS_SPEF_SLOW=$(TAPS_SPEF_SS) TAPS_SPEF_FAST=$(TAPS_SPEF_FF) TAPS_OUT=$(TAPS_OUT) \
  TAPS_ROUND=$(TAPS_ROUND) TAPS_WINDOW=$(TAPS_WINDOW) TAPS_AIM=$(TAPS_AIM) TAPS_EARLY_CAP=$(TAPS_EARLY_CAP) \
  TAPS_MOVE_AT=$(TAPS_MOVE_AT) TAPS_SKEW_TARGET=$(TAPS_SKEW_TARGET) TAPS_SETUP_GUARD=$(TAPS_SETUP_GUARD) \
  TAPS_HOLD_MARGIN=$(TAPS_HOLD_MARGIN) MACRO_TAP_TABLE=$(MACRO_TAP_TABLE) MACRO_CLOCK_LEAD=$(MACRO_CLOCK_LEAD) \
  FILL_CELLS="$(ECO_FILL_CELLS)" MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER)

.PHONY: taps-session taps-report
taps-session: $(MACRO_VIEWS)
	@mkdir -p $(TAPS_OUT)
	$(TAPS_ENV) $(PNR) eco/$(if $(filter measure,$(TAPS_TASK)),taps_measure,taps_round).tcl > $(TAPS_OUT)/session.log 2>&1 || { \
	  grep "^taps:\|Error\|ERROR" $(TAPS_OUT)/session.log | tail -5; echo "taps: FAIL the session in $(TAPS_OUT) stopped"; exit 1; }
	@grep "^taps:" $(TAPS_OUT)/session.log

# Extraction and final timing of one round's routed layout, as the release's final stage makes them
TAPS_VARIANT_ORFS = $(ORFS) FLOW_VARIANT=$(TAPS_VARIANT) ASAP7_USE_VT="LVT SLVT RVT" ADDITIONAL_LIBS="$(MACRO_VIEWS)"
taps-report:
	cp $(TAPS_BASE)/6_1_fill.sdc $(TAPS_BASE)/6_final.sdc $(TAPS_LAYOUTS)/$(TAPS_VARIANT)/
	$(TAPS_VARIANT_ORFS) do-6_report

# The level's layout: the rounds, then the delay-cell stage and the GDS
.PHONY: w32-taps w32-taps-rounds w32-taps-hold w32-taps-measure
w32-taps: w32-taps-rounds
	$(MAKE) --no-print-directory w32-taps-hold

w32-taps-hold: $(W32_SOURCE)/rtl.done $(MACRO_VIEWS)
	$(MAKE) --no-print-directory $(W32_VARS) $(TAPS_ECO2_VARS) eco2

w32-taps-rounds: $(W32_SOURCE)/rtl.done $(MACRO_VIEWS)
	MAKE="$(MAKE) --no-print-directory" TAPS_PREFIX=w32- TAPS_DIR=$(TAPS_DIR) TAPS_BASE=$(TAPS_BASE) \
	  TAPS_LAYOUTS=$(TAPS_LAYOUTS) TAPS_ROUNDS=$(TAPS_ROUNDS) bash eco/taps_run.sh

# The tap table of a routed layout; release 3.0 with sign-off's parasitics unless told
TAPS_MEASURE_SIGNOFF ?= build/signoff/$(DESIGN_NAME)_w32/parasitics
w32-taps-measure: $(W32_SOURCE)/rtl.done $(MACRO_VIEWS)
	$(MAKE) --no-print-directory $(W32_VARS) taps-session TAPS_TASK=measure TAPS_OUT=$(TAPS_DIR)/measure \
	  TAPS_SPEF_SS=$(TAPS_MEASURE_SIGNOFF)/SS.spef TAPS_SPEF_FF=$(TAPS_MEASURE_SIGNOFF)/FF.spef

# Frozen table of the level, from the rounds' lists of changes and the delay cells. The committed
# copy must equal the built one (its configuration's rebuilt item).
TAPS_FROZEN := $(TAPS_ECO_DIR)/$(DESIGN_NAME)_w32_eco.frozen.toml

.PHONY: w32-taps-frozen
$(TAPS_FROZEN): $(TAPS_ECO_DIR)/lists/insert.txt eco/frozen_table.py
	python3 eco/frozen_table.py --changes $(sort $(wildcard $(TAPS_DIR)/round*/changes.txt)) --inserted $< \
	  --start '$$start/6_final.def' --out $@

w32-taps-frozen: $(TAPS_FROZEN)
	cp $< signoff/$(notdir $<)
	git status --short signoff

# Hand-off views of release 3.1, built as release 3.0's are, with the level's clock limits in the
# clock report
.PHONY: w32-taps-handoff-build w32-taps-handoff-views w32-taps-own-checks w32-taps-signoff w32-taps-picture
w32-taps-handoff-build: $(W32_SOURCE)/rtl.done
	$(MAKE) --no-print-directory $(W32_VARS) $(TAPS_ECO2_VARS) $(TAPS_CLOCK_VARS) eco2-handoff-build
	$(MAKE) --no-print-directory $(TAPS_FROZEN)

w32-taps-handoff-views:
	$(MAKE) --no-print-directory $(W32_VARS) $(TAPS_ECO2_VARS) HANDOFF=$(TAPS_HANDOFF) \
	  HANDOFF_COMMITTED=handoff/release-3.1 handoff-views

# The project's own checks on the level's layout
w32-taps-own-checks: $(W32_SOURCE)/rtl.done
	$(MAKE) --no-print-directory $(W32_VARS) fourstate
	$(MAKE) --no-print-directory $(W32_VARS) scan-shift SCAN_LAYOUT=$(TAPS_RESULTS)/6_final.odb \
	  SCAN_DIR=$(W32_BUILD)/scan-taps
	$(MAKE) --no-print-directory $(W32_VARS) cells-check CELLS_LAYOUT=$(TAPS_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(W32_VARS) $(TAPS_CLOCK_VARS) clock-check CLOCK_LAYOUT=$(TAPS_RESULTS)/6_final.odb \
	  CLOCK_SPEF=$(TAPS_RESULTS)/6_final.spef

# Sign-off of the level, after the check that its start is release 3.0 itself
w32-taps-signoff: $(W32_SOURCE)/rtl.done $(W32_BENCH)/bench.done
	$(MAKE) --no-print-directory release-3.0-check
	signoff run signoff/$(DESIGN_NAME)_w32_eco.toml -j $(W32_THREADS) --out build/signoff/$(DESIGN_NAME)_w32_eco \
	  -D synthesis=$(W32_BUILD)/synth -D start=$(TAPS_BASE) -D layout=$(TAPS_RESULTS) -D handoff=$(TAPS_HANDOFF) \
	  -D taps=$(TAPS_ECO_DIR) -D views=$(MACRO_VIEW_DIR) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory w32-taps-own-checks
	$(MAKE) --no-print-directory release-3.1-check

w32-taps-picture: $(W32_SOURCE)/rtl.done
	$(MAKE) --no-print-directory $(W32_VARS) picture-layout LAYOUT_PICTURE=doc/layout_w32_eco.png \
	  PICTURE_DEF=$(TAPS_RESULTS)/6_final.def

# The level's clock check must fail on a layout with one tap outside its window: a copy of the final
# layout with one queue store's macro buffer made weaker, which release 3.0's 25 ps still allows
TAPS_FAULT_DIR := $(W32_BUILD)/taps_fault
.PHONY: w32-taps-clock-fails
w32-taps-clock-fails: $(W32_SOURCE)/rtl.done
	rm -rf $(TAPS_FAULT_DIR)
	mkdir -p $(TAPS_FAULT_DIR)
	cp $(TAPS_RESULTS)/6_final.odb $(TAPS_RESULTS)/6_final.spef $(TAPS_FAULT_DIR)/
	$(LAYOUT_ENV) LAYOUT=$(TAPS_FAULT_DIR)/6_final.odb $(PNR) tests/faults/tap_off_window.tcl
	@if $(MAKE) --no-print-directory w32-clock-check $(TAPS_CLOCK_VARS) CLOCK_CORNERS=slow \
	  CLOCK_LAYOUT=$(TAPS_FAULT_DIR)/6_final.odb CLOCK_SPEF=$(TAPS_FAULT_DIR)/6_final.spef > $(TAPS_FAULT_DIR)/check.log 2>&1; then \
	  cat $(TAPS_FAULT_DIR)/check.log; echo "w32-taps-clock-fails: the tap outside its window passed"; exit 1; \
	fi
	@grep "FAIL.*tap table gives" $(TAPS_FAULT_DIR)/check.log || { \
	  cat $(TAPS_FAULT_DIR)/check.log; echo "w32-taps-clock-fails: the check failed, but not on the tap"; exit 1; }
	@if ! $(MAKE) --no-print-directory w32-clock-check CLOCK_CORNERS=slow CLOCK_LAYOUT=$(TAPS_FAULT_DIR)/6_final.odb \
	  CLOCK_SPEF=$(TAPS_FAULT_DIR)/6_final.spef > $(TAPS_FAULT_DIR)/check_release_3.0.log 2>&1; then \
	  echo "w32-taps-clock-fails: note, release 3.0's limits fail the copy too"; \
	fi
	@echo "w32-taps-clock-fails: the tap outside its window was found, as it must be"

# The rebuilt level must be release 3.1 itself
RELEASE_3_1_MANIFEST ?= handoff/release-3.1/MANIFEST
$(eval $(call release_targets,3.1,$(TAPS_HANDOFF),RELEASE_3_1_MANIFEST,$(W32_BUILD)/release-check-3.1))

# Continuous integration: lock and design items, and the bench, coverage and mutants on the copies,
# then the early sign-off of the derivative's placed layout
.PHONY: ci-w32-taps ci-w32-taps-function ci-w32-taps-early
ci-w32-taps: ci-w32-taps-function ci-w32-taps-early

ci-w32-taps-function: $(W32_SOURCE)/rtl.done $(W32_BENCH)/bench.done $(MACRO_VIEWS)
	signoff run signoff/$(DESIGN_NAME)_w32_eco.toml --only lock,design,bench,coverage,mutants -j $(W32_THREADS) \
	  --out build/signoff/ci-w32-taps-function

ci-w32-taps-early: $(W32_SOURCE)/rtl.done $(W32_BENCH)/bench.done $(MACRO_VIEWS)
	$(MAKE) --no-print-directory $(W32_VARS) $(W32_PLACED)
	signoff run signoff/$(DESIGN_NAME)_w32_eco.toml --early $(W32_PLACED) -j $(W32_THREADS) \
	  --out build/signoff/ci-w32-taps-early
