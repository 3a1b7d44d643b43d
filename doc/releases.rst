Mizzen-PRQ releases
===================

Mizzen-PRQ is released as the routed layout of the block ``mizzen_prq``
with its hand-off views. A release is named by its commit, because tags do
not reach the main branch. Release 1.4 at 900 MHz, release 2.2, the
1,100 MHz speed grade, and release 3.3, the derivative with 32 walk entries,
are the releases to integrate. They are laid out from the RTL with the
fixes of the register crossing and the RX ingress, and they replace
releases 1.3, 2.1 and 3.2, whose crossing a register reset can make repeat
the last register access (section Releases 1.4, 2.2 and 3.3). The release
runs themselves are recorded in Release runs.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what it is
     - sign-off run
   * - 1.0
     - f7fa313
     - the layout of run 32 (16 walk entries, clock gates in the RTL), with
       the release run's record, manifest and figures added to 499a20f
     - release run of 499a20f, SIGNOFF PASS with ``--release`` (31 passed),
       repeated on f7fa313 with the same verdict (``runs/release.rst``)
   * - 1.1
     - cf574b7, which adds the release run's record, manifest and figures
       to 7035d5f
     - release 1.0 after an ECO that recovers power and area (run 37): the
       same RTL, bench, synthesis, placement and clock tree
     - release run of 7035d5f: SIGNOFF PASS with ``--release`` at both
       levels, 31 passed for release 1.0 and 32 for release 1.1
       (``runs/release.rst``)
   * - 1.2
     - cb7fb83, which adds the release run's record and figures to
       ba97a55
     - release 1.1 after an ECO that adds 534 delay cells before the SRAM
       inputs that the derived views show short of hold at FF (run 41): the
       same RTL, bench, synthesis, placement and clock tree
     - release run of ba97a55: SIGNOFF PASS with ``--release`` at all
       three levels, 31, 32 and 32 passed (``runs/release.rst``)
   * - 2.0
     - 6f94683, which adds the release run's record and figures to
       9b8b545
     - the 1,100 MHz speed grade, level ``mizzen_prq_1100``: release 1.0's
       RTL, bench, ports and pin order, synthesized and laid out again at
       909 ps with spare cells and an ECO stage (run 50)
     - release run of 9b8b545 (run 51): SIGNOFF PASS with ``--release`` at
       all four levels, 31, 32, 32 and 32 passed (``runs/release.rst``)
   * - 3.0
     - 4e32bd8, which adds release run 55's record to be8c2f7 (layout of
       19d9856, run 54)
     - the derivative with 32 walk entries, level ``mizzen_prq_w32``: a
       copy of release 1.0's RTL with ``WALK_ENTRIES`` at 32, laid out at
       900 MHz in a larger outline with the grade's flow (run 54)
     - release run of be8c2f7 (run 55): SIGNOFF PASS with ``--release`` at
       all five levels, 31, 32, 32, 32 and 32 passed (``runs/release.rst``)
   * - 1.3
     - 3c4a964 (run 63)
     - the fixed RTL at 900 MHz with 16 walk entries, level ``mizzen_prq``,
       laid out with the grade's flow
     - release run of 613fc67 (run 69): SIGNOFF PASS with ``--release``,
       31 passed (``runs/release.rst``)
   * - 2.1
     - b27c6c5 (run 67)
     - the fixed RTL as the 1,100 MHz grade, level ``mizzen_prq_1100``,
       with up to six SRAM clock taps on one tree net
     - release run of 613fc67 (run 69): SIGNOFF PASS with ``--release``,
       32 passed
   * - 3.2
     - 73173f4 (run 63)
     - the fixed RTL with 32 walk entries, level ``mizzen_prq_w32``
     - release run of 613fc67 (run 69): SIGNOFF PASS with ``--release``,
       32 passed
   * - 1.4
     - 3c56993 (run 70, RTL of 93f5724)
     - release 1.3's level with the register crossing as a four-phase
       handshake of levels
     - SIGNOFF PASS in run 71 (``--record``, 30 passed) and run 74
       (``--release``, 31 passed)
   * - 2.2
     - 3c56993 (run 70, RTL of 93f5724)
     - release 2.1's level with the same crossing
     - SIGNOFF PASS in run 72 (``--record``, 31 passed) and run 74
       (``--release``, 32 passed)
   * - 3.3
     - 3c56993 (run 70, RTL of 93f5724)
     - release 3.2's level with the same crossing
     - SIGNOFF PASS in run 73 (``--record``, 31 passed) and run 74
       (``--release``, 32 passed)

Releases 1.0 and 1.1 were signed off with the kit's timing views of the
SRAM macros, which leave out the macros' 40 ps internal clock latency: they
time each macro as if it were clocked 40 ps early. Under views that carry
the latency (specification, section SRAM timing views), release 1.1 misses
hold at FF on 129 SRAM inputs, by up to 20.9 ps (run 40, section Release
1.2). Their sign-off verdicts stand for the views they were signed off
with, and both still pass them; neither is to be integrated. Release 1.2 is release 1.1
with delay cells before those inputs, signed off with the derived views.

``make signoff`` builds the three levels of releases 1.4, 2.2 and 3.3 from
a clean checkout and signs each off with the project's own checks and the
check that its GDS, SPEF and netlist hash as its manifest lists them
(``make release-1.4-check``, ``release-2.2-check`` and
``release-3.3-check``). Timing is sign-off's, with extracted parasitics and
5% derates (10% on the SRAMs), on the SRAMs' derived views, and power rests
on the SRAMs' abstract models, so it is an estimate. Releases 1.3, 2.1 and 3.2
are built at commit 6cf7111, where ``make signoff`` builds and signs off
them, and the levels of releases
1.0 to 3.1 are built at commit 286b517, where ``make signoff`` builds and
signs off all six of them. The ECO chain of releases 1.1 and 1.2 and the
tap ECO of release 3.1 no longer run at later commits. The sections on
those releases below are their record, and their figures name the runs and
commits that gave them.

Figures by release
------------------

Each release against the specification's targets, with the run that gave
each figure:

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0 (run 32, release run of 499a20f)
     - release 1.1 (run 37)
     - release 1.2 (run 41)
     - state
   * - clock
     - 900 MHz (1.111 ns)
     - setup slack +175.9 ps at SS
     - +98.6 ps at SS
     - +91.1 ps at SS (SRAM read data, derived views)
     - met
   * - hold
     - no violation at SS and FF
     - +7.8 ps at FF, +31.1 ps at SS, both modes, on the kit's SRAM
       views; not timed on the derived views, which take 40 ps from its
       worst path (register to SRAM input at FF)
     - +11.1 ps at FF, +38.9 ps at SS, both modes, on the kit's SRAM
       views; -20.9 ps at FF on the derived views (run 40)
     - +9.2 ps at FF (one SRAM write data input; no other endpoint
       under 10 ps), +38.2 ps at SS, both modes, on the derived views
     - met by release 1.2; missed by 1.1 with the latency
   * - request and completion interval
     - at most 2.0 cycles
     - 2.000 and 2.000 cycles (workload run); 1.875 cycles per completion
       with parked requests
     - the same RTL and bench
     - the same RTL and bench
     - met
   * - walk response to TX
     - at most 7 cycles
     - assertion in every bench run; 6 cycles for one-waiter walks
     - the same RTL and bench
     - the same RTL and bench
     - met
   * - clock skew, flops and SRAM clock pins
     - 80 ps
     - 46.6 ps at SS, 35.4 ps at FF (the project's clock report, SRAM
       internal latency counted); sign-off's own skew 26.1 ps
     - 46.4 ps at SS, 35.6 ps at FF
     - 45.7 ps at SS, 35.7 ps at FF; sign-off's own skew 26.2 ps
     - met
   * - insertion delay
     - 350 ps
     - 281.6 ps at SS, 184.0 ps at FF (clock report)
     - 281.4 ps at SS, 184.0 ps at FF
     - 281.5 ps at SS, 184.0 ps at FF
     - met
   * - hold buffers
     - under 10% of cell area
     - 2.43% (3,623 buffers)
     - 1.28% (1,761 buffers)
     - 1.59% (2,295 buffers: 1,761 and the 534 delay cells)
     - met
   * - SLVT cells
     - at most 35%
     - 0.6%
     - 0.4%
     - 0.4% (the delay cells are RVT)
     - met
   * - die area
     - at most 42,831 um2 (the outline frozen with the RTL)
     - 284.04 x 142.02 um, 40,339 um2
     - the same outline
     - the same outline
     - met
   * - starting utilization
     - 52%
     - 51.9%
     - the same placement
     - the same placement
     - met
   * - static drop per rail
     - 3%
     - VDD 1.79% (12.5 mV), VSS 1.51% (10.5 mV), with power 84.5 mW
       (estimate)
     - VDD 1.79%, VSS 1.51%, with power 84.0 mW (estimate)
     - VDD 1.79%, VSS 1.51%, with power 84.1 mW (estimate)
     - met
   * - cells
     - about 50,000
     - 62,857 at synthesis, 72,175 placed and routed
     - 70,313 placed and routed
     - 70,847 placed and routed
     - over the estimate
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release`` at commit 499a20f (31 passed)
     - SIGNOFF PASS with ``--release`` at commit 7035d5f, both levels (31
       and 32 passed)
     - SIGNOFF PASS with ``--release`` at commit ba97a55, all three
       levels (31, 32 and 32 passed)
     - signed off

