# Fixed RTL and bench copies

# RTL copy: rtl/ with the register crossing and RX ingress fixes. Every level is built from it.
FIXES_PATCH ?= fixes/rtl_fixes.patch
FIXED_SOURCE ?= build/fixed/source
FIXED_FILES := prq_ingress.v prq_reg_bridge.v

.PHONY: fixed-rtl fixed-rtl-fails
fixed-rtl: $(FIXED_SOURCE)/rtl.done

# Refuse a patch that does not apply exactly, or that changes any file but the two fixed units
$(FIXED_SOURCE)/rtl.done: $(sort $(wildcard rtl/*.v)) $(FIXES_PATCH)
	rm -rf $(FIXED_SOURCE)
	mkdir -p $(FIXED_SOURCE)/rtl
	cp rtl/*.v $(FIXED_SOURCE)/rtl/
	@patch -s -N -p1 -F0 --no-backup-if-mismatch -d $(FIXED_SOURCE) -r - < $(FIXES_PATCH) \
	  > $(FIXED_SOURCE)/patch.log 2>&1 || { \
	  cat $(FIXED_SOURCE)/patch.log; echo "fixed rtl: FAIL $(FIXES_PATCH) does not apply to rtl/"; exit 1; }
	@for file in rtl/*.v; do \
	  name=$$(basename $$file); \
	  if [ -n "$$(echo " $(FIXED_FILES) " | grep " $$name ")" ]; then \
	    ! cmp -s $$file $(FIXED_SOURCE)/$$file || { echo "fixed rtl: FAIL $(FIXES_PATCH) leaves $$file as it was"; exit 1; }; \
	  else \
	    cmp -s $$file $(FIXED_SOURCE)/$$file || { echo "fixed rtl: FAIL $(FIXES_PATCH) changes $$file"; exit 1; }; \
	  fi; \
	done
	@echo "fixed rtl: $(FIXED_SOURCE)/rtl is rtl/ with $(FIXED_FILES) fixed"
	touch $@

$(FIXED_SOURCE)/rtl/%.v: $(FIXED_SOURCE)/rtl.done
	@test -f $@

# Two bad patches: stale context, and one that also changes another unit
FIXED_RTL_CASES := fixes_patch_stale:"does not apply" fixes_patch_other:"changes rtl/prq_fence.v"

fixed-rtl-fails:
	rm -rf build/fixed_bad
	mkdir -p build/fixed_bad
	@for entry in $(FIXED_RTL_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  if $(MAKE) --no-print-directory fixed-rtl FIXES_PATCH=tests/cases/$$case.patch \
	    FIXED_SOURCE=build/fixed_bad/$$case > build/fixed_bad/$$case.log 2>&1; then \
	    echo "fixed-rtl-fails: $$case was taken"; exit 1; \
	  fi; \
	  grep "fixed rtl: FAIL" build/fixed_bad/$$case.log; \
	  grep -q "fixed rtl: FAIL.*$$expected" build/fixed_bad/$$case.log || { \
	    cat build/fixed_bad/$$case.log; echo "fixed-rtl-fails: $$case failed, but not on '$$expected'"; exit 1; }; \
	done
	@echo "fixed-rtl-fails: every bad patch was refused on its fault, as it must be"

# Bench copy: tb/ with the tests of the fixes, which may only add lines
FIXED_BENCH_PATCH ?= fixes/bench_fixes.patch
FIXED_BENCH ?= build/fixed/bench
FIXED_BENCH_FILES := $(sort $(shell find tb -type f))

.PHONY: fixed-bench fixed-bench-fails
fixed-bench: $(FIXED_BENCH)/bench.done

$(FIXED_BENCH)/bench.done: $(FIXED_BENCH_FILES) $(FIXED_BENCH_PATCH)
	rm -rf $(FIXED_BENCH)
	mkdir -p $(FIXED_BENCH)
	cp -r tb $(FIXED_BENCH)/tb
	@patch -s -N -p1 -F0 --no-backup-if-mismatch -d $(FIXED_BENCH) -r - < $(FIXED_BENCH_PATCH) \
	  > $(FIXED_BENCH)/patch.log 2>&1 || { \
	  cat $(FIXED_BENCH)/patch.log; echo "fixed bench: FAIL $(FIXED_BENCH_PATCH) does not apply to tb/"; exit 1; }
	@diff -r tb $(FIXED_BENCH)/tb > $(FIXED_BENCH)/bench.diff || [ $$? = 1 ] || { \
	  echo "fixed bench: FAIL tb/ and $(FIXED_BENCH)/tb could not be compared"; exit 1; }; \
	removed=$$(grep -c -e '^<' -e '^Only in tb' $(FIXED_BENCH)/bench.diff || true); \
	added=$$(grep -c '^>' $(FIXED_BENCH)/bench.diff || true); \
	[ "$$removed" = 0 ] || { grep -e '^<' -e '^Only in tb' $(FIXED_BENCH)/bench.diff | head -5; \
	  echo "fixed bench: FAIL $(FIXED_BENCH_PATCH) removes or changes $$removed lines or files of tb/"; exit 1; }; \
	[ "$$added" != 0 ] || { echo "fixed bench: FAIL $(FIXED_BENCH_PATCH) adds nothing to tb/"; exit 1; }; \
	echo "fixed bench: $(FIXED_BENCH)/tb is tb/ with $$added added lines and none removed or changed"
	touch $@

# The bench patches' bad cases, against this copy
fixed-bench-fails:
	rm -rf build/fixed_bench_bad
	mkdir -p build/fixed_bench_bad
	@for entry in bench_patch_stale:"does not apply" bench_patch_removes:"removes or changes"; do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  if $(MAKE) --no-print-directory fixed-bench FIXED_BENCH_PATCH=tests/cases/$$case.patch \
	    FIXED_BENCH=build/fixed_bench_bad/$$case > build/fixed_bench_bad/$$case.log 2>&1; then \
	    echo "fixed-bench-fails: $$case was taken"; exit 1; \
	  fi; \
	  grep "fixed bench: FAIL" build/fixed_bench_bad/$$case.log; \
	  grep -q "fixed bench: FAIL.*$$expected" build/fixed_bench_bad/$$case.log || { \
	    cat build/fixed_bench_bad/$$case.log; echo "fixed-bench-fails: $$case failed, but not on '$$expected'"; exit 1; }; \
	done
	@echo "fixed-bench-fails: every bad patch was refused on its fault, as it must be"
