# Release 1.2: the SRAMs timed with their internal clock latency, and their short input paths mended
# on the release 1.1 layout

# Start: the release 1.1 routed database, rebuilt from the frozen RTL and scripts. The 1,100 MHz
# grade runs the same stage on its own routed database (grade-eco).
ECO2_BASE ?= $(ECO_RESULTS)
ECO2_NAME ?= eco2
ECO2_DIR := $(BUILD)/$(ECO2_NAME)
ECO2_RESULTS := $(BUILD)/results/asap7/$(DESIGN_NAME)/$(ECO2_NAME)
ECO2_REPORTS := $(BUILD)/reports/asap7/$(DESIGN_NAME)/$(ECO2_NAME)

# Margins: hold keeps the release's repair margin of 10 ps at FF and SS in both modes. The delay is
# chosen to 14 ps, since the new nets are priced by estimate until they are routed (release 1.1 saw
# up to 4 ps lost there), and the routed layout must keep 12 ps on the flow's extraction.
ECO2_REPAIR_MARGIN := 10
ECO2_HOLD_MARGIN ?= 14
ECO2_ROUTED_MARGIN ?= 12
ECO2_CHECK_BOUND ?= 30
# With a margin here, a cell input that the routed checks watch is held to its raised margin, not to
# its slack in the release (the derivative)
ECO2_WATCHED_MARGIN ?=
# With a routed check of an earlier release, an SRAM input is held only to its slack there, up to the
# margin: the stage then mends only the inputs whose hold a later change took (the tap ECO)
ECO2_REFERENCE ?=
# Setup guard band of the flow's timer (see eco/eco.mk)
ECO2_SETUP_TARGET ?= 90
# The delay cell: the hold buffer of the release, in its RVT flavour, and the names the cells take.
# A later stage on a layout that holds them names its own otherwise.
ECO2_BUFFER ?= BUFx2_ASAP7_75t_R
ECO2_PREFIX ?= hold_eco2
# The timing views: the macros' derived views in place of the kit's (ECO2_MACRO_LIBS=kit times the
# ECO on the kit's views, for sign-off's fault)
ECO2_MACRO_LIBS ?= derived
eco2_macro_libs = $(if $(filter kit,$(ECO2_MACRO_LIBS)),$(ADDITIONAL_LIBS),$(MACRO_VIEWS))
eco2_libs = $(filter-out $(ADDITIONAL_LIBS),$(call eco_libs,$(1))) $(eco2_macro_libs)

ECO2_WATCH := $(ECO2_DIR)/watch.txt
ECO2_SESSION_LAYOUT = $(if $(filter command line,$(origin ECO_SESSION_LAYOUT)),$(ECO_SESSION_LAYOUT),$(ECO2_BASE))
ECO2_ENV = $(LAYOUT_ENV) PROJECT_DIR=$(CURDIR) ECO_RVT_LEF=$(ECO_RVT_LEF) \
  LAYOUT=$(ECO2_SESSION_LAYOUT)/6_final.odb ECO_SPEF=$(ECO2_SESSION_LAYOUT)/6_final.spef \
  ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) ECO_REPAIR_MARGIN=$(ECO2_REPAIR_MARGIN) ECO_WATCH=$(ECO2_WATCH) \
  ECO_CHECK_BOUND=$(ECO2_CHECK_BOUND) \
  ECO_BUFFER=$(ECO2_BUFFER) ECO_PREFIX=$(ECO2_PREFIX)

# Run one timing session; the lists and the routed check call it for each mode and corner
.PHONY: eco2-session eco2-lists
eco2-session: $(ECO_SEQ_LIBS) $(MACRO_VIEWS)
	@mkdir -p $(ECO_FOLDER)
	@$(ECO2_ENV) ECO_TASK=$(ECO_TASK) ECO_MODE=$(ECO_MODE) ECO_CORNER=$(ECO_CORNER) ECO_OUT=$(ECO_FOLDER) \
	  ECO_INSERT=$(ECO_INSERT_LIST) ECO_SDC=$(if $(filter func,$(ECO_MODE)),$(FUNC_SDC),constraints/$(ECO_MODE).sdc) \
	  ECO_LIBS="$(call eco2_libs,$(ECO_CORNER))" $(ECO_TIMER) eco/eco2_timing.tcl \
	  > $(ECO_FOLDER)/$(ECO_TASK)_$(ECO_MODE)_$(ECO_CORNER).log 2>&1