Releases 1.4, 2.2 and 3.3
-------------------------

Releases 1.4, 2.2 and 3.3 are new layouts of the three levels of releases
1.3, 2.1 and 3.2 (run 70), from the fixed RTL of commit 93f5724, and they
replace them. The register crossing of releases 1.3, 2.1 and 3.2 carried
the access as two toggles, and a register reset after an odd number of
accesses could make its core side perform the last access again
(Mizzen-PRQ design review, row 37). In releases 1.4, 2.2 and 3.3 the access
crosses as a four-phase handshake of a request level and a done level, and
the restart after a register reset only holds a start back (specification,
section Clocking and resets). The reset outcomes and the clock limit of the
interface (section Resets) are unchanged. Nothing else changed: the flow,
its settings, the outlines, pins and tap tables are those of releases 1.3,
2.1 and 3.2, and the three abstracts are identical to theirs.

.. list-table::
   :header-rows: 1

   * - release
     - level
     - layout
     - views
     - sign-off
   * - 1.4
     - ``mizzen_prq``
     - ``make layout`` in ``build/flow`` at eight threads
     - ``handoff/release-1.4``
     - run 71
   * - 2.2
     - ``mizzen_prq_1100``
     - ``make grade-layout`` in ``build/flow1100`` at six threads
     - ``handoff/release-2.2``
     - run 72
   * - 3.3
     - ``mizzen_prq_w32``
     - ``make w32-layout`` in ``build/w32`` at six threads
     - ``handoff/release-3.3``
     - run 73

Run 70 is ``make signoff-layouts`` on the RTL and scripts of commit 93f5724;
each ``MANIFEST`` names that commit, and the views were committed in
3c56993. Runs 71 to 73 are each level's sign-off with ``--record``, its own
checks and its manifest check (``make signoff-first`` and ``make
signoff-other``) at commit 3c56993. Run 74 signed each level off again with ``--release`` (SIGNOFF PASS,
31, 32 and 32 passed; ``runs/release.rst``), in the same build folder.

.. image:: layout.png
   :width: 640

.. image:: layout_1100.png
   :width: 640

.. image:: layout_w32.png
   :width: 640

The pictures are the routed layouts of releases 1.4, 2.2 and 3.3 from run
70 (``make picture-layout``, ``make grade-picture`` and ``make
w32-picture``), with the cells coloured by unit and the macros labelled as
in the README.

Figures of run 70 (the flow's final timing and reports after the ECO
stage), of the committed views and of the sign-off runs 71 to 73:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.4
     - release 2.2
     - release 3.3
     - source
   * - cells at synthesis
     - about 50,000
     - 63,293, 10,065.0 um2
     - 61,320, 9,967.7 um2
     - 74,298, 12,223.1 um2
     - run 70's synthesis (``make synth``)
   * - die
     - at most 42,831 um2; 44,910 um2 for the derivative
     - 285.12 x 142.56 um, 40,647 um2
     - 284.58 x 142.29 um, 40,493 um2
     - 299.16 x 149.58 um, 44,748 um2
     - abstract
   * - worst setup at SS, flow
     - 900 MHz (1,100 MHz for 2.2), repaired to 60 ps (50 ps for 2.2)
     - +138.3 ps
     - +63.0 ps
     - +114.2 ps
     - run 70
   * - worst hold at FF, flow
     - 10 ps repair margin, 8 ps routed for 1.4 and 2.2
     - +10.1 ps
     - +9.2 ps
     - +10.0 ps
     - run 70
   * - ECO stage
     - --
     - 156 delay cells before 128 pins, round 1
     - 156 delay cells before 136 pins, round 1
     - 74 delay cells before 69 pins, round 1
     - run 70
   * - cells placed and routed, standard cell area
     - --
     - 73,806, 12,715.6 um2
     - 72,957, 12,725.1 um2
     - 87,359, 15,545.8 um2
     - run 70
   * - SLVT cells
     - at most 35%
     - 0.6%
     - 2.8%
     - 0.5%
     - run 70
   * - hold buffers
     - under 10% of cell area
     - 3,892, 2.54%
     - 4,182, 2.75%
     - 5,361, 2.85%
     - clock report
   * - ``clk`` skew at SS and FF, SRAM latency counted
     - 80 ps
     - 46.0 and 25.0 ps
     - 50.7 and 22.5 ps
     - 72.7 and 28.6 ps
     - clock report
   * - ``clk`` insertion at SS and FF
     - 350 ps
     - 292.4 and 177.8 ps
     - 287.3 and 173.5 ps
     - 309.9 and 188.6 ps
     - clock report
   * - SRAM taps against their table at SS
     - within 25 ps
     - -17.0 to +11.4 ps
     - -10.4 to +7.8 ps
     - -11.7 to +13.0 ps
     - clock report
   * - ``reg_clk`` skew and insertion at SS
     - 80 and 350 ps
     - 1.6 and 99.1 ps
     - 3.6 and 104.0 ps
     - 2.3 and 101.2 ps
     - clock report
   * - least port margin at SS
     - 0 ps or more
     - 173.1 ps (RX in)
     - 103.0 ps (write port in)
     - 184.0 ps (RX in)
     - ``make liberty-budget`` on the views
   * - worst setup at SS and hold at FF, sign-off
     - no violation
     - +141.4 ps at SS, +7.3 ps at FF
     - +71.5 ps at SS, +6.8 ps at FF
     - +132.5 ps at SS, +9.4 ps at FF
     - runs 71 to 73
   * - request and completion interval, workload run
     - at most 2.0 cycles
     - 2.000 and 2.000 cycles
     - 2.000 and 2.000 cycles
     - 2.000 and 2.000 cycles
     - runs 71 to 73
   * - power at TT with the workload, static drop on VDD and VSS
     - drop 3% per rail
     - 85.08 mW; VDD 1.77%, VSS 1.50%
     - 98.23 mW; VDD 2.09%, VSS 1.77%
     - 86.62 mW; VDD 1.79%, VSS 1.53%
     - runs 71 to 73
   * - sign-off
     - SIGNOFF PASS
     - runs 71 and 74: SIGNOFF PASS, 31 passed with ``--release``
     - runs 72 and 74: SIGNOFF PASS, 32 passed with ``--release``
     - runs 73 and 74: SIGNOFF PASS, 32 passed with ``--release``
     - runs 71 to 74

Global routing of run 70 ended with 7, 15 and 26 gcell edges over the
adjusted capacity, each with free tracks, and detailed routing with no
violation at all three levels. In release 1.4 the request record taps lead
by 55.5 and 53.0 ps against the table's 70, within its 25 ps; in release
2.2, whose tree nets feed up to six taps, by 73.1 and 72.6 ps.

Releases 1.3, 2.1 and 3.2
-------------------------

Releases 1.3, 2.1 and 3.2 are new layouts of every level from the RTL with
two fixes, and they replaced releases 1.2, 2.0 and 3.0. Releases 1.4, 2.2
and 3.3 replace them in turn, and this section is their record. ``rtl/`` stays
release 1.0's, as the lock holds it. ``make fixed-rtl`` copies it and
applies ``fixes/rtl_fixes.patch``, which changes the register bridge and
the RX ingress only, and ``make fixed-bench`` adds the tests of the fixes to
a copy of the bench.

* The register crossing passes toggles, and a register reset starts a
  restart handshake with the core side (specification, section Clocking and
  resets, and interface, section Resets). An access performed before a core
  reset is never performed again, and the rules hold while ``clk`` runs at
  least as fast as ``reg_clk`` (the old front end relied on a ratio of
  three).
* The RX ingress takes invalidation completions beside a buffer of four
  requests (interface, section Rate). They reach the fence in the cycle
  after their RX transfer and never wait behind a request.

The three layouts are run 63, from the RTL of commit 73173f4, whose
register front end also drops an access whose ``reg_req`` falls before its
acknowledge. Run 59, the first layouts of commit c3bf428, is replaced: its
sign-off run 60 (900 MHz) failed only on the faults item, whose patch
faults went into ``rtl/`` while the level read the fixed copy, run 61
(grade) failed on the frozen bench's ``reg_reset`` run at 909 ps, whose
next read returned the cut read's data, and run 62 (derivative) passed but
is superseded. Releases 1.3 and 3.2 are run 63's layouts and release 2.1
is run 67's, and all three are signed off by the release run 69.

