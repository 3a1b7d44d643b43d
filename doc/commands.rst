Mizzen-PRQ build commands
=========================

Every view of the block is built by ``make`` from a clean checkout and the
installed tools. Every level is built from a fixed copy of the RTL and a
copy of the bench. Each level builds in a folder of its own under
``build/``: the 900 MHz level (release 1.4) in ``build/flow``, the
1,100 MHz grade (release 2.2) in ``build/flow1100``, and the derivative with
32 walk entries (release 3.3) in ``build/w32``. ``build/`` holds every
result and is never committed. Make it a link to a cache folder if you want
results kept outside the checkout.

``THREADS`` sets the thread count of the 900 MHz level (eight unless you
give another). The grade and the derivative run at six threads. These are
the counts at which the manifests were made. A target whose name ends in
``-fails`` gives its check bad inputs, and passes only when the check
rejects every one of them.

RTL and bench copies
--------------------

``rtl/`` and ``tb/`` stay as the lock holds them. Synthesis, equivalence,
the four-state run, the bench, coverage and mutants of every level read the
copies below, which carry the fixes of the register crossing and the RX
ingress and their tests. The derivative makes its own copies from them (see
Derivative).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - does
   * - ``make fixed-rtl``
     - copies ``rtl/`` into ``build/fixed/source/rtl`` and applies
       ``fixes/rtl_fixes.patch``, refused if the patch does not apply
       exactly, leaves ``prq_ingress.v`` or ``prq_reg_bridge.v`` as it was,
       or changes any other file; ``make fixed-rtl-fails`` shows it refusing
       a stale patch and one that changes another unit
   * - ``make fixed-bench``
     - copies ``tb/`` into ``build/fixed/bench/tb`` and applies
       ``fixes/bench_fixes.patch``, refused if the patch does not apply
       exactly, removes or changes a line of the bench, or adds nothing;
       ``make fixed-bench-fails`` shows it refusing a stale patch and one
       that removes a line

Function
--------

The testbench, its coverage and its mutants run as items of sign-off (see
Sign-off and own checks, and CI below).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - does
   * - ``make model``
     - the Murphi models of the message protocol and the slot pipeline,
       outside CI; it needs the ``rumur`` package
   * - ``make sweep``
     - after ``make fixed-bench``, the bench copy's stalls, random and pages
       runs over many seeds at 16, 20 and 24 walk entries, one line per run
       and a table in ``build/sweep/sweep.txt``. It reads the RTL in
       ``SWEEP_RTL``, which is ``rtl/`` unless you give the fixed copy
       (``build/fixed/source/rtl``). ``SWEEP_SIZES``, ``SWEEP_SEEDS`` (such
       as ``stalls:1-8``) and ``SWEEP_JOBS`` make it shorter, and
       ``make sweep-fails`` shows it failing on the late walk response of
       the faults
   * - ``make fourstate``
     - the short four-state simulation, in which no control output may be
       unknown after reset (also under Sign-off and own checks)
   * - ``make crossing-probe``
     - after ``make fixed-rtl``, the register crossing alone under random
       register and core resets: 240 runs with ``clk`` from 0.5 to 4.0 ns
       against ``reg_clk`` at 4.0 ns, each of which must pass;
       once with the synchronizer wrapper as written and once with
       ``tests/prq_sync_random.v``, which passes each change after two or
       three edges at random. ``CROSSING_PERIODS`` and ``CROSSING_SEEDS``
       change the sweep. ``make crossing-probe-fails`` shows it failing on
       the frozen RTL's crossing, and with the random synchronizer on the
       previous fix's crossing (``tests/cases/rtl_fixes_toggles.patch``)
   * - ``make crossing-bench``
     - after ``make fixed-rtl`` and ``make fixed-bench``, the bench's
       register runs (``reg_reset_clear`` with four seeds, ``regs``,
       ``reg_reset``, ``core_reset`` and ``stalls`` with their sweeps) on the
       whole block with the random synchronizer, and ``reg_reset_clear`` at
       32 walk entries; ``make crossing-bench-fails`` shows
       ``reg_reset_clear`` losing the overflow bit on the previous fix's
       crossing

