Runs 48 to 50: the grade's layout
=================================

Run 48 keeps run 47's setup repair to 50 ps and goes back to the 10 ps hold
margin, and adds the ECO stage of release 1.2 on the grade's routed database
(``make grade-layout``). Runs 49 and 50 change the spare cells and the SRAM
taps after what run 48's sign-off and run 49's clock report showed. Run 50
is the grade's layout, release 2.0.

.. list-table::
   :header-rows: 1

   * - figure (flow's timing, extracted)
     - run 48
     - run 49
     - run 50
   * - setup before the ECO, at SS
     - +59.2 ps
     - +57.8 ps
     - +55.9 ps
   * - hold before the ECO, at FF
     - +8.2 ps
     - +6.1 ps
     - -0.1 ps
   * - delay cells of the ECO, pins
     - 125, 57
     - 15, 15
     - 90, 84
   * - routed hold after the ECO, at FF
     - +10.1 ps
     - +10.0 ps
     - +10.0 ps
   * - setup after the ECO, at SS
     - +60.8 ps
     - +56.8 ps
     - +55.7 ps
   * - SLVT share
     - 12.5%
     - 11.6%
     - 11.6%
   * - hold buffers, share of cell area
     - 2.5% before the ECO
     - 2.5% before the ECO
     - 2.6% (3,966, the ECO's included)

Run 48
------

The ECO stage chose its delay cells in four sessions (each mode at SS and
FF) on the router's timer and found shift-mode hold misses down to
-14.2 ps at FF that the flow's repair had not seen: the spare flops sat
behind clock gates whose enable was tied low, so in the functional
constraints, which the flow repairs, they were unclocked, and the scan
inputs next to them were never repaired. The stage put 125 delay cells
before 57 pins, scan inputs beside spare flops and SRAM write data. Its
first attempt stopped on a delay cell that no clocked path reaches in
functional mode; the session now leaves such a cell out of its delay
estimate. The stage also needed the grade's own buffer (``BUFx2`` in LVT),
since the grade's database has no RVT cells.

Sign-off's timing (``--only timing``) passed: setup +62.3 ps (input to
register), the SRAM groups at +81.6, +102.8 and +263.5 ps, hold +8.0 ps at
FF. The full sign-off then failed equivalence, excerpt::

  ERROR equiv        5 of 6 items passed, 258 s
          error registers: 34 of 18984 registers' next states are undecided: spare_cmd_0_flop1, spare_complete_0_flop1, spare_cpl_queue_0_flop0, ...

A flop whose gate never opens keeps its power-up value forever, which
equivalence from matching start states cannot decide. Listing the spare
flops under ``[[retimed]]`` did not help (same error). With each spare
gate's enable moved onto a net held high, in a copy of the DEF, the same
check passed (6 of 6), so the spare gates are now tied open by a
``TIEHIx1`` in each cluster: the flops load their low data in every cycle.
The run was stopped after that; the checks that had run to then (rebuilt,
lock, size, structure, grid, design, crossings, frozen, placement, lvs,
timing, bench, coverage, rtl, routing, power) passed.

Run 49
------

With the spare gates open the spare flops are timed like any other, and the
ECO stage needed 15 delay cells. The clock report's new tap check failed at
SS: the queue store's lower tier led its partner flops by 90.3 and 92.1 ps
against the table's 65 ps. On global routes the tap buffers stay where they
were legalized, and these two, already tapped at the root with two delay
buffers, could come no later (global-route tap report: 180.1 ps against a
target of 206.8 ps).

Run 50
------

Up to four delay buffers a tap (``MACRO_TAP_DELAYS = 4``): the lower tier
came to 211.3 and 214.1 ps against 206.8 at global route, and the routed
clock report holds every tap within 9.6 ps of the table at SS. Skew at SS
43.5 ps and insertion 274.8 ps, at FF 25.9 and 171.1 ps (clock report,
SRAM latency counted). The spare gates' enable net was first named like
the TIEHI cell that drives it, which broke sign-off's netlist reading
(``Cannot add cell spare_cmd_0_high because a signal with the same name was
already created``); the net is now ``spare_*_enable``, and run 50 is the
layout with that name.

Sign-off of run 50
------------------

First the main figures were recorded (``signoff run
signoff/mizzen_prq_1100.toml --only bench,size,placement,routing,power,slack,sdc,exceptions,constrained --record``),
since a release run compares them with ``runs/signoff.csv`` and cannot
record them itself. Then ``make grade-signoff SIGNOFF_ARGS=--release`` at
eight threads, in 35 minutes. Excerpt::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       (ports and pin order against release 1.0's final DEF)
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed   drop/VDD 2.1024 %, drop/VSS 1.7703 % at u_fence/u_store_hi.u_macro
  PASS  drc          3 of 3 items passed
  PASS  faults       3 of 3 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS mizzen_prq_1100: 32 passed; not applicable: antenna, levels
  fourstate: PASS no unknown control output in 1450 core and 398 register cycles
  scan shift: PASS 16 chains, 19016 flops (66 spare), 256 bits each
  cells check: PASS utilization 59.0%, starting 51.9%, SLVT 11.6%, hold buffers 2.61%
  clock check: PASS at slow, clk skew 43.5 insertion 274.8 ps, reg_clk skew 3.7 insertion 105.2 ps
  clock check: PASS at fast, clk skew 25.9 insertion 171.1 ps, reg_clk skew 3.0 insertion 60.3 ps

By path group (``make macro-timing`` on the sign-off run's parasitics),
setup at SS: input to register +58.3, register to register +79.7, register
to output +156.0, SRAM read data +69.1, SRAM inputs +95.1, SRAM to SRAM
+266.6 ps; hold at FF +10.6, +12.6, +40.3, +180.2, +9.0 and +250.6 ps, with
five SRAM inputs and ten scan paths under 10 ps and none under 0. No
setup endpoint fails, and the named paths of the timing budget (``make
cones`` on the sign-off run) read: the request records into the walk
table's park-list gate +118.2 ps, the fence loop +129.0 ps,
``mem_wr_ready`` into the drain's first gate +67.8 ps, ``rx_ready`` from the
core reset synchronizer +191.8 ps, the open-group table's input cone
+95.1 ps and read cone +129.9 ps, the drain's staged address +102.7 ps, and
the walk response to TX +336.9 ps (response register) and +284.1 ps (TX
beat to the port). Power
97.94 mW at TT with the workload, 2.41 mW of it leakage. The frozen check
counts the grade's changes against release 1.0's layout as well (10,317
cells added, 9,389 removed, 33,602 resized, 62,740 moved), which it records
and does not judge, since only ports and pin order are kept.
