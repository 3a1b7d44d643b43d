# Register crossing under the simulator, outside sign-off:
# - the random probe of the crossing alone (tests/crossing_probe.sv), with clk from 0.5 to 4.0 ns against
#   reg_clk at 4.0 ns, the range in which the register rules hold, once with the synchronizer wrapper as
#   written and once with its model that passes each change after two or three edges at random
#   (tests/prq_sync_random.v);
# - the bench's register runs on the whole block with that model.
# Each has its bad input: the frozen RTL's crossing for the probe, and the crossing of the previous fix
# (tests/cases/rtl_fixes_toggles.patch), whose restart and request synchronizers decide by their order of
# arrival, for the probe and the bench with the model.

CROSSING_DIR = $(BUILD)/crossing
CROSSING_PERIODS = 0.5 0.8 1.0 1.111 1.5 2.0 2.5 3.0 3.5 4.0
CROSSING_SEEDS = 1 2 3 4 5 6
# Register resets per mille of reg_clk cycles : core resets per mille of clk cycles
CROSSING_MIXES = 30:0 150:0 30:20 150:50
CROSSING_RUNS = $(words $(CROSSING_PERIODS)) * $(words $(CROSSING_SEEDS)) * $(words $(CROSSING_MIXES))
CROSSING_SYNC = $(FIXED_SOURCE)/rtl/prq_sync.v
CROSSING_SYNC_RANDOM = tests/prq_sync_random.v
CROSSING_CELLS = $(FIXED_SOURCE)/rtl/prq_clock_gate.v tb/cells/ICGx2_ASAP7_75t_L.v tests/crossing_probe.sv
# The bad inputs: the frozen RTL's crossing, and the previous fix's
CROSSING_BAD_BRIDGE = rtl/prq_reg_bridge.v
CROSSING_OLD_PATCH = tests/cases/rtl_fixes_toggles.patch
CROSSING_OLD_SOURCE = build/fixed_toggles/source
CROSSING_OLD_BRIDGE = $(CROSSING_OLD_SOURCE)/rtl/prq_reg_bridge.v

.PHONY: crossing-probe crossing-probe-fails crossing-bench crossing-bench-fails crossing-old-rtl

crossing-old-rtl: $(CROSSING_OLD_SOURCE)/rtl.done

