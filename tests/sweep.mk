# Bench seed sweeps

SWEEP_DIR ?= build/sweep
SWEEP_SIZES ?= 16 20 24
# Runs as test:first-last or test:seed
SWEEP_SEEDS ?= stalls:1-128 random:1-128 pages:1-32
SWEEP_JOBS ?= 6
SWEEP_TIMEOUT ?= 300
SWEEP_RTL ?= $(FIXED_SOURCE)/rtl

# Monitors bound into the block, none by default. With the walk fill monitor (SWEEP_MONITORS=
# tests/walk_fill_monitor.sv) every run must report its fill, and the table gives it.
SWEEP_MONITORS ?=
SWEEP_FILL ?= $(if $(filter %walk_fill_monitor.sv,$(SWEEP_MONITORS)),on,off)

# Bench sources, clock period and timescale as sign-off reads them from design.json
sweep_design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
SWEEP_RTL_FILES = $(notdir $(call sweep_design," ".join(d["files"])))
SWEEP_BENCH_FILES = $(call sweep_design," ".join(d["bench"]["files"]))
SWEEP_BENCH_INC = $(call sweep_design," ".join(d["bench"]["inc"]))
SWEEP_BENCH_TOP = $(call sweep_design,d["bench"]["top"])
SWEEP_TIMESCALE = $(call sweep_design,d["bench"]["timescale"])
SWEEP_PERIOD_NS = $(call sweep_design,d["clocks"][0]["period_ns"])

# The bench sets no parameter of the block and the simulator's -G reaches only the bench's top, so each
# size builds a copy of the RTL whose top has its own WALK_ENTRIES default.
SWEEP_VERILATOR = verilator --binary --timing --timescale $(SWEEP_TIMESCALE) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --public-params --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module $(SWEEP_BENCH_TOP) -o bench

.PHONY: sweep sweep-benches sweep-results sweep-table sweep-fails sweep-monitor-fails

sweep: $(FIXED_SOURCE)/rtl.done $(FIXED_BENCH)/bench.done
	@start=$$(date +%s); \
	mkdir -p $(SWEEP_DIR); \
	rm -rf $(SWEEP_DIR)/sweep.txt $(addprefix $(SWEEP_DIR)/,$(SWEEP_SIZES)); \
	echo "sweep: building the bench at $(SWEEP_SIZES) walk entries in $(SWEEP_DIR)"; \
	$(MAKE) --no-print-directory -j $(SWEEP_JOBS) sweep-benches; \
	echo "sweep: running $(SWEEP_SEEDS) at $(SWEEP_SIZES) walk entries, $(SWEEP_JOBS) at a time"; \
	$(MAKE) --no-print-directory -j $(SWEEP_JOBS) sweep-results || echo "sweep: some runs left no result"; \
	$(MAKE) --no-print-directory sweep-table > $(SWEEP_DIR)/sweep.txt; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "Wall time $$((seconds / 60)) min $$((seconds % 60)) s with $(SWEEP_JOBS) jobs" >> $(SWEEP_DIR)/sweep.txt; \
	sed -n '/^Summary/,$$p' $(SWEEP_DIR)/sweep.txt; \
	echo "sweep: table in $(SWEEP_DIR)/sweep.txt"; \
	grep -q "^sweep: PASS" $(SWEEP_DIR)/sweep.txt

# One result file per size, test and seed, each run in a sub-make of SWEEP_JOBS jobs
ifneq ($(filter sweep-benches sweep-results sweep-table,$(MAKECMDGOALS)),)
sweep_range = $(subst -, ,$(word 2,$(subst :, ,$(1))))
sweep_runs := $(foreach entry,$(SWEEP_SEEDS),$(foreach seed,$(shell seq $(firstword $(call sweep_range,$(entry))) \
  $(lastword $(call sweep_range,$(entry)))),$(firstword $(subst :, ,$(entry)))_$(seed)))
sweep_results := $(foreach size,$(SWEEP_SIZES),$(addprefix $(SWEEP_DIR)/$(size)/,$(addsuffix .result,$(sweep_runs))))
endif

sweep-benches: $(addprefix $(SWEEP_DIR)/,$(addsuffix /bench.done,$(SWEEP_SIZES)))

sweep-results: $(sweep_results)