Synthesis and layout
--------------------

These targets build the 900 MHz level, release 1.4, level ``mizzen_prq``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - does
   * - ``make macro-views``
     - the SRAMs' timing views with their internal clock latency, derived
       from the kit's into ``build/flow/macro_views``, which the synthesis,
       layout and sign-off of every level read; ``make macro-views-fails``
       shows the generator refusing bad views
   * - ``make synth``
     - synthesis with a table of cells, flops and area per unit
   * - ``make gate-report``
     - the clock gates of the synthesized netlist (or of
       ``GATE_NETLIST``), those of the RTL apart from any of synthesis, and
       the flops behind each gate and behind none, per unit;
       ``make gate-report-fails`` shows that it refuses a missing netlist
       and one without flops
   * - ``make outline-check``
     - derives the outline again from the synthesized cells, and stops if
       they do not fit the area held for the block or give another outline
       than the committed one; ``make outline-check-fails`` shows it failing
   * - ``make place``
     - floorplan, scan, power grid and global placement, with the flow and
       floorplan checks
   * - ``make equiv``
     - proves the netlist of the global placement equal to the fixed RTL; a
       proof without an answer fails
   * - ``make final``
     - the flow to the routed layout before the ECO stage: clock tree,
       routing, fill, extraction and the final reports; ``make gds`` adds
       its merged GDS
   * - ``make layout``
     - ``make final``, then the ECO stage on the routed database, which puts
       delay cells before the SRAM inputs that routing leaves under the hold
       margin, and the GDS, in ``build/flow/results/asap7/mizzen_prq/eco``
   * - ``make layout-handoff-build``
     - the hand-off views of that layout: GDS, abstract LEF, Liberty at SS
       and FF (a session each), netlist, SPEF, SDC by mode, pin order and
       the clock report, in ``build/flow/handoff-eco``, followed by their
       checks
   * - ``make layout-handoff-views``
     - after ``make layout-handoff-build``: copies the committed views into
       ``handoff/release-1.4`` and lists the GDS, SPEF and netlist in its
       ``MANIFEST``
   * - ``make handoff``
     - the same views of the layout before the ECO stage, in
       ``build/flow/handoff``. Note that ``make handoff-views`` run alone
       copies these into ``handoff/release-1.4``, so use
       ``make layout-handoff-views`` for the release.
   * - ``make handoff-checks``
     - ``make lef-check`` (the abstract against the outline, ports, pin
       order and pin layers) and ``make liberty-budget`` (each interface's
       port budget in the SS and FF models)
   * - ``make lef-check-fails``
     - with ``make liberty-budget-fails``: bad abstracts and models that
       those checks must reject

1,100 MHz grade
---------------

The grade (release 2.2, level ``mizzen_prq_1100``) is a layout of the same
fixed RTL with ``clk`` at 909 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - does
   * - ``make grade-TARGET``
     - any target of the main makefile for the grade, in ``build/flow1100``
       at six threads
   * - ``make grade-layout``
     - synthesis and layout to the final stage, then the ECO stage, as
       ``make layout`` does for the 900 MHz level
   * - ``make grade-handoff-build``
     - the views of that layout in ``build/flow1100/handoff-eco``, with their
       checks; ``make grade-handoff-views`` copies them into
       ``handoff/release-2.2``
   * - ``make grade-signoff``
     - sign-off of the grade (see Sign-off and own checks)

Derivative
----------

