# Release 1.1: power and area recovery on the release 1.0 layout

# Start: the release 1.0 routed database, rebuilt from the frozen RTL and scripts
ECO_BASE := $(RESULTS)
ECO_NAME := eco1
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_RESULTS := $(BUILD)/results/asap7/$(DESIGN_NAME)/$(ECO_NAME)
ECO_REPORTS := $(BUILD)/reports/asap7/$(DESIGN_NAME)/$(ECO_NAME)
ECO_RVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Guard band: every path group keeps 55 ps of setup slack at SS in sign-off. The router's timer
# takes the port budgets' reference register otherwise and read port paths up to 35 ps away from
# sign-off, so it works to 90 ps. Hold keeps the release's repair margin of 10 ps, and the lists
# are chosen to 14 ps: the changed nets are priced by estimate until they are routed, and a first
# routed layout lost up to 4 ps on them.
ECO_SETUP_TARGET ?= 90
ECO_HOLD_MARGIN ?= 14

# The routed layout is timed again on the flow's extraction, which read hold up to 1.5 ps better
# than sign-off's on the first recovered layout, so its hold paths must keep 12 ps. An endpoint
# under that gets a larger margin of its own, and the lists are chosen again.
ECO_ROUTED_MARGIN ?= 12
ECO_CHECK_BOUND ?= 30
ECO_THREADS ?= 3

# Cell views of every flavour. The clock gates' copies drop the condition on their clock arc: with
# the kit's own, the timer stops the clock at a gate whose test enable is held at 1, and leaves the
# scan chains untimed in shift mode.
ECO_LIBERTY := $(ECO_DIR)/liberty
eco_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(NLDM_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ECO_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(ADDITIONAL_LIBS)
ECO_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF TT,\
  $(ECO_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(ECO_SEQ_LIBS): $(ECO_LIBERTY)/%: $(NLDM_DIR)/%
	mkdir -p $(dir $@)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@
	@grep -q 'ICGx1_ASAP7' $@ && ! grep -q 'when : "(ENA) + (!ENA \* SE)"' $@ || { \
	  echo "eco: FAIL the clock gate copy $@ still holds its condition"; rm -f $@; exit 1; }

ECO_SESSION_LAYOUT ?= $(ECO_BASE)
ECO_WATCH := $(ECO_DIR)/watch.txt
ECO_ENV = $(LAYOUT_ENV) PROJECT_DIR=$(CURDIR) HOLD_BUFFER_NAMES='hold*' ECO_RVT_LEF=$(ECO_RVT_LEF) \
  LAYOUT=$(ECO_SESSION_LAYOUT)/6_final.odb ECO_SPEF=$(ECO_SESSION_LAYOUT)/6_final.spef \
  ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_WATCH=$(ECO_WATCH) \
  ECO_CHECK_BOUND=$(ECO_CHECK_BOUND)
ECO_TIMER = $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS)

# Run one timing session; the recovery lists call it for each mode, corner and round
.PHONY: eco1-session eco1-lists eco1-liberty
eco1-session: $(ECO_SEQ_LIBS)
	@mkdir -p $(ECO_FOLDER)
	@$(ECO_ENV) ECO_TASK=$(ECO_TASK) ECO_MODE=$(ECO_MODE) ECO_CORNER=$(ECO_CORNER) ECO_OUT=$(ECO_FOLDER) \
	  ECO_REMOVE=$(ECO_REMOVE_LIST) ECO_SWAP=$(ECO_SWAP_LIST) ECO_SDC=constraints/$(ECO_MODE).sdc \
	  ECO_LIBS="$(call eco_libs,$(ECO_CORNER))" $(ECO_TIMER) eco/eco_timing.tcl \
	  > $(ECO_FOLDER)/$(ECO_TASK)_$(ECO_MODE)_$(ECO_CORNER).log 2>&1

eco1-liberty: $(ECO_SEQ_LIBS)

# Choose the hold buffers to remove and the cells to swap
eco1-lists: $(ECO_DIR)/lists/remove.txt

$(ECO_WATCH):
	mkdir -p $(dir $@)
	touch $@

$(ECO_DIR)/lists/remove.txt: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef eco/eco_timing.tcl eco/eco_lists.sh \
  eco/sessions.sh eco/eco.mk \
  $(ECO_SEQ_LIBS) constraints/func.sdc constraints/shift.sdc $(ECO_WATCH)
	rm -rf $(ECO_DIR)/lists
	mkdir -p $(ECO_DIR)/lists
	ECO_LISTS=$(ECO_DIR)/lists MAKE="$(MAKE)" bash eco/eco_lists.sh

# Apply the lists to the release database and route the changed nets
# The filler placer matches each gap's threshold implant, so it gets the fillers of every flavour.
ECO_FILL_CELLS := $(foreach vt,L SL R,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
  DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/lists/remove.txt eco/eco_apply.tcl $(ECO_BASE)/6_1_fill.sdc
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(LAYOUT_ENV) HOLD_BUFFER_NAMES='hold*' ECO_RVT_LEF=$(ECO_RVT_LEF) ECO_START=$(ECO_BASE)/6_final.odb \
	  ECO_SWAP=$(ECO_DIR)/lists/swap.txt ECO_REMOVE=$(ECO_DIR)/lists/remove.txt ECO_OUT=$(ECO_RESULTS) \
	  ECO_REPORTS=$(ECO_REPORTS) FILL_CELLS="$(ECO_FILL_CELLS)" MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
	  $(PNR) eco/eco_apply.tcl 2>&1 | tee $(ECO_DIR)/apply.log
	@grep "^eco:" $(ECO_DIR)/apply.log
	@grep -q "^eco: routed" $(ECO_DIR)/apply.log || { echo "eco: FAIL the edits did not route"; exit 1; }
	@violations=$$(grep "Number of violations" $(ECO_DIR)/apply.log | tail -1 | awk '{print $$NF}' | tr -d .); \
	  echo "eco: $$violations router violations after detailed routing"; \
	  [ "$$violations" = 0 ] || { echo "eco: FAIL the router left violations"; exit 1; }
	cp $(ECO_BASE)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_RESULTS)/eco_2_route.odb $@

# Extraction, final timing and GDS of the recovered layout, as the release's final stage makes them
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_NAME) ASAP7_USE_VT="LVT SLVT RVT"

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb flow/final_prepare.tcl flow/final_done.tcl
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds

