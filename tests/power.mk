# Power by group

.PHONY: power-groups power-groups-fails

# Power at TT by group (the spare clusters' flops, gates and logic in a group of their own) with the
# sign-off workload's activity and the given parasitics, then leakage at SS.
# Every flavour's Liberty is read, so that a layout with RVT cells is priced in full. The SRAMs take
# their derived views, whose power tables are the kit's.
POWER_LAYOUT ?= $(RESULTS)/6_final.odb
POWER_SPEF ?= $(RESULTS)/6_final.spef
POWER_ACTIVITY ?= build/signoff/$(DESIGN_NAME)/activity/activity.tcl
POWER_REPORT ?= $(BUILD)/power/power_groups.rpt
POWER_SIGNOFF_TABLE ?=
POWER_SDC ?= $(FUNC_SDC)
POWER_LIMITS ?= signoff/$(DESIGN_NAME).limits.toml
POWER_DIR = $(patsubst %/,%,$(dir $(POWER_REPORT)))
POWER_FLAVOURS ?= RVT LVT SLVT
power_libs = $(foreach vt,$(POWER_FLAVOURS),$(sort $(wildcard $(NLDM_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
  $(MACRO_VIEWS)
POWER_ENV = $(LAYOUT_ENV) SC_LEF="$(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
  LAYOUT=$(POWER_LAYOUT) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SDC=$(POWER_SDC) \
  POWER_LIMITS=$(POWER_LIMITS) POWER_SIGNOFF_TABLE=$(POWER_SIGNOFF_TABLE) POWER_REPORT=$(POWER_REPORT) \
  POWER_DIR=$(POWER_DIR) POWER_HOLD_NAMES='hold*' POWER_SPARE_NAMES='spare_*' POWER_ANNOTATED_MIN=95

# A session that stops still lets the report be written, and the report then says FAIL
power-groups: $(MACRO_VIEWS)
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_REPORT) $(POWER_DIR)/power_TT.dict $(POWER_DIR)/power_SS.dict
	@started=$$(date +%s); status=0; \
	for corner in TT SS; do \
	  libs="$(call power_libs,TT)"; \
	  if [ $$corner = SS ]; then libs="$(call power_libs,SS)"; fi; \
	  echo "power: $$corner session on $(POWER_LAYOUT)"; \
	  $(POWER_ENV) POWER_STAGE=$$corner POWER_LIBS="$$libs" $(PNR) flow/power_groups.tcl \
	    > $(POWER_DIR)/power_$$corner.log 2>&1 || status=1; \
	  grep "^power:" $(POWER_DIR)/power_$$corner.log || tail -5 $(POWER_DIR)/power_$$corner.log; \
	done; \
	$(POWER_ENV) POWER_STAGE=report tclsh flow/power_groups.tcl || status=1; \
	cat $(POWER_REPORT); \
	echo "power: took $$(( $$(date +%s) - started )) s"; \
	exit $$status

# Bad inputs on the small scan layout: no activity file, an activity file cut short before it applies its
# values, no parasitics, and an RVT hold buffer read without the RVT Liberty. Each must fail on its own
# fault and on no other case's.
POWER_BAD_DIR ?= $(BUILD)/power_bad
POWER_BAD_CASES = activity_missing:"no activity file" activity_unapplied:"activity annotates 0.00% of the pins" \
  spef_missing:"no parasitics" rvt_unread:"hold buffers at TT come out with no power"

power-groups-fails:
	rm -rf $(POWER_BAD_DIR)
	mkdir -p $(POWER_BAD_DIR)
	@$(MAKE) --no-print-directory power-groups POWER_LAYOUT=tests/cases/power_rvt_hold.def \
	  POWER_SPEF=tests/cases/paths_small.spef POWER_ACTIVITY=tests/cases/power_small_activity.tcl \
	  POWER_SDC=tests/cases/clock_bad.sdc POWER_REPORT=$(POWER_BAD_DIR)/good/power_groups.rpt \
	  > $(POWER_BAD_DIR)/good.log 2>&1 || { \
	  tail -20 $(POWER_BAD_DIR)/good.log; echo "power-groups-fails: the good small layout fails, so the cases prove nothing"; \
	  exit 1; }
	@for entry in $(POWER_BAD_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  layout=tests/cases/scan_bad.def; activity=tests/cases/power_small_activity.tcl; \
	  spef=tests/cases/paths_small.spef; flavours="RVT LVT SLVT"; \
	  case $$case in \
	    activity_missing) activity=$(POWER_BAD_DIR)/missing_activity.tcl;; \
	    activity_unapplied) activity=tests/cases/power_unapplied_activity.tcl;; \
	    spef_missing) spef=$(POWER_BAD_DIR)/missing.spef;; \
	    rvt_unread) layout=tests/cases/power_rvt_hold.def; flavours="LVT SLVT";; \
	  esac; \
	  report=$(POWER_BAD_DIR)/$$case/power_groups.rpt; \
	  if $(MAKE) --no-print-directory power-groups POWER_LAYOUT=$$layout POWER_SPEF=$$spef \
	    POWER_ACTIVITY=$$activity POWER_SDC=tests/cases/clock_bad.sdc POWER_FLAVOURS="$$flavours" \
	    POWER_REPORT=$$report > $(POWER_BAD_DIR)/$$case.log 2>&1; then \
	    cat $(POWER_BAD_DIR)/$$case.log; echo "power-groups-fails: $$case passed"; exit 1; \
	  fi; \
	  grep "^FAIL" $$report || { \
	    tail -20 $(POWER_BAD_DIR)/$$case.log; echo "power-groups-fails: $$case wrote no failing report"; exit 1; }; \
	  grep -q "^FAIL $$expected" $$report || { \
	    echo "power-groups-fails: $$case did not fail on '$$expected'"; exit 1; }; \
	  for other in $(POWER_BAD_CASES); do \
	    reason=$${other#*:}; \
	    if [ "$$reason" != "$$expected" ] && grep -q "^FAIL $$reason" $$report; then \
	      echo "power-groups-fails: $$case also failed on '$$reason'"; exit 1; \
	    fi; \
	  done; \
	done
	@echo "power-groups-fails: every bad input was rejected on its own fault, as it must be"