.. list-table::
   :header-rows: 1

   * - release
     - what it is
     - level
     - layout
     - views
   * - 1.3
     - 900 MHz, 16 walk entries, laid out with the grade's flow: the SRAMs'
       derived views from the first run, 33 spare-cell clusters, the
       grade's SRAM tap table, and the ECO stage that puts delay cells
       before the SRAM inputs that routing leaves under the hold margin.
       It replaces release 1.2 (level ``mizzen_prq_eco2``).
     - ``mizzen_prq``
     - ``make layout`` in ``build/flow`` at eight threads, commit 3c4a964
     - ``handoff/release-1.3``
   * - 2.1
     - the 1,100 MHz grade. It replaces release 2.0.
     - ``mizzen_prq_1100``
     - ``make grade-layout`` in ``build/flow1100`` at six threads, commit
       3c4a964
     - ``handoff/release-2.1``
   * - 3.2
     - the derivative with 32 walk entries. It replaces release 3.0.
     - ``mizzen_prq_w32``
     - ``make w32-layout`` in ``build/w32`` at six threads, commit 73173f4
     - ``handoff/release-3.2``

The ECO stage of both 16-entry levels chooses its delay cells to 18 ps and
holds each routed endpoint to 8 ps, on top of the constraints' 10 ps of
hold uncertainty, because the delay cells of the queue and completion
stores' write data stray when they are placed far from their pins. Each
``MANIFEST`` names the commit that was checked out when its views were
copied (3c4a964, 6cecf9d and 73173f4), and the views were committed in
6cecf9d, 574e73e and 3c4a964. The commits after 73173f4 changed no RTL and
no layout script of these levels except that routed check, which both
16-entry layouts ran with. Release 3.1, the tap ECO on release 3.0,
was never released, and its ECO runs only at commit 286b517. Release 3.2
needs no such ECO: its own clock report gives 66.7 ps of ``clk`` skew at
SS.

The pictures of these layouts were drawn again from run 70 (section
Releases 1.4, 2.2 and 3.3).

Figures of runs 63 and 67 (the flow's final timing and reports after the
ECO stage), of the committed views, and of sign-off once it ends:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.3
     - release 2.1
     - release 3.2
     - source
   * - cells at synthesis
     - about 50,000
     - 63,235, 10,056.4 um2
     - 61,348, 9,964.6 um2
     - 74,499, 12,232.7 um2
     - outline files of run 63's synthesis
   * - die
     - at most 42,831 um2; 44,910 um2 for the derivative
     - 285.12 x 142.56 um, 40,647 um2
     - 284.58 x 142.29 um, 40,493 um2
     - 299.16 x 149.58 um, 44,748 um2
     - abstract
   * - starting utilization
     - 52%
     - 51.9%
     - 51.8%
     - 52.1%
     - outline files
   * - worst setup at SS, flow
     - 900 MHz (1,100 MHz for 2.1), repaired to 60 ps (50 ps for 2.1)
     - +154.8 ps
     - +55.4 ps
     - +132.9 ps
     - runs 63 and 67
   * - worst hold at FF, flow
     - 10 ps repair margin, 8 ps routed for 1.3 and 2.1
     - +9.0 ps
     - +8.6 ps
     - +10.0 ps
     - runs 63 and 67
   * - ECO stage
     - --
     - 275 delay cells before 226 pins
     - 98 delay cells before 84 pins
     - 43 delay cells before 36 pins
     - runs 63 and 67
   * - cells placed and routed, standard cell area
     - --
     - 74,192, 12,740.3 um2
     - 73,573, 12,756.1 um2
     - 88,260, 15,576.2 um2
     - runs 63 and 67
   * - SLVT cells
     - at most 35%
     - 0.4%
     - 11.7%
     - 0.6%
     - runs 63 and 67
   * - hold buffers
     - under 10% of cell area
     - 4,218, 2.78%
     - 4,677, 3.09%
     - 5,672, 3.11%
     - clock report
   * - ``clk`` skew at SS and FF, SRAM latency counted
     - 80 ps
     - 43.2 and 29.2 ps
     - 48.2 and 29.9 ps
     - 66.7 and 31.1 ps
     - clock report
   * - ``clk`` insertion at SS and FF
     - 350 ps
     - 297.6 and 186.7 ps
     - 298.3 and 185.6 ps
     - 320.8 and 192.0 ps
     - clock report
   * - SRAM taps against their table at SS
     - within 25 ps
     - -8.6 to +6.8 ps
     - -12.2 to +8.7 ps
     - -23.9 to +10.3 ps
     - clock report
   * - ``reg_clk`` skew and insertion at SS
     - 80 and 350 ps
     - 2.8 and 115.2 ps
     - 3.4 and 85.7 ps
     - 2.8 and 88.6 ps
     - clock report
   * - least port margin at SS
     - 0 ps or more
     - 191.1 ps (RX in)
     - 89.3 ps (command in)
     - 171.6 ps (RX in)
     - ``make liberty-budget`` on the views
   * - worst setup at SS and hold at FF, sign-off
     - no violation
     - +158.8 ps at SS, +5.3 ps at FF
     - +56.1 ps at SS, +6.1 ps at FF
     - +140.7 ps at SS, +9.5 ps at FF
     - runs 64, 65, 68 and 69
   * - request and completion interval, workload run
     - at most 2.0 cycles
     - 2.000 and 2.000 cycles
     - 2.000 and 2.000 cycles
     - 2.000 and 2.000 cycles
     - runs 64, 65, 68 and 69
   * - power at TT with the workload, static drop on VDD and VSS
     - drop 3% per rail
     - 85.07 mW; VDD 1.77%, VSS 1.50%
     - 98.04 mW; VDD 2.09%, VSS 1.77%
     - 86.12 mW; VDD 1.79%, VSS 1.52%
     - runs 64, 65, 68 and 69
   * - sign-off
     - SIGNOFF PASS
     - run 69 (release run): SIGNOFF PASS, 31 passed
     - run 69 (release run): SIGNOFF PASS, 32 passed
     - run 69 (release run): SIGNOFF PASS, 32 passed
     - runs 64, 65, 68 and 69

The flow's timing is the router's own on its extraction, which sign-off's
timing judges. The SRAM taps follow a table set at SS: in releases 1.3 and
2.1 the request records lead by 70 ps, the completion and queue stores by
65 ps, the fenced-response store by 60 ps, the waiter links by 55 ps and the
open-group table by 50 ps, and release 3.2 keeps release 3.0's table. In
release 2.1 one tree net feeds up to six taps instead of four: in run 63,
with four, the request records came last to a tree whose root and level-2
nets were full and led by 47.6 and 44.7 ps; in run 67 they lead by 73.2 and
71.7 ps. Release 3.2's
largest errors are the queue store taps of pair 0, at 57.0 and 56.1 ps
against 80 ps. Release 1.3's outline is 1.08 um wider and 0.54 um taller
than release 1.0's, and release 2.1's 0.54 and 0.27 um, so their pins move
east by up to 1.104 and 0.576 um. Release 3.2's abstract equals release
3.0's. The integration notes (section Releases 1.3, 2.1 and 3.2: the fixed
RTL) give the pin offsets, clock figures and port arcs of each.

Release 3.1
-----------

Release 3.1 is release 3.0 after an ECO on its routed database that brings
the SRAM clock taps back to their table, level ``mizzen_prq_w32_eco``. Its
RTL is the derivative's copy, unchanged. Its bench is a copy of release
1.0's that ``make w32-bench`` makes with one patch
(``w32/bench_survivors.patch``), which only adds: two phases at the end of
the fence run catch the two mutants that survived at 32 entries (run record
*Bench copy of release 3.1*). The ECO is ``make w32-taps`` in ``build/w32``
at six threads, and its views are in ``handoff/release-3.1``. The run
record *Runs 56 to 58* gives how it was built. It was never released, since
its six-level release run was not run before the fixed RTL replaced release
3.0's layout, and its ECO runs only at commit 286b517.

.. image:: layout_w32_eco.png
   :width: 640

The picture is run 56's routed layout (``make w32-taps-picture``). The ECO
moves no cell of the data paths, so it looks as release 3.0's.

The ECO ran two rounds. Each timed every SRAM clock pin and the read data
and inputs of each, edited the tap branches that lay more than 5 ps from
their table (sizes of the feed wire's driver and the buffer beside the
macro, or the tap fed one tree stage earlier where sizes could not give
enough lead), routed the changed nets and extracted. The late spare gate
took its clock one stage earlier. Release 1.2's delay-cell stage then put
21 delay cells before 17 pins, holding each SRAM input to its slack in
release 3.0.

