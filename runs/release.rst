Release run of commit c237506
=============================

``make signoff THREADS=8`` in a clean worktree of commit c237506, with an
empty build folder, built the design from RTL to GDS and the hand-off
views, ran the sign-off command (version 1.6d) and then the project's own
checks. The layout is that of run 18: the RTL, constraints and flow
scripts are those of commit 0e119ef, and the flow repeats exactly at a
fixed thread count.

Final figures of the flow (``6_final_figures.txt`` and ``6_clock.rpt``)::

  6_final: setup WNS 136.4 ps TNS 0.0 ps, hold WNS 5.6 ps TNS 0.0 ps, cells 85210,
    area 14483.9 um2, hold buffers 10243 (5.7% of area), SLVT 1.7% of cells
    slow: setup WNS 136.4 ps, hold WNS 24.1 ps
    fast: setup WNS 340.2 ps, hold WNS 5.6 ps
  skew across flops and SRAM clock pins 44.1 ps, insertion 250.6 ps   (clk, SS)
  skew across flops and SRAM clock pins 47.4 ps, insertion 146.8 ps   (clk, FF)

Lines of the sign-off report::

  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  crossings    7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  macros       19 of 19 items passed
  OPEN  ir           1 of 2 items passed
        fail drop/VDD: 4.3454 % (at most 3), 30.4 mV at u_fence/u_store_hi.u_macro (89.79, 87.072)
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 90 of the die's 450 windows
  PASS  mutants      2 of 2 items passed
  OPEN  goals        2 of 3 items passed
        fail bench_completion_interval_cycles: 2.001 (at most 2)
  PASS  record       21 of 21 items passed
  SIGNOFF OPEN mizzen_prq (not signed off): 27 passed; open: ir, goals;
    not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the report: lines 100%, branches 99.8%, mutants 90% (27 of 30)
and 100% in control logic, power 89.3 mW (an estimate, since the SRAMs
have abstract power models), static drop 4.35% on VDD, setup slack
+147 ps at SS and hold slack +5.1 ps at FF in both modes, clock skew
36.3 ps and latency 252.9 ps at SS. The three surviving mutants are a
drain turn-order bit, the ``~cpl_valid`` term of the fence's
invalidation ready, and one bit of a fence entry's range mask.

The project's own checks ran after it and passed: the four-state run (no
unknown control output in 1,450 core and 398 register cycles), the scan
shift through 16 chains of 21,236 flops, the cell check (utilization
60.0%, SLVT 1.7%, hold buffers 5.70%) and the clock check (clk skew
46.9 ps and insertion 281.6 ps at SS, 46.4 ps and 188.0 ps at FF).

The two open items stand in ``signoff/pending``.

Earlier release run of commit 0e119ef
-------------------------------------

The release run of the frozen RTL, on the same layout, ended SIGNOFF FAIL
with 23 items passed: bench, gatesim and mutants failed on the
``marked_walk`` check alone, which held a completion against the fence's
rule 3 as the interface document had revised it (a completion that had
left its walk before the walk was marked may be held). Commit aa3ff84
brought the check to that rule, and the run above passes it.
