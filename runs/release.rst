Release runs
============

A release is named by its commit, because tags do not reach the main
branch. What each release changed, and its figures against its targets, are
in Mizzen-PRQ releases.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what it is
     - sign-off run
   * - 1.0
     - f7fa313
     - the layout of run 32 (16 walk entries, clock gates in the RTL), with
       this record, the run's manifest and the README's figures added to
       499a20f
     - release run of 499a20f, SIGNOFF PASS with ``--release`` (31 passed),
       repeated on f7fa313 with the same verdict (below)
   * - 1.1
     - cf574b7
     - release 1.0 after an ECO that recovers power and area (run 37), with
       this record, the run's manifest and the README's figures added to
       7035d5f
     - release run of 7035d5f, SIGNOFF PASS with ``--release`` at both
       levels (31 and 32 passed)
   * - 1.2
     - cb7fb83, which adds this record, the README's figures and the
       runs' rows to ba97a55
     - release 1.1 after an ECO that adds 534 delay cells before the SRAM
       inputs short of hold at FF on the derived SRAM views (run 41)
     - release run of ba97a55, SIGNOFF PASS with ``--release`` at all three
       levels (31, 32 and 32 passed)
   * - 2.0
     - 6f94683, which adds this record and the README's figures to
       9b8b545
     - the 1,100 MHz grade, level ``mizzen_prq_1100``: release 1.0's RTL,
       ports and pin order laid out again at 909 ps with spare cells and
       the ECO stage of release 1.2 (run 50)
     - release run of 9b8b545 (run 51), SIGNOFF PASS with ``--release`` at
       all four levels (31, 32, 32 and 32 passed)
   * - 3.0
     - 4e32bd8, which adds this record and the documents to be8c2f7 (no
       file that the build reads changed after be8c2f7)
     - the derivative with 32 walk entries, level ``mizzen_prq_w32``: a
       copy of release 1.0's RTL with ``WALK_ENTRIES`` at 32, laid out at
       900 MHz in a larger outline (run 54)
     - release run of be8c2f7 (run 55), SIGNOFF PASS with ``--release`` at
       all five levels (31, 32, 32, 32 and 32 passed)
   * - 1.3, 2.1 and 3.2
     - 613fc67 and the commit that adds this record and the README's
       figures (no file that the build reads changed after 613fc67)
     - the three levels from the fixed RTL: releases 1.3 and 3.2 are run
       63's layouts, release 2.1 is run 67's
     - release run of 613fc67 (run 69), SIGNOFF PASS with ``--release`` at
       all three levels (31, 32 and 32 passed)
   * - 1.4, 2.2 and 3.3
     - 0a0a932 (1.4) and 20ec5d1 (2.2 and 3.3), which add the sign-off
       records to 3c56993, and the commit that adds this record and the
       documents
     - the three levels laid out again on the register crossing of levels
       (run 70)
     - release runs of each level (run 74), SIGNOFF PASS with ``--release`` at all three levels (31, 32 and
       32 passed)

Release runs of releases 1.4, 2.2 and 3.3 (run 74)
---------------------------------------------------

Each level's sign-off with the release bars, its own checks and its
manifest check, in the build folder of run 70's layouts, after the runs
with ``--record`` (71 to 73) had written ``runs/signoff.csv``: ``make
signoff-level SIGNOFF_ARGS=--release`` at commit 0a0a932 (release 1.4),
then ``make w32-signoff`` and ``make grade-signoff`` with the same argument
at commit 20ec5d1 (releases 3.3 and 2.2), whose only change is the grade's
rows of the record. No file that the build or sign-off reads changed
between 3c56993 and 20ec5d1 except ``runs/signoff.csv``. These runs did
not start from an empty build folder: the layouts, views and synthesis are
run 70's, which ``make signoff-layouts`` built at the RTL and scripts of
commit 93f5724. The documents were being edited in the checkout while
they ran.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - verdict
     - own checks and manifest check
   * - ``mizzen_prq`` (release 1.4)
     - 0a0a932
     - SIGNOFF PASS, 31 passed; frozen, antenna and levels not applicable
     - passed; ``release-1.4-check`` passed
   * - ``mizzen_prq_1100`` (release 2.2)
     - 20ec5d1
     - SIGNOFF PASS, 32 passed; antenna and levels not applicable
     - passed; ``release-2.2-check`` passed
   * - ``mizzen_prq_w32`` (release 3.3)
     - 20ec5d1
     - SIGNOFF PASS, 32 passed; antenna and levels not applicable
     - passed; ``release-3.3-check`` passed