.. list-table:: Release 3.0 against release 3.1, clock report at SS and FF
   :header-rows: 1

   * - figure
     - target of release 3.1
     - release 3.0 (run 54)
     - release 3.1 (run 56)
   * - ``clk`` skew at SS, latency counted
     - at most 70 ps
     - 80.0 ps (241.1 to 321.0 ps)
     - 59.2 ps (259.4 to 318.6 ps)
   * - ``clk`` skew at FF
     - at most 80 ps
     - 33.7 ps
     - 31.2 ps
   * - taps against the table at SS
     - within 8 ps
     - -23.9 to +17.9 ps
     - -5.1 to +3.1 ps
   * - insertion at SS and FF
     - at most 350 ps
     - 321.0 and 198.6 ps
     - 318.6 and 200.5 ps
   * - flop groups' skew, SS and FF
     - at most 80 ps
     - 25.1 and 17.4 ps
     - 26.3 and 17.1 ps
   * - latest sink at SS
     - --
     - spare flop, 321.0 ps
     - ``u_ingress/stage[90]``, 318.6 ps

Sign-off's timing by path group, release 3.0 (run 54, ``runs/paths_run54.rst``)
against release 3.1 (run 58, ``runs/paths_run58.rst``), in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS
     - hold at FF
     - hold at SS
   * - input to register
     - +171.4 / +170.1
     - +10.8 / +10.8
     - +33.6 / +32.4
   * - register to register
     - +162.8 / +162.4
     - +11.9 / +10.7
     - +37.3 / +35.7
   * - register to output
     - +239.7 / +242.4
     - +39.6 / +40.0
     - +82.9 / +85.5
   * - SRAM read data to register
     - +168.2 / +187.7
     - +190.8 / +190.3
     - +166.2 / +163.4
   * - register to SRAM inputs
     - +171.6 / +170.8
     - +12.8 / +13.7
     - +96.7 / +99.2
   * - SRAM to SRAM
     - +329.4 / +323.4
     - +289.4 / +292.1
     - +417.1 / +421.9
   * - scan shift
     - +696.6 / +694.2
     - +9.3 / +9.3
     - +28.7 / +28.7

The request records now lead by 71.4 and 72.2 ps, so their read data into
the walk table gains 19.5 ps of setup. Power at TT with the workload is
86.30 mW against release 3.0's 86.28 mW, and the static drop stays at
1.79%. Sign-off's frozen check passes with ports, pins, pin order, outline,
logic, placement and the clock tree kept, and the 26 clock cells that the
rounds changed listed as exceptions (6 of placement, 26 of the clock tree).

Release 3.0
-----------

Release 3.0 is the derivative with 32 walk entries, level
``mizzen_prq_w32``, for root ports whose devices keep many distinct
translations in flight. Its RTL is the copy that ``make w32-rtl`` makes from
``rtl/`` with one patch (``w32/walk_entries_32.patch``) that sets the top's
``WALK_ENTRIES`` default to 32; the bench is release 1.0's, unchanged. It
keeps the block's clock (900 MHz), ports, pin order, clock and mode names,
memories and port budgets, and is synthesized and laid out in ``build/w32``
at six threads (``make w32-layout``), with its own hand-off views in
``handoff/release-3.0``. The run records *Seed sweep of release 3.0* and
*Runs 52 to 54* give how it was built. Its layout is run 54, from commit
19d9856.

Run 54's picture was drawn over by run 63's (section Releases 1.3, 2.1 and
3.2). In run 54 the walk match filled the centre column against the request
records and the waiter links, and the walker interface lay along the south
edge under it, by the walker pins.

Level ``mizzen_prq_w32`` is signed off: its sign-off run on run 54 (with
``--record``) ended SIGNOFF PASS with 31 checks passed (antenna and levels
not applicable, record written), rebuilt, frozen (ports and pin order of
release 1.0), goals and faults included, and the project's own checks passed
(four-state run, scan shift of 16 chains and 23,680 flops with the 74 spare
flops, cells check, clock check with the tap table), as did ``make
release-3.0-check`` and its ``-fails`` target. Release 3.0's release run is run 55: ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in a clean clone of commit be8c2f7 built the five
levels (the derivative after the grade, at six threads, beside the chain)
and signed them off in 2 hours 35 minutes, with at most 41,740 MiB of memory
in use. ``mizzen_prq_w32`` ended SIGNOFF PASS with 32 checks passed, its own
checks and ``make release-3.0-check`` passed, its views, GDS (dates zeroed),
SPEF and netlist equal run 54's, and its 111 sign-off figures equal those
below but for the simulator's run time. Sign-off's figures: setup
+162.8 ps, hold +9.3 ps (FF), power 86.28 mW at TT with the workload
(2.35 mW leakage, 72.91 mW of it the SRAMs' stated figures), static drop
VDD 1.79% and VSS 1.54%, 15,470 um2 of cells, 806 mm of wire, die
44,748 um2.

* Synthesis at 1,111 ps with the derived SRAM views: 74,045 cells, 23,606
  flops, 12,166.5 um2 (plan: about 73,000, 23,600 and 12,100). The walk
  match grew from 13,566 to 22,214 cells and the walker interface from
  2,918 to 5,234.
* The smallest 2:1 die at 52.0%: 299.16 x 149.58 um, one row under the
  largest that keeps one copy in each 300 um of the bump grid (299.70 x
  149.85 um, 44,910 um2). The floorplan stops if the synthesis needs more
  than 52.5% of that die (``make outline-check``).
* 37 spare-cell clusters from the derivative's synthesis (851 cells,
  98.7 um2), moved to their units' shares after the timed placement.
* SRAM taps from a table at SS: request records 70 ps, queue store 80 ps,
  other stores and links 55 ps, open-group table 45 ps; up to four delay
  buffers a tap.
* Setup repaired to 60 ps, hold to 10 ps; 0.6% of cells SLVT.
* Release 1.2's ECO stage on the routed database, delay cells chosen to
  18 ps and watched inputs held to their raised margins: 60 delay cells
  before 46 pins, routed hold 10.0 ps on the flow's timing.
* Bench at 32 entries: all twelve runs pass, request and completion
  intervals 2.000, parked-rate interval 1.706 cycles, 32 walks in flight in
  the translate run; the sweep at 32 passed 288 of 288 runs.

Sign-off's timing by path group (``make w32-paths`` on the sign-off
database and parasitics of run 54, ``runs/paths_run54.rst``), in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS
     - hold at FF
     - hold at SS
   * - input to register
     - +171.4
     - +10.8
     - +33.6
   * - register to register
     - +162.8
     - +11.9
     - +37.3
   * - register to output
     - +239.7
     - +39.6
     - +82.9
   * - SRAM read data to register
     - +168.2 (records into the walk table's append gate)
     - +190.8
     - +166.2
   * - register to SRAM inputs
     - +171.6 (open-group table)
     - +12.8
     - +96.7
   * - SRAM to SRAM
     - +329.4
     - +289.4
     - +417.1
   * - scan in, shift, out
     - +549.9, +696.6, +931.0
     - +34.0, +9.3, +35.2
     - +76.0, +28.7, +77.7

Every SRAM group keeps more than the 55 ps guard band: the lowest is the
request records' read data into the walk table, +168.2 ps, which the plan
had expected between +35 and +66 ps. At the first placement, with ideal
clocks, the same path had +71.0 ps; the records' taps and the later clock
of the walk table's flops give the rest.

The clock report (``handoff/release-3.0/mizzen_prq_clock.rpt``) gives
``clk`` skew of 79.9 ps at SS and 33.7 ps at FF with the SRAMs' latency
counted, insertion up to 321.0 and 198.6 ps, flop groups within 25.1 and
17.4 ps, and every tap within the check's 25 ps of its table (-23.9 to
+17.9 ps). Sign-off's own skew figure, registers only, is 31.2 ps. The skew
at SS lies at its limit because the queue store tap of
``g_pair[2].g_word[0]`` leads 97.9 ps against the table's 80; the records
lead by 52.3 ps against 70.

Release 2.0
-----------

Release 2.0 is the 1,100 MHz speed grade (clk at 0.909 ns), level
``mizzen_prq_1100``: the RTL, bench, ports, pin order, clocks and modes of
release 1.0, synthesized and laid out again in ``build/flow1100``
(``make grade-layout``), with its own hand-off views in
``handoff/release-2.0``. The specification's section 1,100 MHz grade sets
its budgets and targets, and the run records *Runs 43 and 44*, *Runs 45 to
47* and *Runs 48 to 50* give how they were met. Its layout is run 50.

Run 50's picture was drawn over by run 63's (section Releases 1.3, 2.1 and
3.2).