# One bench per size, the sizes side by side with SWEEP_JOBS threads among them. The parameters are
# made public so that the size as built can be read back from the model's headers. A bench that does
# not build, or has another size, fails each of its runs.
SWEEP_BUILD_JOBS = $(shell echo $$(( $(SWEEP_JOBS) / $(words $(SWEEP_SIZES)) > 1 ? $(SWEEP_JOBS) / $(words $(SWEEP_SIZES)) : 1 )))

$(SWEEP_DIR)/%/bench.done:
	@dir=$(SWEEP_DIR)/$*; \
	rm -rf $$dir; \
	mkdir -p $$dir/rtl; \
	for file in $(SWEEP_RTL_FILES); do cp $(SWEEP_RTL)/$$file $$dir/rtl/; done; \
	sed -i "s/^\(  parameter WALK_ENTRIES = \)[0-9]*$$/\1$*/" $$dir/rtl/$(DESIGN_NAME).v; \
	if [ "$$(grep -c "^  parameter WALK_ENTRIES = $*$$" $$dir/rtl/$(DESIGN_NAME).v)" != 1 ]; then \
	  echo "WALK_ENTRIES could not be set in the RTL" > $$dir/bench.status; \
	elif ! $(SWEEP_VERILATOR) -j $(SWEEP_BUILD_JOBS) -Mdir $$dir/obj $(addprefix -I,$(SWEEP_BENCH_INC)) \
	  $(addprefix $$dir/rtl/,$(SWEEP_RTL_FILES)) $(SWEEP_BENCH_FILES) $(SWEEP_MONITORS) > $$dir/build.log 2>&1; then \
	  tail -5 $$dir/build.log; echo "the bench did not build" > $$dir/bench.status; \
	else \
	  built=$$(sed -n "s/.*__DOT__dut__DOT__\(u_[a-z_]*__DOT__\)*WALK_ENTRIES = 0x\([0-9A-Fa-f]*\)U;.*/\2/p" \
	    $$dir/obj/*.h | sort -u | while read -r value; do printf "%d " 0x$$value; done); \
	  if [ "$$built" = "$* " ]; then echo ok > $$dir/bench.status; \
	  else echo "the bench was built with WALK_ENTRIES $${built:-unknown}" > $$dir/bench.status; fi; \
	fi; \
	echo "sweep: bench at $* walk entries: $$(cat $$dir/bench.status)"; \
	touch $@

# A run passes on exit 0 with BENCH PASS as its last verdict and no error line. A time-out, a crash
# or a run with no verdict fails. With the fill monitor, a run also fails without its fill line or
# when the monitor saw another size.
$(SWEEP_DIR)/%.result:
	@size=$(*D); name=$(*F); test=$${name%_*}; seed=$${name##*_}; \
	bench=$(SWEEP_DIR)/$$size/obj/bench; log=$(SWEEP_DIR)/$$size/$$name.log; \
	mkdir -p $(SWEEP_DIR)/$$size; \
	cycles=-; figures=""; \
	bench_status=$$(cat $(SWEEP_DIR)/$$size/bench.status 2>/dev/null || echo "the bench was not built"); \
	if [ "$$bench_status" != ok ]; then \
	  verdict=FAIL; figures=$$bench_status; \
	else \
	  timeout $(SWEEP_TIMEOUT) $$bench +verilator+seed+1 +test=$$test +seed=$$seed \
	    +period_ns=$(SWEEP_PERIOD_NS) > $$log 2>&1 && status=0 || status=$$?; \
	  last=$$(grep "^BENCH " $$log | tail -1 || true); \
	  cycles=$$(sed -n "s/^FIGURE cycles \([0-9]*\)$$/\1/p" $$log | tail -1); \
	  cycles=$${cycles:--}; \
	  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    verdict=PASS; figures=$$(sed -n "s/^run $$test seed $$seed: //p" $$log | tail -1); \
	  else \
	    verdict=FAIL; \
	    if [ $$status = 124 ]; then figures="time-out after $(SWEEP_TIMEOUT) s"; \
	    elif grep -q "^BENCH FAIL" $$log; then figures=$$(grep -m1 "^BENCH FAIL" $$log | sed "s/^BENCH FAIL *//"); \
	    elif [ -z "$$last" ]; then figures="no verdict, exit $$status"; \
	    else figures="exit $$status after $$last"; fi; \
	  fi; \
	fi; \
	if [ $(SWEEP_FILL) = on ]; then \
	  fill=$$(sed -n "s/^walk fill: most \([0-9]*\) of \([0-9]*\) entries, \([0-9]*\) walks at the walker$$/\1 \2 \3/p" \
	    $$log 2>/dev/null | tail -1); \
	  set -- $${fill:-- - -}; entries=$$1; seen=$$2; walks=$$3; \
	  if [ $$verdict = PASS ] && [ -z "$$fill" ]; then \
	    verdict=FAIL; entries=-; walks=-; \
	    if grep -q "^walk fill:" $$log; then figures="walk fill line not understood"; \
	    else figures="no walk fill line"; fi; \
	  elif [ $$verdict = PASS ] && [ "$$seen" != $$size ]; then \
	    verdict=FAIL; figures="the fill monitor saw $$seen walk entries"; \
	  fi; \
	  printf "%-4s %-8s %4s  %-4s %8s %7s %5s  %s\n" $$size $$test $$seed $$verdict "$$cycles" $$entries $$walks \
	    "$$figures" | tee $@; \
	else \
	  printf "%-4s %-8s %4s  %-4s %8s  %s\n" $$size $$test $$seed $$verdict "$$cycles" "$$figures" | tee $@; \
	fi

# The table: every run, a summary per size and test, and the verdict. A missing result counts as a failure.
# With the fill monitor, each run gives the most walk entries that it held at once and the most walks
# that the walker held, and the summary the largest of each per size.
sweep-table:
	@echo "Bench seed sweep, written by make sweep"
	@echo "RTL from $(SWEEP_RTL), WALK_ENTRIES $(SWEEP_SIZES), runs $(SWEEP_SEEDS)"
	@[ $(SWEEP_FILL) = off ] || echo "Walk fill monitor on, bound from: $(or $(SWEEP_MONITORS),nothing)"
	@for size in $(SWEEP_SIZES); do \
	  status=$$(cat $(SWEEP_DIR)/$$size/bench.status 2>/dev/null || echo "not built"); \
	  [ "$$status" != ok ] || status="built, and its model has WALK_ENTRIES $$size"; \
	  echo "Bench at $$size walk entries: $$status"; \
	done
	@echo
ifeq ($(SWEEP_FILL),on)
	@printf "%-4s %-8s %4s  %-4s %8s %7s %5s  %s\n" size test seed run cycles entries walks \
	  "the bench's figures, or the failure"
else
	@printf "%-4s %-8s %4s  %-4s %8s  %s\n" size test seed run cycles "the bench's figures, or the failure"
endif
	@cat $(wildcard $(sweep_results)) /dev/null | sort -k1,1n -k2,2 -k3,3n
	@echo
	@echo "Summary"
	@printf "%-4s %-8s %5s %7s %7s  %s\n" size test runs passed failed "cycles (least, mean, most of the passed runs)"
	@cat $(wildcard $(sweep_results)) /dev/null | awk '{ \
	    key = $$1 " " $$2; runs[key]++; \
	    if ($$4 == "PASS") { passed[key]++; cycles = $$5 + 0; total[key] += cycles; \
	      if (!(key in least) || cycles < least[key]) least[key] = cycles; \
	      if (cycles > most[key]) most[key] = cycles; } \
	  } END { for (key in runs) { split(key, part, " "); n = passed[key] + 0; \
	    spread = n ? sprintf("%d, %d, %d", least[key], total[key] / n, most[key]) : "-"; \
	    printf "%-4s %-8s %5d %7d %7d  %s\n", part[1], part[2], runs[key], n, runs[key] - n, spread } }' \
	  | sort -k1,1n -k2,2
ifeq ($(SWEEP_FILL),on)
	@echo
	@echo "Walk fill of the passed runs"
	@printf "%-4s %-8s %12s  %-10s %10s  %s\n" size test "most entries" "first in" "most walks" "first in"
	@cat $(wildcard $(sweep_results)) /dev/null | sort -k1,1n -k2,2 -k3,3n | awk '$$4 == "PASS" { \
	    for (n = 0; n < 2; n++) { key = $$1 " " (n ? "all" : $$2); \
	      if (!(key in entries) || $$6 > entries[key]) { entries[key] = $$6; entries_run[key] = $$2 " " $$3 }; \
	      if (!(key in walks) || $$7 > walks[key]) { walks[key] = $$7; walks_run[key] = $$2 " " $$3 } } \
	  } END { for (key in entries) { split(key, part, " "); \
	    printf "%d %d %-4s %-8s %6d of %-3d  %-10s %10d  %s\n", part[1], part[2] == "all", part[1], part[2], \
	      entries[key], part[1], entries_run[key], walks[key], walks_run[key] } }' \
	  | sort -k1,1n -k2,2n -k4,4 | cut -d " " -f 3-
endif
	@expected=$(words $(sweep_results)); \
	found=$$(cat $(wildcard $(sweep_results)) /dev/null | wc -l); \
	failed=$$(cat $(wildcard $(sweep_results)) /dev/null | awk '$$4 != "PASS"' | wc -l); \
	failed=$$((failed + expected - found)); \
	echo; \
	if [ $$expected -gt 0 ] && [ $$failed = 0 ]; then \
	  echo "sweep: PASS $$expected of $$expected runs"; \
	else \
	  echo "sweep: FAIL $$failed of $$expected runs, $$((expected - found)) of them without a result"; \
	fi

# The late walk response of the faults, in a copy of the RTL: every stalls run must fail on the
# latency from walk response to TX, and the sweep with them
SWEEP_FAULT := tests/faults/walk_response_stage.patch
SWEEP_FAULT_SEEDS := stalls:1-4
SWEEP_FAULT_DIR = $(SWEEP_DIR)/fails

sweep-fails: $(FIXED_SOURCE)/rtl.done $(FIXED_BENCH)/bench.done
	rm -rf $(SWEEP_FAULT_DIR)
	mkdir -p $(SWEEP_FAULT_DIR)/source
	cp -r $(SWEEP_RTL) $(SWEEP_FAULT_DIR)/source/rtl
	patch -s -d $(SWEEP_FAULT_DIR)/source -p1 < $(SWEEP_FAULT)
	@if $(MAKE) --no-print-directory sweep SWEEP_DIR=$(SWEEP_FAULT_DIR) SWEEP_RTL=$(SWEEP_FAULT_DIR)/source/rtl \
	  SWEEP_SIZES=16 SWEEP_SEEDS=$(SWEEP_FAULT_SEEDS); then \
	  echo "sweep-fails: the sweep of the late walk response passed"; exit 1; \
	fi
	@grep -q "^sweep: FAIL 4 of 4 runs, 0 of them without a result" $(SWEEP_FAULT_DIR)/sweep.txt || { \
	  echo "sweep-fails: the sweep failed, but not on each of its 4 runs"; exit 1; }
	@[ "$$(grep -c "^16 *stalls .* FAIL .*walk response" $(SWEEP_FAULT_DIR)/sweep.txt)" = 4 ] || { \
	  echo "sweep-fails: a run failed for another reason than the late walk response"; exit 1; }
	@echo "sweep-fails: each run of the late walk response failed, and the sweep with them, as it must"

# The walk fill expected of a bench built without the monitor: every run must fail for want of its line,
# and the sweep with them
SWEEP_MONITOR_FAULT_SEEDS := stalls:1-2 pages:1
SWEEP_MONITOR_FAULT_DIR = $(SWEEP_DIR)/monitor_fails

sweep-monitor-fails:
	rm -rf $(SWEEP_MONITOR_FAULT_DIR)
	@if $(MAKE) --no-print-directory sweep SWEEP_DIR=$(SWEEP_MONITOR_FAULT_DIR) SWEEP_MONITORS= SWEEP_FILL=on \
	  SWEEP_SIZES=16 SWEEP_SEEDS="$(SWEEP_MONITOR_FAULT_SEEDS)"; then \
	  echo "sweep-monitor-fails: the sweep without the monitor passed"; exit 1; \
	fi
	@grep -q "^sweep: FAIL 3 of 3 runs, 0 of them without a result" $(SWEEP_MONITOR_FAULT_DIR)/sweep.txt || { \
	  echo "sweep-monitor-fails: the sweep failed, but not on each of its 3 runs"; exit 1; }
	@[ "$$(grep -c "^16 .* FAIL .* - *- *no walk fill line$$" $(SWEEP_MONITOR_FAULT_DIR)/sweep.txt)" = 3 ] || { \
	  echo "sweep-monitor-fails: a run failed for another reason than its missing walk fill line"; exit 1; }
	@echo "sweep-monitor-fails: each run without the walk fill line failed, and the sweep with them, as it must"
