# Random probe of the register crossing alone (tests/crossing_probe.sv), simulated with clk from 0.5 to
# 4.0 ns against reg_clk at 4.0 ns: the range in which the register rules hold

CROSSING_DIR = $(BUILD)/crossing
CROSSING_PERIODS = 0.5 0.8 1.0 1.111 1.5 2.0 2.5 3.0 3.5 4.0
CROSSING_SEEDS = 1 2 3 4 5 6
# Register resets per mille of reg_clk cycles : core resets per mille of clk cycles
CROSSING_MIXES = 30:0 150:0 30:20 150:50
CROSSING_RUNS = $(words $(CROSSING_PERIODS)) * $(words $(CROSSING_SEEDS)) * $(words $(CROSSING_MIXES))
CROSSING_FILES = $(FIXED_SOURCE)/rtl/prq_sync.v $(FIXED_SOURCE)/rtl/prq_clock_gate.v \
  tb/cells/ICGx2_ASAP7_75t_L.v tests/crossing_probe.sv
# The bad input: the frozen RTL's crossing, before its fix
CROSSING_BAD_BRIDGE = rtl/prq_reg_bridge.v

.PHONY: crossing-probe crossing-probe-fails

# Every run of the sweep on one bridge, $(THREADS) at a time, into DIR/verdicts.txt; a run that prints no
# verdict is written as a failure
define crossing_sweep
	rm -rf $(1) && mkdir -p $(1)
	@for tc in $(CROSSING_PERIODS); do for seed in $(CROSSING_SEEDS); do for mix in $(CROSSING_MIXES); do \
	  echo "$$tc $$seed $${mix%%:*} $${mix#*:}"; done; done; done | \
	  xargs -P $(THREADS) -L 1 sh -c 'log=$(1)/run_$$0_$$1_$$2_$$3.log; \
	    timeout 300 poppy sim --top crossing_probe --seed $$1 $(2) $(CROSSING_FILES) +tc=$$0 +seed=$$1 \
	      +reset_chance=$$2 +core_chance=$$3 > $$log 2>&1; \
	    grep -h "^crossing probe: \(PASS\|FAIL\) " $$log || \
	      echo "crossing probe: FAIL clk $$0 ns, seed $$1, mix $$2:$$3: no verdict (see $$log)"' \
	  | sort > $(1)/verdicts.txt
endef

# Every run must pass
crossing-probe: $(FIXED_SOURCE)/rtl.done
	$(call crossing_sweep,$(CROSSING_DIR),$(FIXED_SOURCE)/rtl/prq_reg_bridge.v)
	@runs=$$(( $(CROSSING_RUNS) )); \
	passed=$$(grep -c "^crossing probe: PASS" $(CROSSING_DIR)/verdicts.txt || true); \
	grep "FAIL" $(CROSSING_DIR)/verdicts.txt || true; \
	[ "$$passed" -eq "$$runs" ] || { echo "crossing probe: FAIL $$passed of $$runs runs passed"; exit 1; }; \
	echo "crossing probe: PASS $$passed of $$runs runs, clk $(CROSSING_PERIODS) ns"

# The frozen RTL's crossing must fail, each of its runs with a verdict
crossing-probe-fails:
	$(call crossing_sweep,$(CROSSING_DIR)-bad,$(CROSSING_BAD_BRIDGE))
	@! grep "no verdict" $(CROSSING_DIR)-bad/verdicts.txt || { \
	  echo "crossing-probe-fails: a run of the bad bridge ended without a verdict"; exit 1; }
	@failed=$$(grep -c "^crossing probe: FAIL" $(CROSSING_DIR)-bad/verdicts.txt || true); \
	[ "$$failed" -gt 0 ] || { echo "crossing-probe-fails: every run passed on $(CROSSING_BAD_BRIDGE)"; exit 1; }; \
	echo "crossing-probe-fails: $$failed of $$(( $(CROSSING_RUNS) )) runs failed on $(CROSSING_BAD_BRIDGE), as they must"
