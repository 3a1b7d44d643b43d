# Derivative with 32 walk entries

# RTL copy: the fixed RTL with the top's WALK_ENTRIES default set by one patch
W32_ENTRIES := 32
W32_PATCH ?= w32/walk_entries_32.patch
W32_SOURCE ?= build/w32/source
W32_RTL = $(patsubst rtl/%,$(W32_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.v)))
W32_TOP = $(W32_SOURCE)/rtl/$(DESIGN_NAME).v

.PHONY: w32-rtl w32-rtl-fails
w32-rtl: $(W32_SOURCE)/rtl.done

# Refuse a patch that does not apply, that leaves the top at another size, or that changes any other line
$(W32_SOURCE)/rtl.done: $(FIXED_SOURCE)/rtl.done $(W32_PATCH)
	rm -rf $(W32_SOURCE)
	mkdir -p $(W32_SOURCE)/rtl
	cp $(FIXED_SOURCE)/rtl/*.v $(W32_SOURCE)/rtl/
	@patch -s -N -p1 -d $(W32_SOURCE) -r - < $(W32_PATCH) > $(W32_SOURCE)/patch.log 2>&1 || { \
	  cat $(W32_SOURCE)/patch.log; echo "w32 rtl: FAIL $(W32_PATCH) does not apply to the fixed RTL"; exit 1; }
	@sizes=$$(sed -n 's/^ *parameter WALK_ENTRIES = \([0-9]*\).*$$/\1/p' $(W32_TOP) | tr '\n' ' '); \
	[ "$$sizes" = "$(W32_ENTRIES) " ] || { \
	  echo "w32 rtl: FAIL the top's WALK_ENTRIES default is '$$sizes', not $(W32_ENTRIES)"; exit 1; }
	@changed=$$(diff $(FIXED_SOURCE)/rtl/$(DESIGN_NAME).v $(W32_TOP) | grep -c '^[<>]' || true); \
	[ "$$changed" = 2 ] || { echo "w32 rtl: FAIL the patch changes $$changed lines of the top, not one"; exit 1; }
	@for file in $(FIXED_SOURCE)/rtl/*.v; do \
	  name=$$(basename $$file); \
	  [ $$name = $(DESIGN_NAME).v ] || cmp -s $$file $(W32_SOURCE)/rtl/$$name || { \
	    echo "w32 rtl: FAIL the patch changes rtl/$$name"; exit 1; }; \
	done
	@echo "w32 rtl: $(W32_SOURCE)/rtl is the fixed RTL with WALK_ENTRIES $(W32_ENTRIES) in the top"
	touch $@

# Three bad patches: stale context, another size, and a second changed line
W32_RTL_CASES := w32_patch_stale:"does not apply" w32_patch_24:"not $(W32_ENTRIES)" \
  w32_patch_extra:"lines of the top, not one"

w32-rtl-fails:
	rm -rf build/w32_bad
	@for entry in $(W32_RTL_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  if $(MAKE) --no-print-directory w32-rtl W32_PATCH=tests/cases/$$case.patch \
	    W32_SOURCE=build/w32_bad/$$case > build/w32_bad.$$case.log 2>&1; then \
	    echo "w32-rtl-fails: $$case was taken"; exit 1; \
	  fi; \
	  grep "w32 rtl: FAIL" build/w32_bad.$$case.log; \
	  grep -q "w32 rtl: FAIL.*$$expected" build/w32_bad.$$case.log || { \
	    cat build/w32_bad.$$case.log; echo "w32-rtl-fails: $$case failed, but not on '$$expected'"; exit 1; }; \
	done
	@echo "w32-rtl-fails: every bad patch was refused on its fault, as it must be"

# The derivative's level: its RTL copy, synthesis and layout in a folder of its own, at its own thread
# count. Any target of the main makefile runs for it as w32-TARGET.
W32_BUILD := build/w32
W32_THREADS := 6
W32_VARS = BUILD=$(W32_BUILD) THREADS=$(W32_THREADS) FLOW_CONFIG=flow/config_w32.mk RTL="$(W32_RTL)" \
  HANDOFF_COMMITTED=handoff/release-3.3 SYNTH_MACRO_VIEWS=$(CURDIR)/$(MACRO_VIEW_DIR) \
  SYNTH_MACRO_DEPS="$(MACRO_VIEWS)"

w32-%: $(W32_SOURCE)/rtl.done $(MACRO_VIEWS)
	$(MAKE) --no-print-directory $(W32_VARS) $*

# The derivative's last hold misses are mended on its routed database by release 1.2's ECO stage, with
# setup held at the flow's 60 ps, and its hand-off views come from the result. The delay cells for the
# queue store's inputs find rows only below the macro tiers, up to 86 um from their pins, and their
# routed delay strays: at the stage's 14 ps, four rounds still left such pins under 12 ps, with 16 to
# 20.5 ps chosen for them. The cells are chosen to 18 ps here. A scan input that the ECO left at 11.6 ps
# (11.75 ps before it) is held to the margin that the routed checks raise for it, since its slack in
# the release, which caps the target of such an input, lies above the estimate.
W32_ECO_VARS := ECO2_BASE=$(W32_BUILD)/results/asap7/$(DESIGN_NAME)/base ECO2_NAME=eco ECO2_SETUP_TARGET=60 \
  ECO2_BUFFER=BUFx2_ASAP7_75t_L ECO2_HOLD_MARGIN=18 ECO2_WATCHED_MARGIN=18
W32_RESULTS := $(W32_BUILD)/results/asap7/$(DESIGN_NAME)/eco
W32_HANDOFF := $(W32_BUILD)/handoff-eco
W32_PLACED := $(W32_BUILD)/results/asap7/$(DESIGN_NAME)/base/3_3_place_gp.def

.PHONY: w32-layout w32-handoff-build w32-handoff-views w32-signoff w32-own-checks w32-picture
w32-layout: $(W32_SOURCE)/rtl.done $(MACRO_VIEWS)
	$(MAKE) --no-print-directory $(W32_VARS) final
	$(MAKE) --no-print-directory $(W32_VARS) $(W32_ECO_VARS) eco2

w32-handoff-build: $(W32_SOURCE)/rtl.done
	$(MAKE) --no-print-directory $(W32_VARS) $(W32_ECO_VARS) eco2-handoff-build

# Copy the built views into handoff/release-3.3
w32-handoff-views:
	$(MAKE) --no-print-directory $(W32_VARS) $(W32_ECO_VARS) HANDOFF=$(W32_HANDOFF) handoff-views

# Sign-off and own checks on the layout after the ECO stage; its frozen start is the 900 MHz
# level's layout before its ECO stage
w32-signoff: $(W32_SOURCE)/rtl.done
	signoff run signoff/$(DESIGN_NAME)_w32.toml -j $(W32_THREADS) --out build/signoff/$(DESIGN_NAME)_w32 \
	  -D synthesis=$(W32_BUILD)/synth -D layout=$(W32_RESULTS) -D handoff=$(W32_HANDOFF) \
	  -D start=$(RESULTS) -D views=$(MACRO_VIEW_DIR) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory w32-own-checks
	$(MAKE) --no-print-directory release-3.3-check

w32-own-checks: $(W32_SOURCE)/rtl.done
	$(MAKE) --no-print-directory $(W32_VARS) fourstate
	$(MAKE) --no-print-directory $(W32_VARS) scan-shift SCAN_LAYOUT=$(W32_RESULTS)/6_final.odb \
	  SCAN_DIR=$(W32_BUILD)/scan-eco
	$(MAKE) --no-print-directory $(W32_VARS) cells-check CELLS_LAYOUT=$(W32_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(W32_VARS) clock-check CLOCK_LAYOUT=$(W32_RESULTS)/6_final.odb \
	  CLOCK_SPEF=$(W32_RESULTS)/6_final.spef

w32-picture: $(W32_SOURCE)/rtl.done
	$(MAKE) --no-print-directory $(W32_VARS) picture-layout LAYOUT_PICTURE=doc/layout_w32.png \
	  PICTURE_DEF=$(W32_RESULTS)/6_final.def

# The rebuilt derivative must be release 3.3 itself: its GDS (dates zeroed), SPEF and netlist hash as
# release 3.3's manifest lists them
RELEASE_3_3_MANIFEST ?= handoff/release-3.3/MANIFEST
$(eval $(call release_targets,3.3,$(W32_HANDOFF),RELEASE_3_3_MANIFEST,$(W32_BUILD)/release-check))

# Continuous integration: lock and design items, and the bench, coverage and mutants on the RTL and
# bench copies, the flow through global placement with the flow's checks, equivalence of that netlist
# with the copy, and the early sign-off
.PHONY: ci-w32 ci-w32-function ci-w32-flow ci-w32-equiv ci-w32-early
ci-w32: ci-w32-function ci-w32-flow ci-w32-equiv ci-w32-early

ci-w32-function: $(W32_SOURCE)/rtl.done $(W32_BENCH)/bench.done $(MACRO_VIEWS)
	signoff run signoff/$(DESIGN_NAME)_w32.toml --only lock,design,bench,coverage,mutants -j $(W32_THREADS) \
	  --out build/signoff/ci-w32-function

ci-w32-flow: $(W32_SOURCE)/rtl.done $(MACRO_VIEWS)
	$(MAKE) --no-print-directory w32-flow-ci

ci-w32-equiv: $(W32_SOURCE)/rtl.done $(MACRO_VIEWS)
	$(MAKE) --no-print-directory w32-equiv

ci-w32-early: $(W32_SOURCE)/rtl.done $(MACRO_VIEWS)
	$(MAKE) --no-print-directory $(W32_VARS) $(W32_PLACED)
	signoff run signoff/$(DESIGN_NAME)_w32.toml --early $(W32_PLACED) -j $(W32_THREADS) \
	  --out build/signoff/ci-w32-early

# Each interface's first and last pin in release 3.3's abstract against release 1.4's, for the
# integration notes; an abstract without pins must fail
.PHONY: w32-pin-offsets w32-pin-offsets-fails
W32_PIN_OFFSETS = python3 flow/pin_offsets.py --order flow/pin_order.txt handoff/release-1.4/$(DESIGN_NAME).lef

w32-pin-offsets:
	$(W32_PIN_OFFSETS) handoff/release-3.3/$(DESIGN_NAME).lef

w32-pin-offsets-fails:
	@if $(W32_PIN_OFFSETS) tests/cases/floorplan_bad.def > build/w32_pin_offsets_bad.log 2>&1; then \
	  echo "w32-pin-offsets-fails: a layout without an abstract's pins passed"; exit 1; \
	fi
	@grep "pin offsets: FAIL" build/w32_pin_offsets_bad.log
	@echo "w32-pin-offsets-fails: the bad abstract was refused, as it must be"