$(ECO2_WATCH):
	mkdir -p $(dir $@)
	touch $@

# Choose the delay cells: every hold endpoint short of its margin, in any mode at either corner
eco2-lists: $(ECO2_DIR)/lists/insert.txt

$(ECO2_DIR)/lists/insert.txt: $(ECO2_BASE)/6_final.odb $(ECO2_BASE)/6_final.spef eco/eco2_timing.tcl \
  eco/eco2_common.tcl eco/eco2_lists.sh eco/sessions.sh eco/eco2.mk $(ECO_SEQ_LIBS) $(MACRO_VIEWS) \
  constraints/func.sdc constraints/shift.sdc $(ECO2_WATCH)
	rm -rf $(ECO2_DIR)/lists
	mkdir -p $(ECO2_DIR)/lists
	ECO_LISTS=$(ECO2_DIR)/lists ECO_SESSION_TARGET=eco2-session ECO2_SETUP_TARGET=$(ECO2_SETUP_TARGET) \
	  ECO2_REPAIR_MARGIN=$(ECO2_REPAIR_MARGIN) ECO2_WATCHED_MARGIN=$(ECO2_WATCHED_MARGIN) \
	  ECO2_REFERENCE=$(ECO2_REFERENCE) MAKE="$(MAKE)" bash eco/eco2_lists.sh

# Put the delay cells into the release database, place them and route the changed nets
$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_DIR)/lists/insert.txt eco/eco2_apply.tcl eco/eco2_common.tcl $(ECO2_BASE)/6_1_fill.sdc
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	$(LAYOUT_ENV) PROJECT_DIR=$(CURDIR) ECO_START=$(ECO2_BASE)/6_final.odb ECO_INSERT=$< ECO_BUFFER=$(ECO2_BUFFER) ECO_PREFIX=$(ECO2_PREFIX) \
	  ECO_LIBS="$(call eco2_libs,FF)" ECO_OUT=$(ECO2_RESULTS) ECO_REPORTS=$(ECO2_REPORTS) \
	  FILL_CELLS="$(ECO_FILL_CELLS)" MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
	  $(PNR) eco/eco2_apply.tcl 2>&1 | tee $(ECO2_DIR)/apply.log
	@grep "^eco:" $(ECO2_DIR)/apply.log
	@grep -q "^eco: routed" $(ECO2_DIR)/apply.log || { echo "eco: FAIL the edits did not route"; exit 1; }
	@violations=$$(grep "Number of violations" $(ECO2_DIR)/apply.log | tail -1 | awk '{print $$NF}' | tr -d .); \
	  echo "eco: $$violations router violations after detailed routing"; \
	  [ "$$violations" = 0 ] || { echo "eco: FAIL the router left violations"; exit 1; }
	cp $(ECO2_BASE)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO2_BASE)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	cp $(ECO2_RESULTS)/eco_2_route.odb $@

# Extraction, final timing and GDS, as the release's final stage makes them, with the derived views
ECO2_VARIANT := FLOW_VARIANT=$(ECO2_NAME) ASAP7_USE_VT="LVT SLVT RVT" ADDITIONAL_LIBS="$(MACRO_VIEWS)"
ECO2_ORFS = $(ORFS) $(ECO2_VARIANT)

$(ECO2_RESULTS)/6_final.def: $(ECO2_RESULTS)/6_1_fill.odb flow/final_prepare.tcl flow/final_done.tcl $(MACRO_VIEWS)
	$(ECO2_ORFS) do-6_report

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.def
	$(ECO2_ORFS) do-gds

# Build, route and time the ECO until every routed hold path keeps its margin, then the GDS
.PHONY: eco2
eco2: $(ECO2_WATCH) $(ECO_SEQ_LIBS) $(MACRO_VIEWS)
	MAKE="$(MAKE)" ECO_BASE=$(ECO2_BASE) ECO_DIR=$(ECO2_DIR) ECO_RESULTS=$(ECO2_RESULTS) ECO_WATCH=$(ECO2_WATCH) \
	  ECO_ROUTED_MARGIN=$(ECO2_ROUTED_MARGIN) ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) ECO_SESSION_TARGET=eco2-session \
	  ECO_LISTED=$(ECO2_DIR)/lists/insert.txt ECO_REPAIR_MARGIN=$(ECO2_REPAIR_MARGIN) bash eco/eco_run.sh
	$(MAKE) --no-print-directory $(ECO2_RESULTS)/6_final.gds