The record item compares the main figures with those that runs 71 to 73
wrote; it passed at each level (23 of 23 figures within 2%). Mutants: 29 of 30 drawn and 19 of 20 control mutants
caught at every level; mutant 4 of the fence and the control mutant that
never sets ``restart_seen`` survive (run record of runs 70 to 73).

Release run of commit 613fc67 (releases 1.3, 2.1 and 3.2, run 69)
------------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` in a clone of commit 613fc67, with
``build/`` a folder of its own inside the clone, signed off the three
levels with the release bars. The build folder did not start empty: the
layouts were built in the same clone at commit ad3c73d (``make layout``,
``grade-layout``, ``w32-layout`` and their hand-off builds, from 06:51 to
07:20 UTC), and the clone was then moved to 613fc67, whose commits between
change no file that a layout stage reads (documents, the record, the bench
copy's comment and the crossing probe). ``make signoff`` found every layout
up to date, built the three hand-off folders again and ran:

* the 900 MHz level's sign-off, its own checks and ``release-1.3-check``,
  then the grade's sign-off, its own checks and ``release-2.1-check``;
* beside them, the derivative's sign-off, its own checks and
  ``release-3.2-check``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS, hold at FF
     - sign-off ended
   * - ``mizzen_prq`` (release 1.3)
     - SIGNOFF PASS, 31 passed; frozen, antenna and levels not applicable
     - +158.8 ps, +5.3 ps
     - 08:25 UTC
   * - ``mizzen_prq_1100`` (release 2.1)
     - SIGNOFF PASS, 32 passed; antenna and levels not applicable
     - +56.1 ps, +6.1 ps
     - 09:10 UTC
   * - ``mizzen_prq_w32`` (release 3.2)
     - SIGNOFF PASS, 32 passed; antenna and levels not applicable
     - +140.7 ps, +9.5 ps
     - 08:36 UTC

The whole run took 4,963 s (``signoff: three levels in 4963 s``, from
07:49 UTC). The record item passed at each level (23 of 23 figures within
2% of ``runs/signoff.csv``), and the main figures equal those of runs 65,
68 and 64. Each level's own checks (four-state run, scan shift, cells and
clock checks) and its manifest check passed: the rebuilt GDS (dates
zeroed), SPEF and netlist hash as each release's ``MANIFEST`` lists them.
Mutants: 29 of 30 drawn and 20 of 20 control mutants caught at every
level; mutant 4 of the fence survives.

Release run of commit be8c2f7 (releases 1.0 to 3.0, run 55)
------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of commit
be8c2f7, with ``build/`` linked to an empty build folder outside the
checkout, built and signed off all five levels with the release bars:

* the chain, at eight threads: release 1.0 from RTL to GDS and its hand-off
  views, the ECO of release 1.1 on it and the ECO of release 1.2 on that,
  each with its views and frozen table;
* beside it, at six threads, the 1,100 MHz grade in ``build/flow1100`` and
  then the derivative with 32 walk entries in ``build/w32``: each one's
  synthesis, layout, ECO stage and views;
* then the chain's three sign-offs one after another, each followed by the
  project's own checks and its manifest check, beside the grade's sign-off,
  own checks and manifest check and then the derivative's.

The machine's used memory was logged once a minute beside the run
(``free -m``). The run started 1 hour 40 minutes into its working session,
since the derivative's flow was first built and signed off in that session
(runs 52 to 54), not within its first hour.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - time
   * - layouts of the chain
     - 05:42:20
     - 05:52:23
     - 10 min 3 s
   * - layouts of the grade, then of the derivative
     - 05:42:20
     - 06:01:17
     - 18 min 57 s (the derivative's from 05:51:10, 10 min 7 s)
   * - sign-off of ``mizzen_prq``
     - 06:01:17
     - 06:35:26
     - 34 min 9 s
   * - own checks and manifest check of release 1.0
     - 06:35:26
     - 06:37:17
     - 1 min 51 s
   * - views and sign-off of ``mizzen_prq_eco1``, its own checks and the
       manifest check of release 1.1
     - 06:37:17
     - 07:31:14
     - 53 min 57 s (sign-off ended 07:28:17)
   * - views and sign-off of ``mizzen_prq_eco2``, its own checks and the
       manifest check of release 1.2
     - 07:31:14
     - 08:17:22
     - 46 min 8 s (sign-off ended 08:15:39)
   * - sign-off of ``mizzen_prq_1100``, its own checks and the manifest
       check of release 2.0 (beside the chain)
     - 06:01:17
     - 06:46:14
     - 44 min 57 s (sign-off 42 min 38 s)
   * - sign-off of ``mizzen_prq_w32``, its own checks and the manifest
       check of release 3.0 (beside the chain)
     - 06:46:14
     - 07:43:39
     - 57 min 25 s (sign-off 55 min 9 s)
   * - the whole run
     - 05:42:20
     - 08:17:22
     - 2 h 35 min 2 s (``signoff: five levels in 9301 s``)

Times are UTC, from the start and end stamps and from the files that each
step wrote last. The peak of the memory log was 41,740 MiB used (6,589 MiB
available of 47 GiB) at 06:50:21, when the sign-offs of ``mizzen_prq_eco1``
and ``mizzen_prq_w32`` ran side by side; with ``mizzen_prq`` and
``mizzen_prq_1100`` side by side it reached 41,637 MiB at 06:05:20. During
the layouts it stayed under 11,500 MiB. The log counts the whole machine:
it includes a path report and SRAM timing report of run 54 and an
equivalence check that ran in another checkout from 05:44 to 06:00, and
three DRC draws of release 3.0 from 07:47 on, none of them at the peaks. A
minute's sampling can miss a shorter peak.

The verdicts::

  SIGNOFF PASS mizzen_prq: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS mizzen_prq_eco1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS mizzen_prq_eco2: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS mizzen_prq_1100: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS mizzen_prq_w32: 32 passed; not applicable: antenna, levels
  signoff: five levels in 9301 s

Lines of the derivative's report for its main checks (the other checks
passed too)::

  PASS  rebuilt      7 of 7 items passed, 3 s
  PASS  frozen       2 of 2 items passed, 244 s
  PASS  equiv        6 of 6 items passed, 300 s
  PASS  slack        36 of 36 items passed, 401 s
  PASS  power        4 of 4 items passed, 1393 s
  PASS  ir           2 of 2 items passed, 2254 s
  PASS  gatesim      24 of 24 items passed, 2684 s
  PASS  drc          3 of 3 items passed, 2854 s
  PASS  mutants      2 of 2 items passed, 3077 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       4 of 4 items passed, 231 s
  PASS  record       21 of 21 items passed, 0 s

The derivative's own checks and its manifest check (those of the other
levels passed as in run 51, with the same figures)::

  fourstate: PASS no unknown control output in 1450 core and 398 register cycles
  scan shift: PASS 16 chains, 23680 flops (74 spare), 256 bits each
  cells check: PASS utilization 59.7%, starting 52.0%, SLVT 0.6%, hold buffers 2.54%
  clock check: PASS at slow, clk skew 80.0 insertion 321.0 ps, reg_clk skew 7.3 insertion 101.1 ps
  clock check: PASS at fast, clk skew 33.7 insertion 198.6 ps, reg_clk skew 4.6 insertion 58.4 ps
  release 3.0: PASS the rebuilt GDS, SPEF and netlist hash as handoff/release-3.0/MANIFEST lists them

``make release-1.0-check`` to ``make release-2.0-check`` passed in the same
run, each against its own manifest. The seven committed views of
``handoff/release-3.0`` equal those that the run built (``cmp``, and
sign-off's rebuilt check), and its GDS (dates zeroed), SPEF and netlist
equal run 54's. The derivative's 111 sign-off figures equal those of run
54's sign-off run, except the simulator's run time (25.9 s against
23.4 s).

Release run of commit 9b8b545 (releases 1.0 to 2.0, run 51)
-----------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of commit
9b8b545, with ``build/`` linked to an empty build folder outside the
checkout, built and signed off all four levels with the release bars:

* the chain, at eight threads: release 1.0 from RTL to GDS and its hand-off
  views, the ECO of release 1.1 on it and the ECO of release 1.2 on that,
  each with its views and frozen table;
* beside it, at six threads, the 1,100 MHz grade in ``build/flow1100``: its
  synthesis, layout, ECO stage and views;
* then the chain's three sign-offs one after another, each followed by the
  project's own checks and its manifest check, beside the grade's sign-off,
  its own checks and its manifest check.

The machine's used memory was logged once a minute beside the run
(``free -m``).

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - time
   * - layouts of both sides (the grade's ended at 23:53:20)
     - 23:45:28
     - 23:54:31
     - 9 min 3 s
   * - sign-off of ``mizzen_prq``
     - 23:54:31
     - 00:27:24
     - 32 min 53 s
   * - own checks and manifest check of release 1.0
     - 00:27:24
     - 00:29:07
     - 1 min 43 s
   * - sign-off of ``mizzen_prq_eco1``, its own checks and the manifest
       check of release 1.1
     - 00:29:07
     - 01:19:50
     - 50 min 43 s (sign-off 48 min 0 s)
   * - sign-off of ``mizzen_prq_eco2``, its own checks and the manifest
       check of release 1.2
     - 01:19:50
     - 02:05:43
     - 45 min 53 s (sign-off 44 min 6 s)
   * - sign-off of ``mizzen_prq_1100``, its own checks and the manifest
       check of release 2.0 (beside the chain)
     - 23:54:31
     - 00:37:25
     - 42 min 54 s (sign-off 40 min 54 s)
   * - the whole run
     - 23:45:28
     - 02:05:43
     - 2 h 20 min 15 s (``signoff: four levels in 8415 s``)

Times are UTC, from the start and end stamps and from the files that each
step wrote last. The peak of the memory log was 36,964 MiB used (11,365 MiB
available of 47 GiB) at 23:58:28, when the sign-offs of ``mizzen_prq`` and
``mizzen_prq_1100`` ran side by side; during the layouts it stayed under
7,000 MiB. A minute's sampling can miss a shorter peak.

The verdicts::

  SIGNOFF PASS mizzen_prq: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS mizzen_prq_eco1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS mizzen_prq_eco2: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS mizzen_prq_1100: 32 passed; not applicable: antenna, levels
  signoff: four levels in 8415 s

Lines of the grade's report for its main checks (the other checks passed
too)::

  PASS  rebuilt      7 of 7 items passed, 3 s
  PASS  equiv        6 of 6 items passed, 273 s
  PASS  frozen       2 of 2 items passed, 285 s
  PASS  slack        36 of 36 items passed, 378 s
  PASS  lvs          7 of 7 items passed, 450 s
  PASS  power        4 of 4 items passed, 1045 s
  PASS  ir           2 of 2 items passed, 1455 s
  PASS  drc          3 of 3 items passed, 2169 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       3 of 3 items passed, 193 s
  PASS  record       21 of 21 items passed, 0 s

The project's own checks and the four manifest checks::

  fourstate: PASS no unknown control output in 1450 core and 398 register cycles
  scan shift: PASS 16 chains, 18950 flops, 256 bits each
  cells check: PASS utilization 58.6%, starting 51.9%, SLVT 0.6%, hold buffers 2.43%
  clock check: PASS at slow, clk skew 46.6 insertion 281.6 ps, reg_clk skew 2.9 insertion 100.7 ps
  clock check: PASS at fast, clk skew 35.4 insertion 184.0 ps, reg_clk skew 2.1 insertion 57.2 ps
  release 1.0: PASS the rebuilt GDS, SPEF and netlist hash as handoff/release-1.0/MANIFEST lists them
  scan shift: PASS 16 chains, 18950 flops, 256 bits each
  cells check: PASS utilization 58.2%, starting 51.9%, SLVT 0.4%, hold buffers 1.28%
  clock check: PASS at slow, clk skew 46.4 insertion 281.4 ps, reg_clk skew 2.8 insertion 100.4 ps
  clock check: PASS at fast, clk skew 35.6 insertion 184.0 ps, reg_clk skew 2.0 insertion 57.0 ps
  release 1.1: PASS the rebuilt GDS, SPEF and netlist hash as handoff/release-1.1/MANIFEST lists them
  scan shift: PASS 16 chains, 18950 flops, 256 bits each
  cells check: PASS utilization 58.3%, starting 51.9%, SLVT 0.4%, hold buffers 1.59%
  clock check: PASS at slow, clk skew 45.7 insertion 281.5 ps, reg_clk skew 2.8 insertion 100.4 ps
  clock check: PASS at fast, clk skew 35.7 insertion 184.0 ps, reg_clk skew 2.0 insertion 57.0 ps
  release 1.2: PASS the rebuilt GDS, SPEF and netlist hash as handoff/release-1.2/MANIFEST lists them
  fourstate: PASS no unknown control output in 1450 core and 398 register cycles
  scan shift: PASS 16 chains, 19016 flops (66 spare), 256 bits each
  cells check: PASS utilization 59.0%, starting 51.9%, SLVT 11.6%, hold buffers 2.61%
  clock check: PASS at slow, clk skew 43.5 insertion 274.8 ps, reg_clk skew 3.7 insertion 105.2 ps
  clock check: PASS at fast, clk skew 25.9 insertion 171.1 ps, reg_clk skew 3.0 insertion 60.3 ps
  release 2.0: PASS the rebuilt GDS, SPEF and netlist hash as handoff/release-2.0/MANIFEST lists them

Every level came out as its release. For each of the four, the seven
committed views (abstract, SS and FF timing views, both modes' constraints,
clock report and pin order) equal the ones the run built (``cmp``), and the
GDS with its header dates set to zero, the SPEF and the netlist hash as the
release's manifest lists them (the four checks above). The frozen tables of
releases 1.1 and 1.2 equal the committed ones. The grade's sign-off figures
equal run 50's in all 111 of its figures but the simulation's run time, and
the checks of ``record`` passed at every level against ``runs/signoff.csv``.

After the run, ``make release-1.2-check-fails`` and
``make release-1.1-check-fails`` in the same clone found the changed hash,
as ``make release-2.0-check-fails`` had on run 50's views before it.

The release run of ba97a55 took 3 hours 48 minutes for three levels; this
one took 2 hours 20 minutes for four. The deck's drc items of the chain's
levels took 1,647, 1,588 and 1,518 s here, against 2,222, 2,117 and 2,683 s
there; the cause of that run's slower checks was not found.


Release run of commit ba97a55 (release 1.2)
-------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of commit
ba97a55, with an empty build folder, built release 1.0 from RTL to GDS and
its hand-off views, signed it off as level ``mizzen_prq`` with the release
bars, ran the project's own checks on it and checked it against
``handoff/release-1.0/MANIFEST``; made the first ECO (``make eco1``), signed
it off as level ``mizzen_prq_eco1`` with the release bars, ran the own checks
and checked it against ``handoff/release-1.1/MANIFEST``; then derived the
SRAM views, made the second ECO (``make eco2``), its views and its frozen
table, signed it off as level ``mizzen_prq_eco2`` with the release bars, and
ran the project's own checks on its layout. It took 3 hours 48 minutes 25 seconds. It is listed
as run 42 in the runs' table. Its release 1.2 layout is identical to run
41's: the seven committed views of ``handoff/release-1.2`` and the frozen
table equal the ones it built (``cmp``), the SPEF and the netlist have the
same SHA-256, and the GDS has the same SHA-256 once the dates in its
headers are set to zero; the plain GDS hash and the commit named differ
from the committed ``MANIFEST``.

The verdicts, and the lines of the release 1.2 level's report for its main
checks (the other checks passed too)::

  SIGNOFF PASS mizzen_prq: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS mizzen_prq_eco1: 32 passed; not applicable: antenna, levels
  PASS  frozen       7 of 7 items passed, 537 s
  PASS  slack        36 of 36 items passed, 763 s
  PASS  lvs          7 of 7 items passed, 791 s
  PASS  power        4 of 4 items passed, 1493 s
  PASS  ir           2 of 2 items passed, 2227 s
  PASS  drc          3 of 3 items passed, 2683 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       4 of 4 items passed, 2480 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mizzen_prq_eco2: 32 passed; not applicable: antenna, levels

The checks between and after them::

  release 1.0: PASS the rebuilt GDS, SPEF and netlist hash as handoff/release-1.0/MANIFEST lists them
  release 1.1: PASS the rebuilt GDS, SPEF and netlist hash as handoff/release-1.1/MANIFEST lists them
  macro views: fakeram_256x64.lib -> build/flow/macro_views/fakeram_256x64.lib: 4 hold_rising, 1 rising_edge, 4 setup_rising arcs moved by 40 ps
  macro views: fakeram7_256x32.lib -> build/flow/macro_views/fakeram7_256x32.lib: 4 hold_rising, 1 rising_edge, 4 setup_rising arcs moved by 40 ps
  macro views: fakeram7_256x34.lib -> build/flow/macro_views/fakeram7_256x34.lib: 4 hold_rising, 1 rising_edge, 4 setup_rising arcs moved by 40 ps
  macro views: fakeregfile_64x64.lib -> build/flow/macro_views/fakeregfile_64x64.lib: 6 hold_rising, 1 rising_edge, 6 setup_rising arcs moved by 40 ps
  frozen table: 534 delay cells before 242 pins, written to build/flow/eco2/mizzen_prq_eco2.frozen.toml
  scan shift: PASS 16 chains, 18950 flops, 256 bits each
  cells check: PASS utilization 58.3%, starting 51.9%, SLVT 0.4%, hold buffers 1.59%
  clock check: PASS at slow, clk skew 45.7 insertion 281.5 ps, reg_clk skew 2.8 insertion 100.4 ps
  clock check: PASS at fast, clk skew 35.7 insertion 184.0 ps, reg_clk skew 2.0 insertion 57.0 ps

Figures of the release 1.2 level's report, equal to run 41's: 70,847
placed cells of 12,385 um2, setup slack +91.1 ps at SS and hold slack +9.2
ps at FF in both modes, with the SRAMs' derived views, clock skew 26.2 ps
and latency 261.7 ps by sign-off's own measure, power 84.11 mW with 2.23 mW
of leakage (estimates: the SRAMs have abstract power models), static drop
1.79% (12.5 mV) on VDD and 1.51% (10.5 mV) on VSS, and no marker of the deck
in its 87 windows. Its frozen check counted 534 cells added, none removed,
resized or moved, and 763 nets rerouted. The goals item passed 11 of 11,
the release's targets among them, and the faults item 4 of 4: among them the
ECO chosen on the kit's views, which adds no delay cell and which sign-off's
hold check on the derived views fails, as it must.

The three levels ran one after another at eight threads. Each level's
checks took longer than in the release run of 7035d5f (drc 2,222, 2,117 and
2,683 s, against 1,341 and 1,342 s there). A CI run shared the machine for
the first 14 minutes; what slowed the rest was not found.


Release run of commit 7035d5f (release 1.1)
-------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of commit
7035d5f, with an empty build folder, built release 1.0 from RTL to GDS and
its hand-off views, signed it off as level ``mizzen_prq`` with the release
bars, ran the project's own checks on it, and checked that the rebuilt GDS,
SPEF and netlist hash as ``handoff/release-1.0/MANIFEST`` lists them. It then
made the ECO (``make eco1``), its views and its frozen table, signed it off
as level ``mizzen_prq_eco1`` with the release bars, and ran the project's own
checks on the ECO layout. It took 1 hour 15 minutes 39 seconds. It is listed as run 39 in the
runs' table, and its ECO layout is identical to run 37's: every committed
view and the frozen table equal the ones it built.

Lines of the two sign-off reports, the main checks and the verdicts (the
other checks passed too)::

  PASS  rebuilt      7 of 7 items passed, 2 s
  PASS  equiv        6 of 6 items passed, 114 s
  PASS  lvs          7 of 7 items passed, 205 s
  PASS  slack        36 of 36 items passed, 223 s
  PASS  power        4 of 4 items passed, 1001 s
  PASS  ir           2 of 2 items passed, 1182 s
  PASS  drc          3 of 3 items passed, 1341 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       7 of 7 items passed, 174 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mizzen_prq: 31 passed; not applicable: frozen, antenna, levels
  PASS  rebuilt      8 of 8 items passed, 2 s
  PASS  frozen       8 of 8 items passed, 168 s
  PASS  equiv        6 of 6 items passed, 215 s
  PASS  slack        36 of 36 items passed, 250 s
  PASS  lvs          7 of 7 items passed, 331 s
  PASS  power        4 of 4 items passed, 732 s
  PASS  ir           2 of 2 items passed, 850 s
  PASS  drc          3 of 3 items passed, 1342 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       4 of 4 items passed, 931 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mizzen_prq_eco1: 32 passed; not applicable: antenna, levels

The checks between and after them::

  fourstate: PASS no unknown control output in 1450 core and 398 register cycles
  scan shift: PASS 16 chains, 18950 flops, 256 bits each
  cells check: PASS utilization 58.6%, starting 51.9%, SLVT 0.6%, hold buffers 2.43%
  clock check: PASS at slow, clk skew 46.6 insertion 281.6 ps, reg_clk skew 2.9 insertion 100.7 ps
  clock check: PASS at fast, clk skew 35.4 insertion 184.0 ps, reg_clk skew 2.1 insertion 57.2 ps
  release 1.0: PASS the rebuilt GDS, SPEF and netlist hash as handoff/release-1.0/MANIFEST lists them
  abstract: obstruction layer RVTN added (1 rectangles)
  abstract: obstruction layer RVTP added (1 rectangles)
  abstract: outline, 1384 pins and every other obstruction layer equal
  scan shift: PASS 16 chains, 18950 flops, 256 bits each
  cells check: PASS utilization 58.2%, starting 51.9%, SLVT 0.4%, hold buffers 1.28%
  clock check: PASS at slow, clk skew 46.4 insertion 281.4 ps, reg_clk skew 2.8 insertion 100.4 ps
  clock check: PASS at fast, clk skew 35.6 insertion 184.0 ps, reg_clk skew 2.0 insertion 57.0 ps

Figures of the ECO level's report, equal to run 37's: 70,313 placed cells
of 12,346 um2 (58.2% of the core), setup slack +98.6 ps at SS and hold
slack +11.1 ps at FF (+38.9 ps at SS) in both modes, clock skew 26.2 ps and
latency 261.7 ps by sign-off's own measure, power 84.04 mW with 2.23 mW of
leakage (estimates: the SRAMs have abstract power models), static drop
1.79% (12.5 mV) on VDD, 0 router violations and no marker of the deck in its
87 windows. Its frozen check counted 1,862 cells removed, 58,795 resized,
none added or moved, and 3,549 nets rerouted.

An earlier clean ``make signoff`` of commit 7883d15 signed release 1.0 off
with the release bars (31 passed) and passed its own checks, but stopped at
the manifest check, whose folder did not exist yet in an empty build folder.
Commit 7035d5f makes the folder. The rest of that run, the manifest check
and the ECO level with the release bars, then passed in the same build
folder (SIGNOFF PASS, 32 passed, in 43 minutes).

Release run of commit 499a20f (release 1.0)
--------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of commit
499a20f, with an empty build folder, built the design from RTL to GDS and
the hand-off views, ran the sign-off command (version 1.6d) with its release
bars, and then ran the project's own checks. It took 35 minutes 49 seconds.
Its layout is identical to run 32's: every committed view equals the one it
built (sign-off's rebuilt item, and ``cmp`` on all seven files), the SPEF and
the final netlist have the same SHA-256, and the GDS has the same SHA-256
once the dates in its headers are set to zero (``handoff/release-1.0/MANIFEST``). It is
listed as run 34 in the runs' table.

Final figures of the flow (``6_final_figures.txt``)::

  6_final: setup WNS 169.4 ps TNS 0.0 ps, hold WNS 9.4 ps TNS 0.0 ps, cells 71788,
    area 12474.5 um2, hold buffers 3623 (2.4% of area), SLVT 0.6% of cells
    slow: setup WNS 169.4 ps, hold WNS 30.9 ps
    fast: setup WNS 356.9 ps, hold WNS 9.4 ps

Lines of the sign-off report, in the order the checks ended::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed
  PASS  rebuilt      7 of 7 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  rtl          6 of 6 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  macros       19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed
  PASS  faults       7 of 7 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS mizzen_prq: 31 passed; not applicable: frozen, antenna, levels

  notes: the deck ran on 87 of the die's 435 windows; --seed draws others
         survivor 4 (all): rtl/prq_fence.v:148: '~cpl_valid' stuck at 1 in
           'side_free & take_allowed & ~cpl_valid', in the logic of u_cmd.inv_ready

With ``--release`` nothing may be open, the record item compares the run's
main figures with ``runs/signoff.csv`` (21 of 21 within 2%), the rebuilt item
compares the seven committed views, and the faults item plants the project's
seven deliberate faults in copies of the project and sees each caught: a
late walk response and a late fence update by the bench, an egress without
reset by the four-state run, an SRAM clock pin on the clock root by the
clock check, an SLVT swap by the cells check, a tied scan enable by scan
shift, and two swapped pins by the abstract check.

Figures of the report (``report.json``): 62,857 cells and 18,950 flops at
synthesis, 72,175 placed cells of 12,491 um2 (58.6% of the core), setup
slack +175.9 ps at SS and hold slack +7.8 ps at FF (+31.1 ps at SS) in both
modes, clock skew 26.1 ps and latency 261.9 ps at SS by sign-off's own
measure, power 84.5 mW (an estimate: the SRAMs have abstract power models),
static drop 1.79% (12.5 mV) on VDD, lines 100% and branches 99.7% covered,
29 of 30 mutants and 20 of 20 in control logic caught, 0 router violations
and no marker of the deck in its 87 windows.

The project's own checks after it::

  fourstate: PASS no unknown control output in 1450 core and 398 register cycles
  scan shift: PASS 16 chains, 18950 flops, 256 bits each
  cells check: PASS utilization 58.6%, starting 51.9%, SLVT 0.6%, hold buffers 2.43%
  clock check: PASS at slow, clk skew 46.6 insertion 281.6 ps, reg_clk skew 2.9 insertion 100.7 ps
  clock check: PASS at fast, clk skew 35.4 insertion 184.0 ps, reg_clk skew 2.1 insertion 57.2 ps

Release 1.0 is commit f7fa313: it adds this record, the
run's manifest and the README's figures to commit 499a20f, and changes
nothing that the build reads. ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` from a clean clone of f7fa313, with an empty build
folder, then ended SIGNOFF PASS again with 31 checks passed (rebuilt 7 of
7, faults 7 of 7, record 21 of 21) in 35 minutes 48 seconds, and the
project's own checks gave the same figures as above. Its manifest differs
from the committed one only in the commit that it names and in the plain
hash of the GDS, whose headers carry the time of writing; the hash with the
dates set to zero, the SPEF's and the netlist's are equal.