Level ``mizzen_prq_1100`` is signed off: ``make grade-signoff
SIGNOFF_ARGS=--release`` on run 50 ended SIGNOFF PASS with 32 checks passed
(antenna and levels not applicable), rebuilt, frozen (ports and pin order
of release 1.0), goals, faults and record included, and the project's own
checks passed (four-state run, scan shift of 16 chains with the 66 spare
flops, cells check, clock check with the tap table). Sign-off's figures:
setup +58.3 ps, hold +9.0 ps (FF), power 97.94 mW at TT with the workload
(2.41 mW leakage, 83.15 mW of it the SRAMs' stated figures), static drop
VDD 2.10% and VSS 1.77%, 12,639 um2 of cells, 660 mm of wire.

Release 2.0's release run is run 51: ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in a clean clone of commit 9b8b545 with an empty
build folder. It built the four levels (the chain of releases 1.0 to 1.2 at
eight threads beside the grade at six) in 9 minutes and signed them off in
2 hours 20 minutes in all, with at most 36,964 MiB of memory in use. Each
level ended SIGNOFF PASS (31, 32, 32 and 32 passed), the own checks passed
at each, and ``make release-2.0-check`` found the rebuilt GDS (dates
zeroed), SPEF and netlist equal to ``handoff/release-2.0/MANIFEST``, as the
checks of releases 1.0 to 1.2 did for theirs. The seven committed views of
``handoff/release-2.0`` equal the ones it built, and its sign-off figures
equal run 50's (Release runs, section Release run of commit 9b8b545).

* Synthesis at the grade's clock, at high effort with the derived SRAM
  views: 61,024 cells and the 17 macros, 9,892.7 um2 by LEF size (1% less
  than release 1.0).
* Release 1.0's die (284.04 x 142.02 um) at 51.9% starting utilization,
  with 33 spare-cell clusters (759 cells, 88.0 um2) placed after the first
  global placement; every pin at release 1.0's position.
* SRAM taps from a table led at SS (specification, section 1,100 MHz grade),
  up to four delay buffers a tap.
* Setup repaired to 50 ps, hold to 10 ps; 11.6% of cells SLVT.
* Release 1.2's ECO stage on the routed database: 90 delay cells before 84
  pins (scan inputs and SRAM inputs), routed hold 10.0 ps on the flow's
  timing.

Sign-off's timing by path group (``make macro-timing`` on run 50's sign-off
parasitics, in ps):

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS
     - hold at FF
     - hold at SS
     - endpoints under 10 ps at FF
   * - input to register
     - +58.3
     - +10.6
     - +36.3
     - 0
   * - register to register
     - +79.7
     - +12.6
     - +36.9
     - 0
   * - register to output
     - +156.0
     - +40.3
     - +84.5
     - 0
   * - SRAM read data to register
     - +69.1
     - +180.2
     - +155.0
     - 0
   * - register to SRAM inputs
     - +95.1
     - +9.0
     - +84.6
     - 5
   * - SRAM to SRAM
     - +266.6
     - +250.6
     - +325.9
     - 0
   * - ``reg_clk`` to ``clk``, ``clk`` to ``reg_clk``
     - +736.2, +782.2
     - no path
     - no path
     - 0
   * - scan in, shift, out
     - +403.0, +561.9, +736.9
     - +29.2, +9.6, +35.1
     - +55.3, +27.8, +77.4
     - 0, 10, 0

The shift mode reads the same hold figures. The SRAM groups keep at least
69.1 ps of setup against the 45 ps guard band.

Cells of each unit at synthesis (``make grade-synth``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area um2
   * - ``u_walk_match``
     - 13,080
     - 5,286
     - 2,551.5
   * - ``u_fence``
     - 9,960
     - 2,883
     - 1,557.8
   * - ``u_regs``
     - 9,023
     - 3,137
     - 1,418.5
   * - ``u_group_tracker``
     - 8,975
     - 1,679
     - 1,232.5
   * - ``u_drain``
     - 7,401
     - 1,340
     - 1,033.6
   * - ``u_walker_if``
     - 2,885
     - 1,778
     - 654.4
   * - ``u_queue_store``
     - 2,337
     - 306
     - 298.5
   * - ``u_record_alloc``
     - 1,671
     - 264
     - 198.3
   * - ``u_cpl_queue``
     - 1,585
     - 542
     - 245.9
   * - ``u_egress``
     - 1,421
     - 699
     - 272.8
   * - ``u_ingress``
     - 844
     - 468
     - 173.4
   * - ``u_cmd``
     - 764
     - 251
     - 109.7
   * - ``u_complete``
     - 569
     - 185
     - 82.3
   * - ``u_reg_bridge``
     - 270
     - 127
     - 44.8
   * - top
     - 239
     - 5
     - 18.7
   * - all
     - 61,024
     - 18,950
     - 9,892.7

The clock report (``handoff/release-2.0/mizzen_prq_clock.rpt``) gives each
flop group's and SRAM pin's insertion and skew at SS and FF and the tap
table. At SS the flop groups span 251.7 to 274.8 ps (skew within a group at
most 23.0 ps), the 19 SRAM pins 231.3 to 254.3 ps with their 40 ps latency,
and the taps lead their partner flops by 47.8 to 76.9 ps against the
table's 50 to 70 ps. At FF the skew is 25.9 ps and the insertion 171.1 ps.

Release 1.2
-----------

Release 1.2 is an ECO on the routed database of release 1.1 (``make eco2``,
scripts in ``eco/``), and the first release timed with the SRAMs' derived
timing views (``make macro-views``; specification, section SRAM timing
views): clock to read data 258 ps, setup 10 ps and hold 90 ps, the kit's
figures with the macros' 40 ps internal clock latency folded in. Under them,
release 1.1 misses hold at FF on 129 SRAM inputs and keeps 209 under the
10 ps repair margin: 194 write data inputs, 14 address inputs of the
completion queue's stores and one enable (run 40,
``runs/r40_release_1.1_derived_views.rst``). The ECO puts 534 delay cells
(``BUFx2_ASAP7_75t_R``) before 242 of those inputs, in the rows at the
mouths of the macro channels, with every cell of release 1.1 held in place,
and routes only the changed nets. Clock tree, SRAM taps, pins, outline and
placement stay as released, and sign-off's frozen check holds it to that.
The specification's section Release 1.2 timing ECO sets the targets. The
figures are those of run 41 (``runs/r41_release_1.2_eco.rst``). The release
run of commit ba97a55 (``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in
a clean clone with an empty build folder, 3 hours 48 minutes) built the same
layout again, with every view, the frozen table, the SPEF, the netlist and
the GDS without its dates equal, and signed off all three levels.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, kit's SRAM views (run 37)
     - release 1.1, derived views (run 40)
     - target
     - release 1.2 (run 41)
     - state
   * - worst setup of any path group at SS (sign-off)
     - +98.6 ps (register to register)
     - +94.0 ps (SRAM read data)
     - at least +55 ps
     - +91.1 ps (SRAM read data)
     - met
   * - worst hold at FF (sign-off)
     - +11.1 ps (scan shift)
     - -20.9 ps (register to SRAM input)
     - 0 in sign-off, 10 ps on the flow's timing
     - +9.2 ps (register to SRAM input); 12.1 ps on the flow's timing
     - met
   * - SRAM inputs under 0 and under 10 ps at FF
     - none and none
     - 129 and 209
     - none under 0
     - none and 1
     - met
   * - cells added, removed, resized, moved
     - 
     - 
     - at most 1,000 added; none removed, resized or moved
     - 534 delay cells added; none removed, resized or moved
     - met
   * - nets rerouted
     - 
     - 
     - 
     - 763
     - 
   * - hold buffers, share of cell area
     - 1,761, 1.28%
     - as run 37
     - under 10%
     - 2,295, 1.59%
     - met
   * - standard cell area
     - 12,346 um2
     - as run 37
     - at most 12,450 um2
     - 12,385 um2
     - met
   * - power at TT with the workload (sign-off, estimate)
     - 84.04 mW
     - as run 37
     - at most 84.3 mW
     - 84.11 mW
     - met
   * - leakage at TT, macros included (sign-off)
     - 2.228 mW
     - as run 37
     - at most 2.25 mW
     - 2.228 mW
     - met
   * - static drop, VDD and VSS (sign-off)
     - 1.79%, 1.51%
     - as run 37
     - 3%
     - 1.79%, 1.51%
     - met
   * - clk skew at SS and FF (clock report)
     - 46.4 ps, 35.6 ps
     - as run 37
     - 80 ps
     - 45.7 ps, 35.7 ps
     - met
   * - clk insertion at SS and FF (clock report)
     - 281.4 ps, 184.0 ps
     - as run 37
     - 350 ps
     - 281.5 ps, 184.0 ps
     - met

The clock report counts the SRAMs' internal latency in every release, so
its figures do not depend on the macro views. The one SRAM input under
10 ps in release 1.2 is the write data input named below, at +9.2 ps in
sign-off; it keeps the 10 ps margin on the flow's timing, which the target
asks, and meets hold in sign-off.