$(CROSSING_OLD_SOURCE)/rtl.done: $(sort $(wildcard rtl/*.v)) $(CROSSING_OLD_PATCH)
	$(MAKE) --no-print-directory fixed-rtl FIXES_PATCH=$(CROSSING_OLD_PATCH) FIXED_SOURCE=$(CROSSING_OLD_SOURCE) \
	  CROSSING_OLD_SOURCE=$(CROSSING_OLD_SOURCE)-unused

# Every run of the sweep on one bridge and one synchronizer, $(THREADS) at a time, into DIR/verdicts.txt;
# a run that prints no verdict is written as a failure
define crossing_sweep
	rm -rf $(1) && mkdir -p $(1)
	@for tc in $(CROSSING_PERIODS); do for seed in $(CROSSING_SEEDS); do for mix in $(CROSSING_MIXES); do \
	  echo "$$tc $$seed $${mix%%:*} $${mix#*:}"; done; done; done | \
	  xargs -P $(THREADS) -L 1 sh -c 'log=$(1)/run_$$0_$$1_$$2_$$3.log; \
	    timeout 300 poppy sim --top crossing_probe --seed $$1 $(2) $(3) $(CROSSING_CELLS) +tc=$$0 +seed=$$1 \
	      +reset_chance=$$2 +core_chance=$$3 > $$log 2>&1; \
	    grep -h "^crossing probe: \(PASS\|FAIL\) " $$log || \
	      echo "crossing probe: FAIL clk $$0 ns, seed $$1, mix $$2:$$3: no verdict (see $$log)"' \
	  | sort > $(1)/verdicts.txt
endef

# Every run must pass, with either synchronizer
define crossing_all_pass
	@runs=$$(( $(CROSSING_RUNS) )); \
	passed=$$(grep -c "^crossing probe: PASS" $(1)/verdicts.txt || true); \
	grep "FAIL" $(1)/verdicts.txt || true; \
	[ "$$passed" -eq "$$runs" ] || { echo "crossing probe: FAIL $$passed of $$runs runs passed ($(2))"; exit 1; }; \
	echo "crossing probe: PASS $$passed of $$runs runs, clk $(CROSSING_PERIODS) ns ($(2))"
endef

crossing-probe: $(FIXED_SOURCE)/rtl.done
	$(call crossing_sweep,$(CROSSING_DIR),$(FIXED_SOURCE)/rtl/prq_reg_bridge.v,$(CROSSING_SYNC))
	$(call crossing_sweep,$(CROSSING_DIR)-random,$(FIXED_SOURCE)/rtl/prq_reg_bridge.v,$(CROSSING_SYNC_RANDOM))
	$(call crossing_all_pass,$(CROSSING_DIR),synchronizer as written)
	$(call crossing_all_pass,$(CROSSING_DIR)-random,synchronizer taking two or three edges at random)

# A bad bridge must fail, each of its runs with a verdict, and FAIL_WORD must stand in a failed run's log
define crossing_must_fail
	@! grep "no verdict" $(1)/verdicts.txt || { \
	  echo "crossing-probe-fails: a run of $(2) ended without a verdict"; exit 1; }
	@failed=$$(grep -c "^crossing probe: FAIL" $(1)/verdicts.txt || true); \
	[ "$$failed" -gt 0 ] || { echo "crossing-probe-fails: every run passed on $(2)"; exit 1; }; \
	grep -q -h "$(3)" $(1)/run_*.log || { \
	  echo "crossing-probe-fails: $(2) failed, but no run says '$(3)'"; exit 1; }; \
	echo "crossing-probe-fails: $$failed of $$(( $(CROSSING_RUNS) )) runs failed on $(2), as they must"
endef

crossing-probe-fails: $(CROSSING_OLD_SOURCE)/rtl.done $(FIXED_SOURCE)/rtl.done
	$(call crossing_sweep,$(CROSSING_DIR)-bad,$(CROSSING_BAD_BRIDGE),$(CROSSING_SYNC))
	$(call crossing_sweep,$(CROSSING_DIR)-old,$(CROSSING_OLD_BRIDGE),$(CROSSING_SYNC_RANDOM))
	$(call crossing_must_fail,$(CROSSING_DIR)-bad,the frozen RTL's crossing,which it may not hold)
	$(call crossing_must_fail,$(CROSSING_DIR)-old,the previous fix's crossing with the random synchronizer,performed access .* again)

# The bench's register runs on the whole block, with the synchronizer model: the fixed RTL at 16 walk entries
# and the derivative's at 32. Each must pass.
CROSSING_BENCH_DIR = $(BUILD)/crossing-bench
CROSSING_BENCH_RUNS = +test=reg_reset_clear:+seed=1 +test=reg_reset_clear:+seed=2 +test=reg_reset_clear:+seed=3 \
  +test=reg_reset_clear:+seed=4 +test=regs:+then=reg_reset_clear +test=reg_reset:+then=reg_reset_sweep \
  +test=core_reset:+then=core_reset_sweep +test=stalls:+seed=13:+then=reset_sweeps:+then_period_ns=3.0
CROSSING_BENCH_W32_RUNS = +test=reg_reset_clear:+seed=1 +test=reg_reset_clear:+seed=2
CROSSING_BENCH_FAIL_RUNS = +test=reg_reset_clear:+seed=1 +test=reg_reset_clear:+seed=2 +test=reg_reset_clear:+seed=3
# Words: run name, RTL folder, bench folder, plusargs with ':' for spaces
CROSSING_BENCH_SIM = timeout 600 poppy sim --top mizzen_prq_tb --threads 1

# One run: $(1) log, $(2) RTL folder, $(3) bench folder, $(4) plusargs with ':' for spaces, $(5) bridge file
define crossing_bench_run
$(CROSSING_BENCH_SIM) --seed 1 -I $(3)/tb $$(ls $(2)/rtl/*.v | grep -v '/prq_sync.v$$\|/prq_reg_bridge.v$$') \
  $(5) $(CROSSING_SYNC_RANDOM) $(3)/tb/sram/*.v $(3)/tb/cells/ICGx2_ASAP7_75t_L.v model/prq_model.sv \
  $(3)/tb/mizzen_prq_tb.sv $$(echo $(4) | tr ':' ' ') +period_ns=1.111 > $(1) 2>&1
endef

crossing-bench: $(FIXED_SOURCE)/rtl.done $(FIXED_BENCH)/bench.done
	$(MAKE) --no-print-directory w32-rtl w32-bench
	rm -rf $(CROSSING_BENCH_DIR) && mkdir -p $(CROSSING_BENCH_DIR)
	@status=0; \
	for run in $(CROSSING_BENCH_RUNS); do \
	  log=$(CROSSING_BENCH_DIR)/$$(echo $$run | tr -d '+' | tr ':=' '_-').log; \
	  $(call crossing_bench_run,$$log,$(FIXED_SOURCE),$(FIXED_BENCH),$$run,$(FIXED_SOURCE)/rtl/prq_reg_bridge.v) || true; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "crossing bench: PASS $$run"; \
	  else grep -m 3 "FAIL\|fail\|rror" $$log; echo "crossing bench: FAIL $$run (see $$log)"; status=1; fi; \
	done; \
	for run in $(CROSSING_BENCH_W32_RUNS); do \
	  log=$(CROSSING_BENCH_DIR)/w32_$$(echo $$run | tr -d '+' | tr ':=' '_-').log; \
	  $(call crossing_bench_run,$$log,$(W32_SOURCE),$(W32_BENCH),$$run,$(W32_SOURCE)/rtl/prq_reg_bridge.v) || true; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "crossing bench: PASS 32 walk entries $$run"; \
	  else grep -m 3 "FAIL\|fail\|rror" $$log; echo "crossing bench: FAIL 32 walk entries $$run (see $$log)"; status=1; fi; \
	done; \
	[ $$status = 0 ] || { echo "crossing bench: FAIL"; exit 1; }; \
	echo "crossing bench: PASS every register run with the synchronizer taking two or three edges at random"

# The previous fix's crossing must lose the overflow bit in every run of reg_reset_clear
crossing-bench-fails: $(CROSSING_OLD_SOURCE)/rtl.done $(FIXED_SOURCE)/rtl.done $(FIXED_BENCH)/bench.done
	rm -rf $(CROSSING_BENCH_DIR)-old && mkdir -p $(CROSSING_BENCH_DIR)-old
	@for run in $(CROSSING_BENCH_FAIL_RUNS); do \
	  log=$(CROSSING_BENCH_DIR)-old/$$(echo $$run | tr -d '+' | tr ':=' '_-').log; \
	  $(call crossing_bench_run,$$log,$(FIXED_SOURCE),$(FIXED_BENCH),$$run,$(CROSSING_OLD_BRIDGE)) || true; \
	  grep -q "^BENCH FAIL" $$log || { tail -n 3 $$log; echo "crossing-bench-fails: $$run did not fail"; exit 1; }; \
	  grep -h "^reg_reset_clear: .* lost in [1-9]" $$log || { tail -n 3 $$log; \
	    echo "crossing-bench-fails: $$run failed, but not on a lost overflow bit"; exit 1; }; \
	done
	@echo "crossing-bench-fails: the previous fix's crossing lost the overflow bit in every run, as it must"
