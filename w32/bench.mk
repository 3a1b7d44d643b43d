# Bench copy of the derivative

# Bench copy: the fixed bench with the tests of one more patch, which may only add lines to tb/
W32_BENCH_PATCH ?= w32/bench_survivors.patch
W32_BENCH ?= build/w32/bench

.PHONY: w32-bench w32-bench-fails
w32-bench: $(W32_BENCH)/bench.done

# Refuse a patch that does not apply exactly, and one that removes or changes a line of the bench
$(W32_BENCH)/bench.done: $(FIXED_BENCH)/bench.done $(W32_BENCH_PATCH)
	rm -rf $(W32_BENCH)
	mkdir -p $(W32_BENCH)
	cp -r $(FIXED_BENCH)/tb $(W32_BENCH)/tb
	@patch -s -N -p1 -F0 --no-backup-if-mismatch -d $(W32_BENCH) -r - < $(W32_BENCH_PATCH) \
	  > $(W32_BENCH)/patch.log 2>&1 || { \
	  cat $(W32_BENCH)/patch.log; echo "w32 bench: FAIL $(W32_BENCH_PATCH) does not apply to the fixed bench"; exit 1; }
	@diff -r tb $(W32_BENCH)/tb > $(W32_BENCH)/bench.diff || [ $$? = 1 ] || { \
	  echo "w32 bench: FAIL tb/ and $(W32_BENCH)/tb could not be compared"; exit 1; }; \
	removed=$$(grep -c -e '^<' -e '^Only in tb' $(W32_BENCH)/bench.diff || true); \
	added=$$(grep -c '^>' $(W32_BENCH)/bench.diff || true); \
	[ "$$removed" = 0 ] || { grep -e '^<' -e '^Only in tb' $(W32_BENCH)/bench.diff | head -5; \
	  echo "w32 bench: FAIL $(W32_BENCH_PATCH) removes or changes $$removed lines or files of tb/"; exit 1; }; \
	[ "$$added" != 0 ] || { echo "w32 bench: FAIL $(W32_BENCH_PATCH) adds nothing to tb/"; exit 1; }; \
	echo "w32 bench: $(W32_BENCH)/tb is tb/ with $$added added lines and none removed or changed"
	touch $@

# Two bad patches: stale context, and one that removes a line
W32_BENCH_CASES := bench_patch_stale:"does not apply" bench_patch_removes:"removes or changes"

w32-bench-fails:
	rm -rf build/w32_bench_bad
	@for entry in $(W32_BENCH_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  if $(MAKE) --no-print-directory w32-bench W32_BENCH_PATCH=tests/cases/$$case.patch \
	    W32_BENCH=build/w32_bench_bad/$$case > build/w32_bench_bad.$$case.log 2>&1; then \
	    echo "w32-bench-fails: $$case was taken"; exit 1; \
	  fi; \
	  grep "w32 bench: FAIL" build/w32_bench_bad.$$case.log; \
	  grep -q "w32 bench: FAIL.*$$expected" build/w32_bench_bad.$$case.log || { \
	    cat build/w32_bench_bad.$$case.log; echo "w32-bench-fails: $$case failed, but not on '$$expected'"; exit 1; }; \
	done
	@echo "w32-bench-fails: every bad patch was refused on its fault, as it must be"