Worst slack of each path group in ps, setup at SS and hold at FF in the
functional mode (scan groups: both modes alike), from sign-off's parasitics
(``make paths``; ``runs/paths_run37.rst``, ``runs/paths_run40.rst``,
``runs/paths_run41.rst``). Release 1.1 is given without the latency (kit's
views, run 37) and with it (derived views, run 40):

.. list-table::
   :header-rows: 1

   * - path group
     - setup 1.1 without
     - setup 1.1 with
     - setup 1.2
     - hold 1.1 without
     - hold 1.1 with
     - hold 1.2
   * - input to register
     - +108.4
     - +108.4
     - +107.8
     - +12.6
     - +12.6
     - +12.1
   * - register to register
     - +98.6
     - +98.6
     - +98.6
     - +11.5
     - +11.5
     - +11.4
   * - register to output
     - +149.4
     - +149.4
     - +149.0
     - +52.4
     - +52.4
     - +52.8
   * - SRAM read data to register
     - +138.0
     - +94.0
     - +91.1
     - +153.8
     - +189.8
     - +189.8
   * - register to SRAM inputs
     - +104.9
     - +144.9
     - +101.7
     - +19.1
     - -20.9
     - +9.2
   * - SRAM to SRAM
     - +332.1
     - +328.1
     - +328.3
     - +307.8
     - +303.8
     - +303.6
   * - ``reg_clk`` to ``clk``, ``clk`` to ``reg_clk``
     - +824.4, +932.4
     - +824.4, +932.4
     - +824.4, +932.4
     - no path
     - no path
     - no path
   * - scan input, scan shift, scan output
     - +619.5, +620.6, +867.0
     - +619.5, +620.6, +867.0
     - +618.8, +619.5, +867.0
     - +17.4, +11.1, +44.5
     - +17.4, +11.1, +44.5
     - +16.9, +11.1, +44.5

The cells that moved each group's worst path are in
``runs/r41_release_1.2_eco.rst``: register to SRAM hold rose from -20.9 to
+9.2 ps, its worst now ``u_group_tracker/enq_desc[30]`` into write data bit
30 of ``u_queue_store/g_pair[2].g_word[0]`` through one delay cell,
``hold_eco2_497``, which the flow's extraction reads at 12.1 ps and
sign-off's 2.9 ps lower. Register to SRAM setup fell from +144.9 to +101.7
ps, since ``u_cpl_queue/store_count[0]`` now reaches ``addr_in[3]`` of the
completion queue's low store through three delay cells (``hold_eco2_210`` to
``212``). SRAM read data setup fell from +94.0 to +91.1 ps, where the router
moved the read data wire ``rd_out[23]`` of ``u_complete/u_record_low``
beside the new wires. Every other group moved by under 1 ps. The
integration notes (section Release 1.2) give what changed for the top: the
timing models now carry the SRAMs' latency, the port arcs moved by at most
1.1 ps, and the abstract, pins and clock figures are release 1.1's.


Release 1.1
-----------

Release 1.1 is an ECO on the routed database of release 1.0 (``make
eco1``, scripts in ``eco/``). It swaps logic cells and flops to RVT where
setup allows and removes hold buffers whose paths keep the 10 ps repair
margin without them. Clock buffers, clock gates, SRAM clock taps, pins,
outline and placement stay as released, and sign-off's frozen check holds
it to that. The specification's section Release 1.1 recovery sets the
targets and the guard band. The figures are those of run 37. The release
run of commit 7035d5f (``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in
a clean clone with an empty build folder, 1 hour 16 minutes) built the same
layout again, with every view, the frozen table, the SPEF, the netlist and
the GDS without its dates equal, and signed off both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - target
     - release 1.1
     - state
   * - power at TT with the workload (sign-off, estimate)
     - 84.45 mW
     - at most 84.1 mW
     - 84.04 mW
     - met
   * - leakage at TT, macros included (sign-off)
     - 2.319 mW
     - at most 2.25 mW
     - 2.228 mW
     - met
   * - standard cells' leakage at SS (``make power-groups``)
     - 1,050 uW
     - at most 500 uW
     - 327 uW
     - met
   * - hold buffers
     - 3,623
     - at most 2,000
     - 1,761
     - met
   * - standard cell area
     - 12,491 um2
     - at most 12,400 um2
     - 12,346 um2
     - met
   * - cells removed, added, moved
     - 
     - 
     - 1,862 hold buffers removed, none added or moved (filler aside)
     - 
   * - cells resized
     - 
     - 
     - 58,795 swapped to RVT
     - 
   * - nets rerouted
     - 
     - 
     - 3,549
     - 
   * - worst setup of any path group at SS
     - +175.9 ps
     - at least +55 ps
     - +98.6 ps (register to register)
     - met
   * - worst hold of any path group at FF and SS
     - +7.8 ps
     - 10 ps, or no worse than release 1.0
     - +11.1 ps at FF (scan shift), +38.9 ps at SS
     - met

Power by group at TT with sign-off's workload activity, and leakage at SS
(``make power-groups``; runs/power_release_1.0.rst for run 32 and
runs/power_release_1.1.rst for run 37):

.. list-table::
   :header-rows: 1

   * - group
     - power 1.0
     - power 1.1
     - leakage at SS 1.0
     - leakage at SS 1.1
   * - SRAM macros (Liberty, estimate)
     - 48.40 mW
     - 48.40 mW
     - 2,191 uW
     - 2,191 uW
   * - clock network
     - 4.42 mW
     - 4.40 mW
     - 81 uW
     - 81 uW
   * - flops
     - 4.87 mW
     - 4.63 mW
     - 521 uW
     - 76 uW
   * - other logic
     - 2.03 mW
     - 1.91 mW
     - 398 uW
     - 147 uW
   * - clock gates
     - 0.28 mW
     - 0.28 mW
     - 20 uW
     - 20 uW
   * - hold buffers
     - 0.09 mW
     - 0.06 mW
     - 30 uW
     - 2 uW

The cells' leakage fell by 72% at TT and by 69% at SS, but the block's
power is the macros' models and the clock network's, which the ECO does not
touch.

Worst slack of each path group in ps, setup at SS and hold at FF, from
sign-off's parasitics (``make paths``; runs/paths_run32.rst and
runs/paths_run37.rst):

.. list-table::
   :header-rows: 1

   * - path group
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - input to register
     - +183.8
     - +108.4
     - +10.6
     - +12.6
   * - register to register
     - +175.9
     - +98.6
     - +10.5
     - +11.5
   * - register to output
     - +230.6
     - +149.4
     - +41.6
     - +52.4
   * - SRAM read data to register
     - +199.9
     - +138.0
     - +151.6
     - +153.8
   * - register to SRAM inputs
     - +201.8
     - +104.9
     - +7.8
     - +19.1
   * - SRAM to SRAM
     - +363.4
     - +332.1
     - +299.7
     - +307.8
   * - ``reg_clk`` to ``clk``, ``clk`` to ``reg_clk``
     - +907.2, +989.5
     - +824.4, +932.4
     - no path
     - no path
   * - scan input, scan shift, scan output
     - +607.8, +692.6, +927.0
     - +619.5, +620.6, +867.0
     - +23.8, +9.4, +34.4
     - +17.4, +11.1, +44.5

The worst path of every group,
with the cells that moved it, is in ``runs/paths_run37.rst``. The integration
notes (section Release 1.1) give what changed for the top: no pin, outline
or clock figure, the port arcs of the timing models by 10 to 80 ps within
their budgets, and two implant obstruction layers in the abstract.

Hand-off views and records
--------------------------

The hand-off views of each release are in a folder of its own under
``handoff/``, from ``release-1.0`` to ``release-3.3``, with their README.
Each clock report gives insertion delay and skew for each flop group and
each SRAM clock pin at SS and FF, and the hold-buffer share. The worst path of each path group, the
hold buffers by path class and the clock runs of release 1.0 are recorded in
``runs/`` (``paths_run32.rst``, ``hold_classes_run32.rst``,
``r30_gated_tree_and_sram_taps.rst``).

DRC windows
-----------

The DRC deck of sign-off samples windows of the die: each run checks 87 of
its 435 windows of about 10 um. For release 1.0, run 32's sign-off run and
nine more runs of the deck with ``--seed 2`` to ``--seed 10`` checked 258
distinct windows, 59% of the die, and found no marker
(``runs/drc_windows.rst``). The other 177 windows have not been checked.
Release 1.1's runs drew the deck's default windows only. For release 1.2,
run 41's sign-off run and the deck with ``--seed 2`` to ``--seed 10``
checked 259 distinct windows, 60% of the die, with no marker outside the
rules that stock blocks break too; the last three draws added 6, 7 and 5
windows, and the other 176 windows have not been checked
(``runs/drc_windows.rst``, section Release 1.2 (run 41)). For release 2.0,
run 50's release sign-off and the deck with ``--seed 2`` to ``--seed 15``
checked 275 windows (63%) with no judged marker; the last draws added 2 or 3
windows each, and the other 160 windows have not been checked, 138 of them
on or beside the SRAM banks, where no draw has reached the 57 windows that
lie mostly on SRAMs (section Release 2.0 (run 50) of that record).