Earlier release runs
--------------------

Release run of commit 91bff1c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean worktree of
commit 91bff1c, with an empty build folder, built the design from RTL to
GDS and the hand-off views, ran the sign-off command (version 1.6d), wrote
the run's main figures to ``runs/signoff.csv``, and then ran the project's
own checks. Its layout is run 21 of ``runs/README.rst``.

Final figures of the flow (``6_final_figures.txt`` and ``6_clock.rpt``)::

  6_final: setup WNS 89.2 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps, cells 86510,
    area 14685.0 um2, hold buffers 11575 (6.4% of area), SLVT 0.6% of cells
    slow: setup WNS 89.2 ps, hold WNS 24.6 ps
    fast: setup WNS 343.8 ps, hold WNS 8.5 ps
  skew across flops and SRAM clock pins 64.8 ps, insertion 253.1 ps   (clk, SS)
  skew across flops and SRAM clock pins 75.9 ps, insertion 148.6 ps   (clk, FF)

Lines of the sign-off report::

  PASS  lock         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  crossings    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  bench        15 of 15 items passed
  PASS  rtl          6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  macros       19 of 19 items passed
  PASS  ir           2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 90 of the die's 450 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
        note: survivor 4 (all): rtl/prq_fence.v:144: '~cpl_valid' stuck at 1 in
          'side_free & take_allowed & ~cpl_valid', in the logic of u_cmd.inv_ready
  PASS  goals        3 of 3 items passed
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mizzen_prq: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Figures of the report (``report.json``): 68,424 cells and 21,262 flops at
synthesis, 86,895 placed cells of 14,702 um2 (60.5% of the core), setup
slack +98.8 ps at SS and hold slack +8.3 ps at FF in the func mode, clock
skew 49.8 ps and latency 254.4 ps at SS, power 88.9 mW (an estimate: the
SRAMs have abstract power models), static drop 1.82% (12.7 mV) on VDD,
0 router violations, 0 deck violations in the sampled windows, lines 100%,
branches 99.8%, mutants 96.7% (29 of 30) and 100% in control logic. The
workload measures 2.000 cycles per request and per translation
completion, and the parked-rate run 1.771 cycles per completion.