The derivative with 32 walk entries (release 3.3, level ``mizzen_prq_w32``)
is laid out from a copy of the fixed RTL with ``WALK_ENTRIES`` at 32, and
its bench, coverage and mutants read a copy of the fixed bench with more
tests.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - does
   * - ``make w32-TARGET``
     - any target of the main makefile for the derivative, in
       ``build/w32`` at six threads, from the RTL copy of ``make w32-rtl``
   * - ``make w32-rtl``
     - copies the fixed RTL into ``build/w32/source/rtl`` and applies
       ``w32/walk_entries_32.patch``, refused if the patch does not apply,
       sets another size or changes any other line;
       ``make w32-rtl-fails`` shows the three refusals
   * - ``make w32-bench``
     - copies the fixed bench into ``build/w32/bench/tb`` and applies
       ``w32/bench_survivors.patch``, refused if the patch does not apply
       exactly or removes or changes a line of the bench;
       ``make w32-bench-fails`` shows both refusals
   * - ``make w32-layout``
     - synthesis and layout to the final stage, then the ECO stage, as
       ``make layout`` does for the 900 MHz level
   * - ``make w32-handoff-build``
     - the views of that layout in ``build/w32/handoff-eco``, with their
       checks; ``make w32-handoff-views`` copies them into
       ``handoff/release-3.3``
   * - ``make w32-signoff``
     - sign-off of the derivative (see Sign-off and own checks)
   * - ``make w32-pin-offsets``
     - each interface's first and last pin in release 3.3's abstract
       against release 1.4's; ``make w32-pin-offsets-fails`` shows it
       refusing an abstract without pins

Releases
--------

Each release is one level's layout after its ECO stage, and its views are
in a folder of its own under ``handoff/`` (see Hand-off views). A rebuilt
release must hash as its manifest lists it.

.. list-table::
   :header-rows: 1
   :widths: 12 20 40 28

   * - release
     - level
     - layout and views
     - check
   * - 1.4
     - ``mizzen_prq``
     - ``make layout``, ``make layout-handoff-build``
     - ``make release-1.4-check``
   * - 2.2
     - ``mizzen_prq_1100``
     - ``make grade-layout``, ``make grade-handoff-build``
     - ``make release-2.2-check``
   * - 3.3
     - ``mizzen_prq_w32``
     - ``make w32-layout``, ``make w32-handoff-build``
     - ``make release-3.3-check``

Each check hashes the rebuilt GDS (with its dates set to zero), SPEF and
netlist and compares them with the release's ``MANIFEST``. Its ``-fails``
target (``make release-1.4-check-fails`` and likewise) changes one digit of
the SPEF's hash and shows the check failing.

Sign-off and own checks
-----------------------

The machine's ``signoff`` command is the project's sign-off, and only a
SIGNOFF PASS signs a level off. The project's own checks cover what it does
not measure.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - does
   * - ``make signoff``
     - the three levels of releases 1.4, 2.2 and 3.3. First
       ``make signoff-layouts`` builds the layouts and views on two sides:
       the 900 MHz level's and then the grade's, beside the derivative's.
       Then, with no route left running, ``make signoff-first`` and
       ``make signoff-other`` run side by side, so at most two sign-offs run
       at once. Logs are in ``build/layouts-*.log`` and
       ``build/signoff-*.log``. ``SIGNOFF_ARGS=--release`` makes a release
       run, and ``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``.
   * - ``make signoff-first``
     - ``make signoff-level`` and then ``make grade-signoff``, which runs
       even if the first fails; ``make signoff-other`` runs
       ``make w32-signoff``
   * - ``make signoff-level``
     - the 900 MHz level's full sign-off run on its layout after the ECO
       stage, then ``make own-checks`` and ``make release-1.4-check``;
       ``make grade-signoff`` and ``make w32-signoff`` do the same for the
       grade and the derivative, with their own checks and release checks
   * - ``make fourstate``
     - with ``make scan-shift``, ``make cells-check`` and
       ``make clock-check``: the project's own checks of what sign-off does
       not measure; each has a ``-fails`` target
   * - ``make own-checks``
     - those four on the 900 MHz level's layout after its ECO stage;
       ``make grade-own-checks`` and ``make w32-own-checks`` on the other
       levels

CI
--

``.ci/run`` is the test command. It derives the SRAM views and makes the
fixed RTL and bench copies, runs the CI steps in two lanes side by side (the 900 MHz level and the grade at eight
threads, the derivative at six) and reports how many passed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - does
   * - ``make ci``
     - lock and design items, bench, coverage and mutants on the fixed
       copies, synthesis to global placement with its checks, equivalence
       and the early sign-off of the 900 MHz level, and the same for the
       grade without bench, coverage and mutants, one target a step
       (``ci-function``, ``ci-flow``, ``ci-equiv``, ``ci-early`` and the
       ``ci-grade-`` steps)
   * - ``make ci-w32``
     - the same for the derivative on its RTL and bench copies, bench,
       coverage and mutants included (``ci-w32-function``,
       ``ci-w32-flow``, ``ci-w32-equiv``, ``ci-w32-early``)
   * - ``make ci-crossing``
     - ``make crossing-probe``, ``make crossing-probe-fails``, ``make
       crossing-bench`` and ``make crossing-bench-fails``, last in the
       derivative's lane