# Frozen table of the ECO's sign-off, from its list of delay cells. The committed copy must equal the
# built one (its configuration's rebuilt item).
ECO2_FROZEN := $(ECO2_DIR)/$(DESIGN_NAME)_$(ECO2_NAME).frozen.toml

$(ECO2_FROZEN): $(ECO2_DIR)/lists/insert.txt eco/frozen_table.py
	python3 eco/frozen_table.py --inserted $< --start '$$start/6_final.def' --out $@

.PHONY: eco2-frozen
eco2-frozen: $(ECO2_FROZEN)
	cp $< signoff/$(notdir $<)
	git status --short signoff

# Hand-off views of release 1.2, built as release 1.1's are, with the derived macro views. Pins,
# outline and cell flavours are kept, so the abstract must equal release 1.1's.
ECO2_ABSTRACT_CHECK = python3 eco/compare_abstracts.py handoff/release-1.1/$(DESIGN_NAME).lef
ECO2_HANDOFF := $(BUILD)/handoff-$(ECO2_NAME)
ECO2_MAKE = $(MAKE) --no-print-directory RESULTS=$(ECO2_RESULTS) REPORTS=$(ECO2_REPORTS) HANDOFF=$(ECO2_HANDOFF) \
  HANDOFF_CHECKS=$(BUILD)/handoff_checks-$(ECO2_NAME) ORFS_VARIANT='$(ECO2_VARIANT)'

.PHONY: eco2-handoff eco2-handoff-build eco2-handoff-views eco2-own-checks eco2-signoff
eco2-handoff: eco2 $(ECO2_FROZEN)
	$(ECO2_MAKE) handoff-build
	$(ECO2_ABSTRACT_CHECK) $(ECO2_HANDOFF)/$(DESIGN_NAME).lef

eco2-handoff-views:
	$(ECO2_MAKE) handoff-views HANDOFF_COMMITTED=handoff/release-1.2

# The views alone, for a layout that only borrows this stage (the grade)
eco2-handoff-build:
	$(ECO2_MAKE) handoff-build

# The project's own checks on the ECO layout
eco2-own-checks:
	$(ECO2_MAKE) scan-shift SCAN_LAYOUT=$(ECO2_RESULTS)/6_final.odb SCAN_DIR=$(BUILD)/scan-$(ECO2_NAME)
	$(ECO2_MAKE) cells-check CELLS_LAYOUT=$(ECO2_RESULTS)/6_final.odb
	$(ECO2_MAKE) clock-check CLOCK_LAYOUT=$(ECO2_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO2_RESULTS)/6_final.spef

# Sign-off of the ECO as its own level, after the check that its start is release 1.1 itself
eco2-signoff: eco2-handoff
	$(MAKE) --no-print-directory release-1.1-check
	signoff run signoff/$(DESIGN_NAME)_$(ECO2_NAME).toml -j $(THREADS) --out build/signoff/$(DESIGN_NAME)_$(ECO2_NAME) \
	  -D synthesis=$(SYNTH_DIR) -D layout=$(ECO2_RESULTS) -D start=$(ECO2_BASE) -D handoff=$(ECO2_HANDOFF) \
	  -D eco=$(ECO2_DIR) -D views=$(MACRO_VIEW_DIR) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco2-own-checks

# The rebuilt start must be release 1.1 itself
RELEASE_1_1_MANIFEST ?= handoff/release-1.1/MANIFEST
$(eval $(call release_targets,1.1,$(ECO_HANDOFF),RELEASE_1_1_MANIFEST,$(ECO2_DIR)))

# The rebuilt release 1.2 must be release 1.2 itself, checked after its level's sign-off
RELEASE_1_2_MANIFEST ?= handoff/release-1.2/MANIFEST
$(eval $(call release_targets,1.2,$(ECO2_HANDOFF),RELEASE_1_2_MANIFEST,$(ECO2_DIR)))
