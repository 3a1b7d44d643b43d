Power by group on the release 1.0 layout
========================================

The routed layout of release 1.0 (commit f7fa313) was priced group by group
at TT with the activity of sign-off's workload run, to find where the first
ECO can recover power. The SPEF and the final netlist beside the database
have the SHA-256 that the hand-off manifest of release 1.0 lists. The command
was::

  make power-groups THREADS=4 POWER_REPORT=build/power/power_groups.rpt \
    POWER_SIGNOFF_TABLE=build/signoff/mizzen_prq/power/instances.tsv

It took 9 s of wall time (the TT session 6 s, the SS session 2 s) and
0.8 GB at most, and ended with ``power groups: PASS``.

How the figures are made
------------------------

``flow/power_groups.tcl`` runs in two sessions of the router. The first reads
the TT Liberty of the RVT, LVT and SLVT cells and the macros' Liberty, the
routed database, the flow's extraction ``6_final.spef``, the port drive and
load of the functional constraints and the activity file of sign-off's
workload run. It then deletes the clocks, because a defined clock gives every
pin of its network the full clock rate, gated branches included, in place of
the simulated rate. The activity file annotated 306,522 of the 306,522 pins
(at least 95% are needed). The second session reads the SS Liberty and the
layout alone and reports leakage. Each instance goes into the first group
whose rule it meets:

.. list-table::
   :header-rows: 1

   * - group
     - rule
   * - macros
     - a block master (the 17 SRAM and register file macros)
   * - taps, fill, decaps
     - a physical-only master
   * - clock gates
     - a Liberty clock-gating cell (ICG)
   * - flops
     - any other sequential Liberty cell
   * - clock network
     - a buffer or inverter reached from a clock port through buffers,
       inverters and clock gates, and every instance named ``macro_clock_*``
       (SRAM clock taps, their buffers and delay buffers)
   * - hold buffers
     - an instance named ``hold*``
   * - other logic
     - every other cell

The five cell groups hold 72,175 cells of 12,491.4 um2, the same count and
area that the cells check gives. The report fails if the activity file or
SPEF is missing, if under 95% of the pins are annotated, if a cell has no
Liberty or no known Vt flavour, if the constraints define no clock to trace
from, or if a group that has cells comes out with no power. ``make power-groups-fails`` shows four bad inputs failing, each on
its own fault: no activity file, an activity file cut short before it applies
its values, no SPEF, and a hold buffer of RVT read without the RVT Liberty.

Power at TT
-----------

.. list-table:: Power at TT in mW
   :header-rows: 1

   * - group
     - cells
     - area um2
     - internal
     - switching
     - leakage
     - total
   * - clock network
     - 1,344
     - 331.05
     - 1.702
     - 2.707
     - 0.009
     - 4.418
   * - clock gates
     - 610
     - 168.98
     - 0.263
     - 0.016
     - 0.002
     - 0.281
   * - flops
     - 18,950
     - 6,927.40
     - 4.662
     - 0.152
     - 0.055
     - 4.870
   * - hold buffers
     - 3,623
     - 302.93
     - 0.069
     - 0.016
     - 0.006
     - 0.091
   * - other logic
     - 47,648
     - 4,761.04
     - 0.574
     - 1.398
     - 0.057
     - 2.029
   * - standard cells
     - 72,175
     - 12,491.40
     - 7.270
     - 4.290
     - 0.128
     - 11.688
   * - macros, Liberty
     - 17
     - 9,996.28
     - 46.066
     - 0.142
     - 2.191
     - 48.400
   * - macros, specification
     - 17
     - 9,996.28
     - --
     - --
     - --
     - 24.500
   * - total, macros at Liberty
     -
     -
     - 53.336
     - 4.433
     - 2.319
     - 60.088
   * - total, macros at specification
     -
     -
     - --
     - --
     - --
     - 36.188

The 94,531 taps, fill cells and decaps (12,235.81 um2) draw no power. The
specification's figures are 1.5 mW for each of the 15 single-port SRAMs and
1.0 mW for each of the two 1R1W register files. Their Liberty gives about
2.56 mW for each SRAM and 4.98 mW for each register file, almost all of it
internal power.