Pictures and records
--------------------

These targets read a finished layout. Those that take ``PATHS_SIGNOFF``
read sign-off's output folder of a signed-off level.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - does
   * - ``make picture``
     - ``doc/layout.png``, the 900 MHz level's layout after its ECO stage
       with its units and macros named, and ``doc/placement.png``, its
       placement by unit; ``make grade-picture`` and ``make w32-picture``
       draw ``doc/layout_1100.png`` and ``doc/layout_w32.png``
   * - ``make paths``
     - the worst path of each path group in both modes, setup at SS and
       hold at FF and SS, on a signed-off layout (``PATHS_SIGNOFF``), in
       ``build/flow/paths/paths.rst``
   * - ``make macro-timing``
     - SRAM timing by path group, by macro and by input class, on a
       signed-off layout (``PATHS_SIGNOFF``), with the derived views
   * - ``make cones``
     - failing setup cones by start and end bank with their cause, and the
       named paths of the timing budget, on a signed-off layout
       (``PATHS_SIGNOFF``); ``make cones-fails`` shows it failing
   * - ``make spare-drift``
     - each spare cluster's drift from where it was placed, and each unit's
       farthest cell from its own clusters; ``make spare-drift-fails``
       shows it failing
   * - ``make power-groups``
     - power by group and leakage by threshold flavour of a layout, with
       sign-off's workload activity (``POWER_LAYOUT``, ``POWER_SPEF``,
       ``POWER_ACTIVITY``); ``make power-groups-fails`` shows it failing
   * - ``make hold-classes``
     - the hold buffers sorted by path class, with their hold slack in each
       mode at SS and FF; ``make hold-classes-fails`` shows it failing

Releases 1.0 to 3.1 at commit 286b517
-------------------------------------

Releases 1.0 to 3.1 were laid out from ``rtl/`` as the lock holds it, and
the targets below rebuild them only at commit 286b517, where
``make signoff`` signs off all six of their levels. At later commits
``eco/eco.mk`` and ``eco/eco2.mk`` still define the targets of releases 1.0
to 1.2, because every level's ECO stage runs ``eco2`` with its own
settings, but there they start from the fixed RTL's layout and rebuild none
of those releases.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command at 286b517
     - does
   * - ``make handoff-views``
     - after ``make handoff``, release 1.0's views into
       ``handoff/release-1.0``
   * - ``make eco1``
     - release 1.1's ECO on release 1.0's layout, with ``eco1-handoff``,
       ``eco1-handoff-views``, ``eco1-frozen``, ``eco1-signoff``,
       ``eco1-own-checks`` and ``eco1-abstract-fails``
   * - ``make eco2``
     - release 1.2's ECO on release 1.1's layout (its default settings),
       with ``eco2-handoff``, ``eco2-handoff-views``, ``eco2-frozen``,
       ``eco2-signoff`` and ``eco2-own-checks``
   * - ``make w32-taps``
     - release 3.1's tap ECO on release 3.0's routed database
       (``w32/taps.mk``), with the ``w32-taps-`` targets ``rounds``,
       ``hold``, ``measure``, ``frozen``, ``handoff-build``,
       ``handoff-views``, ``signoff``, ``own-checks``, ``picture`` and
       ``clock-fails``
   * - ``make release-1.0-check``
     - with ``release-1.1-check``, ``release-1.2-check``,
       ``release-2.0-check``, ``release-3.0-check`` and
       ``release-3.1-check`` and their ``-fails`` targets: the hashes of
       those releases against their manifests
   * - ``make ci-function-eco1``
     - with ``ci-function-eco2`` and ``ci-w32-taps``: the CI steps of those
       levels