The deck was run on the 90 windows that the command samples for a die of
this size; the other 360 were not checked in this run.

The ``record`` item was not judged, because this run wrote the file it
compares against; a later run compares its figures with it.

The project's own checks ran after it and passed: the four-state run (no
unknown control output in 1,450 core and 398 register cycles), the scan
shift through 16 chains of 21,262 flops, the cell check (utilization
60.5%, starting utilization 51.8%, SLVT 0.6%, hold buffers 6.41%) and the
clock check (clk skew 65.7 ps and insertion 300.1 ps at SS, 74.4 ps and
211.0 ps at FF; reg_clk skew 2.8 ps and 2.1 ps).

Release runs before commit 91bff1c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Commit c237506 (the layout of run 18, RTL frozen at 0e119ef): SIGNOFF
  OPEN with 27 passed; open were the static drop on VDD (4.35%) and the
  completion interval (2.001 cycles), both then in ``signoff/pending``.
* Commits fd4fd05, e3df7e0 and d604a7e (run 20): stopped early. The first
  was stopped to let the run record its figures; the other two failed
  electrical's port_buffers on ``mem_wr_ready``, which port buffering had
  left driving two drain gates and, once buffered in placement, timing
  repair after the clock tree unbuffered again.
* Commit 672bab1: SIGNOFF FAIL with 27 passed (its flow figures were not
  kept, as the next release run emptied the folder). Gate-level simulation of the
  random run (seed 1) failed with random power-up values: an invalidation
  completion waited behind a request that retries held back while a long
  park list drained. Commit 91bff1c gives RX the slot after three waiting
  slots.
* Commit 0e119ef (frozen RTL): SIGNOFF FAIL with 23 passed, on the
  ``marked_walk`` check, which was stricter than the fence's revised rule
  3 and was brought to it in commit aa3ff84.