# Build, route and time the recovery until every routed hold path keeps its margin, then the GDS
.PHONY: eco1
eco1: $(ECO_WATCH) $(ECO_SEQ_LIBS)
	MAKE="$(MAKE)" ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_DIR) ECO_RESULTS=$(ECO_RESULTS) ECO_WATCH=$(ECO_WATCH) \
	  ECO_ROUTED_MARGIN=$(ECO_ROUTED_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) bash eco/eco_run.sh
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# Frozen table of the ECO's sign-off: the start and the removed hold buffers. The committed copy
# must equal the built one (its configuration's rebuilt item).
ECO_FROZEN := $(ECO_DIR)/$(DESIGN_NAME)_$(ECO_NAME).frozen.toml

$(ECO_FROZEN): $(ECO_DIR)/lists/remove.txt eco/frozen_table.py
	python3 eco/frozen_table.py --removed $< --start '$$start/6_final.def' --out $@

.PHONY: eco1-frozen
eco1-frozen: $(ECO_FROZEN)
	cp $< signoff/$(notdir $<)
	git status --short signoff

# Hand-off views of release 1.1, built as release 1.0's are. Pins and outline are kept, so the
# abstract must equal release 1.0's, but for the RVT implant layers that its obstructions now name.
ECO_ABSTRACT_CHECK = python3 eco/compare_abstracts.py handoff/release-1.0/$(DESIGN_NAME).lef --extra-layers RVTN,RVTP
ECO_HANDOFF := $(BUILD)/handoff-$(ECO_NAME)
ECO_VARIANT := FLOW_VARIANT=$(ECO_NAME) ASAP7_USE_VT="LVT SLVT RVT"
ECO_MAKE = $(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) HANDOFF=$(ECO_HANDOFF) \
  HANDOFF_CHECKS=$(BUILD)/handoff_checks-$(ECO_NAME) \
  ORFS_VARIANT='$(ECO_VARIANT)'

.PHONY: eco1-handoff eco1-handoff-views eco1-abstract-fails eco1-own-checks eco1-signoff
eco1-handoff: eco1 $(ECO_FROZEN)
	$(ECO_MAKE) handoff-build
	$(ECO_ABSTRACT_CHECK) $(ECO_HANDOFF)/$(DESIGN_NAME).lef