Changes since release 1.1
-------------------------

The RTL, the testbench, synthesis, placement and the clock tree stay as
release 1.0 has them. Release 1.2 changes the timing views of the SRAMs
and the layout:

#. ``make macro-views`` derives a timing view of each of the four SRAM
   macro types from the kit's, at build time into the build folder, with
   the macros' 40 ps internal clock latency folded in
   (``flow/macro_views.py``); it refuses a view in which it finds no arc to
   change or a clock pin it does not expect (``make macro-views-fails``).
   ``make paths``, ``make power-groups``, ``make hold-classes``, the ECO's
   timing sessions, release 1.2's hand-off Liberty and sign-off of level
   ``mizzen_prq_eco2`` read them. Levels ``mizzen_prq`` and
   ``mizzen_prq_eco1`` keep the kit's views they were signed off with
   (``signoff/mizzen_prq.kit_macros.toml``), so ``make`` rebuilds both
   equal to their manifests.
#. ``make macro-timing`` reports SRAM timing by path group, by macro and by
   input class, and lists the inputs that no timed path reaches.
#. ``make eco2`` puts delay cells before the SRAM inputs short of hold on
   the rebuilt release 1.1 database (``eco/eco2.mk``,
   ``eco/eco2_apply.tcl``), and ``signoff/mizzen_prq_eco2.toml`` signs it
   off as level ``mizzen_prq_eco2``, with its frozen table (written by
   ``make eco2-frozen``), goals and faults; one fault chooses the ECO's
   cells on the kit's views, and sign-off's hold check catches it.
#. ``make release-1.1-check`` shows that the start of the ECO is release
   1.1, and ``make signoff`` runs all three levels. CI runs the lock and
   design checks of the new configuration.
#. Release 1.2's views stand in ``handoff/release-1.2``.

Changes since release 1.0
-------------------------

The RTL and the testbench are frozen as release 1.0 has them, and sign-off's
lock holds them to it. Release 1.1 changes the layout alone:

#. ``make eco1`` recovers power and area on the rebuilt release 1.0
   database. Four timing sessions (each mode at SS and FF) choose the cells
   to swap to RVT and the hold buffers to remove, ``eco/eco_apply.tcl``
   swaps, removes, fills and routes the changed nets, and the final stage
   extracts and writes the GDS. The routed layout is timed again, and an
   endpoint that fell under 12 ps gets a larger margin of its own before the
   lists are chosen again (run records *Runs 35 and 36* and *Run 38*).
#. ``signoff/mizzen_prq_eco1.toml`` signs the ECO off as its own level,
   with a frozen table (ports, logic, pins, pin order, outline, placement,
   clock tree; the removed buffers listed as exceptions, in
   ``signoff/mizzen_prq_eco1.frozen.toml``, which ``make eco1-frozen``
   writes), its own goals and faults, and its rebuilt views. The settings
   both levels share moved to ``signoff/mizzen_prq.common.toml``.
#. Release 1.0's views moved to ``handoff/release-1.0``, and release 1.1's
   stand in ``handoff/release-1.1``.
#. ``make release-1.0-check`` shows that the rebuilt layout is release
   1.0's, and ``make signoff`` runs both levels. CI runs the lock, design
   and bench checks of both configurations.
#. ``make power-groups`` prices the layout by group and threshold flavour,
   ``make sweep`` repeats the seed sweeps, and the own checks read the RVT
   views as well.

Changes since the RTL freeze
----------------------------

The RTL was frozen at commit 0e119ef. A later RTL change needs a reason
from a report, a review or a failing test. Six changes have been made:

#. A walk of one waiter also pops in phase A. The release run's goals check
   measured 2.001 cycles per completion against at most 2.0, because the
   walk table popped one waiter per two cycles, exactly the arrival rate.
#. After RX has waited three slots in a row for retries, the next slot goes
   to RX. A gate-level random run with random power-up values left an
   invalidation completion waiting behind retries.
#. A request that parks into an empty park list is forwarded to its retry.
   Bench runs with other seeds lost a translation when the walk table
   filled: the retry read a stale record number for one cycle.
#. The drain keeps a queue with writes in flight in its round robin. A
   pages run with another seed let the queue that had just finished take a
   second turn while another waited.
#. The clock gates are placed in the RTL through ``prq_clock_gate``, with
   the enables that the units already use, and synthesis infers none. The
   requirements ask for clock gates in the hand-written RTL behind wrappers,
   and none was instantiated (specification, section Clock gating: 610
   gates, 92.3% of the flops gated).
#. ``WALK_ENTRIES`` is 16, down from 24. With the retry fixed, 16 entries
   keep every rate that the goals measure at 2.000 cycles (specification,
   section Walk table size), and the outline was derived again.

Each change has its bench case, and the bench, coverage (lines 100%,
branches 99.7%), mutants (29 of 30, control 20 of 20), equivalence,
gate-level simulation, the four-state run and scan shift pass on the
current RTL.

The two fixes of releases 1.4, 2.2 and 3.3 are not among these changes.
``rtl/`` stays frozen, and ``make fixed-rtl`` applies them to a copy that
every level reads (sections Releases 1.4, 2.2 and 3.3 and Releases 1.3,
2.1 and 3.2).

Open items
----------

Nothing in ``signoff/pending``. These items stay open or are listed as
weaknesses:

* Releases 1.4, 2.2 and 3.3 are signed off by runs 71 to 73, each a full
  sign-off run with ``--record``, the level's own checks and its manifest
  check. Run 74 signed them off again with ``--release`` (31, 32 and 32
  passed), in run 70's build folder, not from an empty one. Mutant 4 of the fence survives at every level, and so does the control
  mutant that never sets ``restart_seen`` (the front end's wait for the
  restart acknowledge to fall): within the clock limit it only lets the
  first access after a register reset be taken a few ``reg_clk`` cycles
  earlier, which no rule of the interface bounds, and the crossing probe
  passes with and without it from 0.5 to 8 ns with either synchronizer.
  ``reg_reset_pairs`` at 40 ns, which caught it on the crossing of
  toggles, passes with it on the crossing of levels; the probe tells it
  apart only beyond the limit (20 ns, random synchronizer: 21 of 24 runs
  fail without the wait, 6 of 24 with it).
* The register crossing's rules of a reset hold while ``clk`` runs at
  least as fast as ``reg_clk`` (interface, section Resets). With ``clk`` at
  20 and 40 ns, 19 of 80 runs of a random probe of the crossing alone
  returned another access's data and one performed an access twice: a
  register reset that starts as a restart ends can read that restart's
  acknowledge still high. The rated clocks leave a ratio of 3.6 and 4.4
  (run record of runs 70 to 73).
* Releases 1.4 and 2.2: the ECO stage holds routed endpoints to 8 ps, not
  to the 10 ps repair margin, so release 2.2 ends at +9.2 ps of hold at FF
  on the flow's timing. Both figures come after the constraints' 10 ps of
  hold uncertainty.
* Releases 1.3, 2.1 and 3.2 carry a register crossing that a register
  reset after an odd number of accesses can make repeat the last access
  (design review, row 37). They are not to be integrated; releases 1.4, 2.2
  and 3.3 replace them.
* With invalidation completions offered in a quarter of the cycles at
  random, the random case of the rate test (``icpl_rate_random`` in the
  bench copy) measures about 2.003 cycles per request on the fixed RTL, one
  lost request slot in 600, above the rate of one request every two
  cycles. A run of invalidation completions can outlast the four buffered
  requests while ``rx_ready`` is high only in the cycle after one of them
  leaves the buffer, and the slots that
  RX then offers go to the invalidation completions. An eight-entry buffer
  removed that loss in a queue model of the ingress, but it broke three
  runs of the locked bench (``marked_walk``, ``pages`` and ``random`` with
  ``+seed=1``), which rely on requests reaching the walk table and the
  queues soon after RX. The buffer therefore stays at four (commit
  c3bf428).
* Releases 1.2, 2.0 and 3.0 carry both defects that the fixed RTL removes
  (design review, rows 11 and 36). A core reset during a register
  acknowledgement can perform a read again and return its data to the next
  read, the register front end's restart relies on the ratio of the two
  clocks, and an invalidation completion offered every second cycle leaves
  a third of the request slots empty. They are not to be integrated.
* Release 3.1 was never released. Its level passed sign-off (run 58,
  without ``--release``), but the six-level release run was not run before
  the fixed RTL replaced release 3.0's layout. The items on releases 3.1
  and 3.0 below are their record.