.. list-table:: Leakage in uW by group and Vt flavour (cells)
   :header-rows: 1

   * - group
     - LVT at TT
     - SLVT at TT
     - LVT at SS
     - SLVT at SS
   * - clock network
     - 8.55 (1,344)
     - 0
     - 80.73
     - 0
   * - clock gates
     - 2.09 (610)
     - 0
     - 19.97
     - 0
   * - flops
     - 54.88 (18,949)
     - 0.03 (1)
     - 521.18
     - 0.19
   * - hold buffers
     - 5.70 (3,623)
     - 0
     - 29.77
     - 0
   * - other logic
     - 51.15 (47,234)
     - 5.67 (414)
     - 372.67
     - 25.60
   * - standard cells
     - 122.37 (71,760)
     - 5.70 (415)
     - 1,024.32
     - 25.79

The layout has no RVT cell. The macros leak 2,191.3 uW at both corners,
because they have one typical Liberty view. At SS no activity is read, so
each state-dependent leakage takes the signal probabilities that the timer
propagates from its defaults.

Comparison with sign-off
------------------------

Sign-off's per-instance table sums to 59.953 mW, and this run gives 60.088 mW
with the macros at Liberty (+0.22%). The final line of the report::

  Total 60.088 mW with macros at Liberty, sign-off's table 59.953 mW (+0.22%); with the
    specification's macro figures added, 84.588 mW and 84.453 mW

Sign-off's total of 84.5 mW is not the table's sum. It is the table's
59.953 mW with the specification's 24.5 mW added, so the macros count twice,
at 48.4 mW from Liberty and again at 24.5 mW. With the macros at the
specification's figures alone, the block draws 36.19 mW.

The difference from the table comes from the parasitics alone. Run again
with sign-off's own TT extraction, the report gives exactly the table's
figure for every group (0.00% on the total)::

  make power-groups THREADS=4 POWER_SPEF=build/signoff/mizzen_prq/parasitics/TT.spef \
    POWER_REPORT=build/power/signoff_spef/power_groups.rpt \
    POWER_SIGNOFF_TABLE=build/signoff/mizzen_prq/power/instances.tsv

With the flow's extraction, the clock network (+1.4%) and other logic
(+2.8%) come out higher, through their switching power.

What the ECO can recover
------------------------

At the specification's macro figures, the macros take 68% of the block's
36.19 mW and the standard cells take 11.69 mW, almost all of it dynamic. The
cells leak 128 uW at TT, which is 1.1% of their power. At SS they leak
1,050 uW.

The flops (4.87 mW, 42% of the cells' power) and the clock network (4.42 mW,
38%) are the largest groups. The clock network, the clock gates and the SRAM
clock taps stay as they are, and the plan keeps the flops on LVT, so none of
this is recovered. The flops also hold the largest leakage at SS (521 uW).

Other logic is the group that is worth recovering. It leaks 56.8 uW at TT and
398 uW at SS, and it is the only leakage that the planned swaps reach. Its
414 SLVT cells (0.9% of its cells) leak 5.67 uW at TT and should be swapped
first. A copy of the layout's DEF was made with every hold buffer and every
SLVT cell changed to its RVT twin, in the same place and on the same wires
(not timed, and not committed). On it, SLVT logic leakage fell from 5.67 to
0.06 uW at TT, and the hold buffers' leakage fell from 5.70 to 0.58 uW at TT
and from 29.77 to 4.33 uW at SS. If the LVT logic falls in the same
proportion as the hold buffers, swapping all of other logic to RVT saves
about 51 uW at TT and 340 uW at SS. That is 0.14% of the block at TT, so the
gain is mainly at the hot, slow corner.

The hold buffers are not worth recovering for power. All 3,623 draw 0.091 mW
(0.25% of the block), so removing the needless ones saves a small part of
that. Their removal recovers area (2.43% of the cell area) and routing
instead.

Unchecked and limits
--------------------

* The activity comes from sign-off's simulation without cell delays, so
  glitch power is left out.
* The macro figures rest on abstract models and are estimates.
* The RVT copy of the layout was priced but not timed. Its LVT logic figure
  is an extrapolation from the hold buffers, not a run.
* ``POWER_REPORT`` defaults to ``build/flow/power/power_groups.rpt``. This run
  wrote to ``build/power`` instead, to keep the release's build folder
  unchanged.