# The comparison must fail on an abstract with two pins swapped
eco1-abstract-fails:
	mkdir -p $(ECO_DIR)
	sed -f tests/cases/lef_swapped_pins.sed handoff/release-1.1/$(DESIGN_NAME).lef > $(ECO_DIR)/swapped_pins.lef
	@if $(ECO_ABSTRACT_CHECK) $(ECO_DIR)/swapped_pins.lef > $(ECO_DIR)/swapped_pins.log; then \
	  cat $(ECO_DIR)/swapped_pins.log; echo "eco1-abstract-fails: the swapped pins passed"; exit 1; \
	fi
	@grep -q "FAIL pin .* differs" $(ECO_DIR)/swapped_pins.log || { \
	  cat $(ECO_DIR)/swapped_pins.log; echo "eco1-abstract-fails: it failed, but not on the pins"; exit 1; }
	@echo "eco1-abstract-fails: the swapped pins were found, as they must be"

eco1-handoff-views:
	$(ECO_MAKE) handoff-views HANDOFF_COMMITTED=handoff/release-1.1

# The project's own checks on the ECO layout
eco1-own-checks:
	$(ECO_MAKE) scan-shift SCAN_LAYOUT=$(ECO_RESULTS)/6_final.odb SCAN_DIR=$(BUILD)/scan-$(ECO_NAME)
	$(ECO_MAKE) cells-check CELLS_LAYOUT=$(ECO_RESULTS)/6_final.odb
	$(ECO_MAKE) clock-check CLOCK_LAYOUT=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef

# Sign-off of the ECO as its own level
eco1-signoff: eco1-handoff
	signoff run signoff/$(DESIGN_NAME)_$(ECO_NAME).toml -j $(THREADS) --out build/signoff/$(DESIGN_NAME)_$(ECO_NAME) \
	  -D synthesis=$(SYNTH_DIR) -D layout=$(ECO_RESULTS) -D start=$(ECO_BASE) -D handoff=$(ECO_HANDOFF) \
	  -D eco=$(ECO_DIR) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco1-own-checks

# A rebuilt release must be the release itself: its netlist and SPEF, and its GDS with the header
# dates zeroed, hash as the release's manifest lists them. Arguments: the release, its built views,
# its manifest and a scratch folder.
manifest_rows = grep -v '^\#' $(1) | awk '{ print $$1, $$2, ($$4 == "-" ? $$3 : $$4) }'
define release_check
	mkdir -p $(4)
	python3 flow/handoff_manifest.py --out $(4)/release-$(1).manifest --commit rebuilt \
	  $(2)/$(DESIGN_NAME).gds=handoff $(2)/$(DESIGN_NAME).spef=handoff $(2)/$(DESIGN_NAME).v=handoff
	@if diff <($(call manifest_rows,$(3))) <($(call manifest_rows,$(4)/release-$(1).manifest)); then \
	  echo "release $(1): PASS the rebuilt GDS, SPEF and netlist hash as $(3) lists them"; \
	else \
	  echo "release $(1): FAIL the rebuilt layout is not release $(1)'s"; exit 1; \
	fi
endef

# A manifest with one digit of the SPEF's hash changed must not match. Arguments: the release, its
# check's target, its manifest, a scratch folder and the variable that names the manifest.
define release_check_fails
	mkdir -p $(4)
	sed '/spef/ s/\([0-9a-f]\{10\}\)[0-9a-f]/\10/' $(3) > $(4)/manifest_bad
	@if ! cmp -s $(4)/manifest_bad $(3) && \
	  ! $(MAKE) --no-print-directory $(2) $(5)=$(4)/manifest_bad > $(4)/manifest_bad.log 2>&1 && \
	  grep -q "FAIL the rebuilt layout" $(4)/manifest_bad.log; then \
	  echo "$(2)-fails: the changed hash was found, as it must be"; \
	else \
	  cat $(4)/manifest_bad.log; echo "$(2)-fails: the changed hash passed"; exit 1; \
	fi
endef

# The targets release-VERSION-check and release-VERSION-check-fails of one release. Arguments: the
# release, its built views, the variable that names its manifest and a scratch folder.
define release_targets
.PHONY: release-$(1)-check release-$(1)-check-fails
release-$(1)-check:
	$$(call release_check,$(1),$(2),$$($(3)),$(4))

release-$(1)-check-fails:
	$$(call release_check_fails,$(1),release-$(1)-check,$$($(3)),$(4),$(3))
endef

RELEASE_MANIFEST ?= handoff/release-1.0/MANIFEST
$(eval $(call release_targets,1.0,$(HANDOFF),RELEASE_MANIFEST,$(ECO_DIR)))