* Release 3.1: the DRC deck checked 162 of the 237 windows that the ECO's
  rerouted nets cross, in ten draws with no judged marker. Of the 75 left,
  20 lie over nine tenths on the SRAMs and 50 partly, where the deck's draw
  has never picked a window; five touch no macro (``runs/drc_windows.rst``).
* Release 3.1: the taps are tuned and judged on the flow's extraction, where
  they lie within -5.1 and +3.1 ps of the table. With sign-off's
  parasitics the queue store ``g_pair[2].g_word[1]`` reads -8.1 ps, 0.1 ps
  outside the window. That tap drifted from +1.2 ps without an edit of its
  own, when another tap was hung on its tree net, and the rounds stop at the
  8 ps window, not at the 5 ps at which they move a tap.
* Release 3.1: re-feeding three taps from earlier tree nets loaded the
  trunk nets, moved some flop groups up to 4.3 ps later and took the hold
  of five scan inputs in the walk match to 2.0 to 9.7 ps at FF, which the
  delay-cell stage mended. The ECO changed 141 nets, far more than the tap
  branches.
* Release 3.1: mutant 4 survives in the bench copy, as at 16 entries: an
  invalidation accepted in the cycle of a completion check gives only port
  traces that the interface allows. The new check that kills control
  mutant 109 counts how many invalidations the block takes while TX is held
  (8), a depth that comes from the units' buffering, not from a rule of the
  interface, so it must change with that buffering.
* Release 3.0: the ``clk`` skew at SS is 80.0 ps in its clock report against
  the 80 ps limit, latency counted, from the queue store tap of
  ``g_pair[2].g_word[0]``, which leads 17.9 ps more than its table after
  detailed routing. Release 3.1 retuned the taps on the routed database, and
  release 3.2's new layout gives 66.7 ps.
* Release 3.0: the spare clusters sit within 12.7 um of their places, but
  14 units keep cells more than 40 um from a cluster of their own, most in
  ``u_complete`` (57% of its cells) and ``u_ingress`` (59%), whose cells
  lie in two or more places (``runs/spare_drift_release_3.0.rst``). More
  clusters than the rule gives were not tried.
* Release 3.0: three mutants survive in the derivative's function sign-off
  (28 of 30 drawn and 19 of 20 control mutants caught): the fence's
  ``~cpl_valid``, as at 16 entries, bit 49 of the walk match's pop key, and
  the fence's ``side_valid_q`` stuck at 1. The bench is locked; release
  3.1's bench copy catches the last two.
* Release 3.0: the DRC deck has checked 291 of the die's 450 windows in
  thirteen draws, with no judged marker (``runs/drc_windows.rst``). The
  last draws added 8, 2, 4, 5, 1 and 2 windows, so the two draws in a row
  without a new window were not reached, and no window that lies mostly on
  the SRAMs was drawn.
* Release 3.0: the ECO stage for the derivative chooses delay cells to
  18 ps, against 14 ps for releases 1.2 and 2.0, because the delay cells of
  the queue store's upper tier find rows only below the macro tiers.
* The five-level release run (run 55) started 1 hour 40 minutes into its
  working session, not within the first hour, since the derivative's flow
  was first built and signed off in that session (runs 52 to 54).

* The grade's taps are tuned on global routes, and detailed routing moves
  them: the tap check allows 25 ps against the table, and run 49's queue
  store taps strayed 27 ps before four delay buffers were allowed. A tap
  tuned again after routing was not tried.
* The spare clusters drift from the points where the script placed them,
  since the timed global placement moves them with their scan neighbours.
  On the grade's final layout (run 50, ``make spare-drift``) the median
  drift is 17.1 um and the largest 64.8 um, and every unit has cells more
  than 40 um from a cluster of its own, from 1 cell of ``prq_reg_bridge``
  to 1,301 of ``prq_fence``. Counting any cluster on the same clock, the
  farthest cells of ``prq_complete`` (64.3 um), ``prq_queue_store``
  (90.6 um) and ``prq_reg_bridge`` (86.1 um) are more than 43 um from one
  (specification, section Spare cluster drift). Clusters held in place, or
  more of them, were not tried.
* The cell count is 62,857 at synthesis against the estimate of about
  50,000. The largest units are the walk table (13,569 cells), the fence
  (10,245), the group tracker (9,848) and the registers (9,013).
* The skew at FF repeats less well than at SS: a layout that differs only
  in its placement density (run 33) gave 47.0 ps at SS and 26.8 ps at FF,
  against 46.6 and 35.4 ps, because the SRAM taps move in steps of about
  10 ps at FF.
* Release 1.1 keeps 1,761 hold buffers. 854 of them would meet hold
  without them at 0 ps, but not with the margin of 10 ps that the ECO
  keeps, and 12 ps on the routed layout (run 37's hold classes:
  ``make hold-classes`` on ``build/flow/results/asap7/mizzen_prq/eco1``).
* No cell was taken to a smaller drive. Run 38 tried it, and it kept 233
  more hold buffers and left four hold endpoints under the routed margin
  (``runs/r38_eco_smaller_drives.rst``).
* The ECO chooses its lists with the router's timer and the flow's
  extraction, and guards against the differences from sign-off's timing by
  margins measured on these layouts (90 ps of setup, 14 and 12 ps of hold).
  Sign-off confirmed them on runs 37 and 41; another layout may need them
  again.
* The SS leakage of ``make power-groups`` uses the timer's default signal
  probabilities, since sign-off's workload is simulated at TT only.
* The DRC deck has checked 258 of the die's 435 windows of release 1.0,
  the default draw of 87 windows of release 1.1, and 259 windows of
  release 1.2, and 275 windows of release 2.0 (section DRC windows). On
  release 1.2 the last three draws added 6, 7 and 5 windows, and no draw
  beyond ``--seed 10`` was run; on release 2.0 the last four of fifteen
  draws added 2, 2, 3 and 2, and none of them reached the 57 windows that
  lie mostly on the SRAMs. No judged marker was found in any window; the
  other windows have not been checked.
* Releases 1.0 and 1.1 were signed off on the kit's SRAM views, which
  leave out the 40 ps internal clock latency; with it, release 1.1 misses
  hold at FF by up to 20.9 ps (run 40). Release 1.0, timed on the derived
  views with the grade's constraints (run 43), misses hold at FF by
  32.2 ps on 262 SRAM inputs; hold does not depend on the period. Neither
  is to be integrated.
* One SRAM input of release 1.2, write data bit 30 of
  ``u_queue_store/g_pair[2].g_word[0]``, has +9.2 ps of hold at FF in
  sign-off: it meets hold, and the 10 ps repair margin on the flow's timing
  (12.1 ps), but not 10 ps in sign-off, whose extraction reads the routed
  delay cell's nets 2.9 ps lower. The targets judge the margin on the
  flow's timing, as for releases 1.0 and 1.1.
* A larger lead of the SRAM clock taps would mend the SRAM inputs' hold
  without delay cells, at the cost of the same time from the inputs' setup
  and the read data's hold, which both have room. It was not tried: it
  rebuilds the clock tree of 17 macros, which the frozen table holds, and
  moves the clock report's SRAM pins further from the flops' mean. Its
  effect on skew is not measured.
* The derived SRAM views are made from the kit's typical-only views, as
  were the kit's views that they replace; sign-off notes that paths through
  the macros rest on typical views and derates them by 10%.
* The bench's one-waiter latency sweep probes walk entry 0 with request
  record 0 only, since a request that holds a lower record needs a lower
  walk entry too; the compare of entry 0's head and tail is not exercised
  with ones in its bits.
* The bench's turn-order check of the rings cannot see when a turn
  starts, so it takes the raising of the turn's first descriptor write,
  less 24 cycles, instead. A write port that holds that write back for
  longer can make it flag a second turn that the rule allows. No run has
  shown this.
* The bench holds at most twelve runs, so the random run with seed 2 left
  the list when seed 14 joined it, and the stalls run uses seed 13 only.
  ``make sweep`` runs seeds 1 to 128 of the stalls and random runs, and 1
  to 32 of the pages run, at 16, 20 and 24 walk entries. On release 1.0 all
  864 runs passed (``runs/sweep_release_1.0.rst``).
* A proof of equivalence between the RTL before and after the clock gates
  moved into it ended without an answer; the equal function rests on the
  construction, the bench and the mutants. The final netlist is proved
  equal to the current RTL.
* One mutant of 30 survives: the fence's invalidation ready without its
  ``~cpl_valid`` term, which lets an invalidation be accepted in the cycle
  in which a completion is checked. The completion is then still checked
  against the entries as they were and is not held, as the interface
  document's table of meeting requests says, but the invalidation request
  no longer counts it among the completions that it must follow. Rule 2 of
  the fence asks that of completions that passed before the acceptance,
  and one that passes in the same cycle is not before it, so no port-level
  check tells this design from the mutant; the bench has none.
