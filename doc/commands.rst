Mizzen-PRQ build commands
=========================

Every view of the block is built by ``make`` from a clean checkout and the
installed tools. Each level builds in a folder of its own under ``build/``:
release 1.0 and its two ECOs in ``build/flow``, the 1,100 MHz grade in
``build/flow1100``, and the derivative with 32 walk entries and its tap ECO
in ``build/w32``. ``build/`` holds every result and is never committed. Make
it a link to a cache folder if you want results kept outside the checkout.

``THREADS`` sets the thread count of release 1.0 and its ECOs (eight unless
you give another). The grade and the derivative run at six threads, the
counts at which their manifests were made. A target whose name ends in
``-fails`` gives its check bad inputs, and passes only when the check
rejects every one of them.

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
     - the bench's stalls, random and pages runs over many seeds at 16, 20
       and 24 walk entries, one line per run and a table in
       ``build/sweep/sweep.txt``; ``SWEEP_SIZES``, ``SWEEP_SEEDS`` (such as
       ``stalls:1-8``) and ``SWEEP_JOBS`` make it shorter, and
       ``make sweep-fails`` shows it failing on the late walk response of
       the faults
   * - ``make fourstate``
     - the short four-state simulation, in which no control output may be
       unknown after reset (also under Sign-off and own checks)

Synthesis and layout
--------------------

These targets build release 1.0, the layout from which both ECOs start.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - does
   * - ``make macro-views``
     - the SRAMs' timing views with their internal clock latency, derived
       from the kit's into ``build/flow/macro_views``; every level from
       release 1.2 on is timed with them, and ``make macro-views-fails``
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
     - proves the netlist of the global placement equal to the RTL; a proof
       without an answer fails
   * - ``make gds``
     - the flow to the merged GDS: clock tree, routing, fill and the final
       reports
   * - ``make handoff``
     - the hand-off views: GDS, abstract LEF, Liberty at SS and FF (a
       session each), netlist, SPEF, SDC by mode, pin order and the clock
       report, in ``build/flow/handoff``, followed by their checks
   * - ``make handoff-views``
     - after ``make handoff``: copies the committed views into
       ``handoff/release-1.0`` and lists the GDS, SPEF and netlist in its
       ``MANIFEST``
   * - ``make handoff-checks``
     - ``make lef-check`` (the abstract against the outline, ports, pin
       order and pin layers) and ``make liberty-budget`` (each interface's
       port budget in the SS and FF models)
   * - ``make lef-check-fails``
     - with ``make liberty-budget-fails``: bad abstracts and models that
       those checks must reject

Releases and ECO levels
-----------------------

Release 1.1 is an ECO on release 1.0's layout, and release 1.2 an ECO on
release 1.1's. Release 2.0, the 1,100 MHz grade, is a layout of its own.
Each rebuilt release must hash as its manifest lists it.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - does
   * - ``make eco1``
     - the release 1.1 ECO on the release 1.0 layout, to GDS, in
       ``build/flow/results/asap7/mizzen_prq/eco1``; ``make eco1-handoff``
       and ``make eco1-handoff-views`` make and copy its views,
       ``make eco1-frozen`` its frozen table, and ``make eco1-signoff``
       signs it off
   * - ``make eco2``
     - the release 1.2 ECO on the release 1.1 layout, to GDS, in
       ``build/flow/results/asap7/mizzen_prq/eco2``; ``make eco2-handoff``,
       ``make eco2-handoff-views``, ``make eco2-frozen`` and
       ``make eco2-signoff`` as for release 1.1
   * - ``make grade-TARGET``
     - any target of the main makefile for the 1,100 MHz grade, in
       ``build/flow1100`` at six threads; ``make grade-layout`` builds its
       layout with the ECO stage, ``make grade-handoff-build`` and
       ``make grade-handoff-views`` its views, ``make grade-signoff`` signs
       it off, ``make grade-picture`` draws ``doc/layout_1100.png``
   * - ``make release-1.0-check``
     - the hashes of the rebuilt release 1.0 GDS, SPEF and netlist against
       ``handoff/release-1.0/MANIFEST``; ``make release-1.0-check-fails``
       and ``make eco1-abstract-fails`` show those checks failing
   * - ``make release-1.1-check``
     - the hashes of the rebuilt release 1.1 against
       ``handoff/release-1.1/MANIFEST``, and ``make release-1.2-check`` and
       ``make release-2.0-check`` those of releases 1.2 and 2.0 against
       theirs; each ``-fails`` target shows its check failing

Derivative
----------

The derivative with 32 walk entries (release 3.0, level ``mizzen_prq_w32``)
is laid out from a copy of the RTL with ``WALK_ENTRIES`` at 32, which
``make w32-rtl`` makes from ``rtl/`` with one patch.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - does
   * - ``make w32-TARGET``
     - any target of the main makefile for the derivative, in
       ``build/w32`` at six threads, from the RTL copy of ``make w32-rtl``
       (``make w32-rtl-fails`` shows it refusing bad patches)
   * - ``make w32-layout``
     - synthesis and layout to the final stage, then release 1.2's
       delay-cell stage on the routed database; ``make w32-handoff-build``,
       ``make w32-handoff-views`` and ``make w32-signoff`` as for the grade
   * - ``make w32-pin-offsets``
     - each interface's first and last pin in release 3.0's abstract
       against release 1.0's; ``make w32-pin-offsets-fails`` shows it
       refusing an abstract without pins
   * - ``make release-3.0-check``
     - the hashes of the rebuilt release 3.0 against
       ``handoff/release-3.0/MANIFEST``; ``make release-3.0-check-fails``
       shows it failing

Tap ECO (release 3.1)
~~~~~~~~~~~~~~~~~~~~~

Release 3.1 is an ECO on release 3.0's routed database, level
``mizzen_prq_w32_eco``. It brings each SRAM clock tap of the derivative back
within 8 ps of the tap table and reads a copy of the bench with better
tests. Its RTL is the derivative's copy, unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - does
   * - ``make w32-bench``
     - the level's bench: a copy of ``tb/`` with the patch
       ``w32/bench_survivors.patch`` applied, refused if the patch does not
       apply or removes or changes a line of the bench;
       ``make w32-bench-fails`` shows both refusals
   * - ``make w32-taps``
     - the tap ECO on release 3.0's routed database, in rounds: time the
       SRAM clock taps and the SRAM path groups, size, add or remove
       buffers on each tap's own branch, route the changed nets and
       extract. The rounds stop as soon as the layout meets every target,
       and fail with the missed targets after four rounds or after a round
       that changes nothing. Then the delay-cell stage for the SRAM inputs
       whose hold fell, and the GDS. ``make w32-taps-rounds`` and ``make
       w32-taps-hold`` run the two parts alone.
   * - ``make w32-taps-measure``
     - the tap table of a routed layout: arrival, lead and error of each
       SRAM clock pin at SS and FF, and the worst setup and hold of its
       read data and its inputs
   * - ``make w32-taps-frozen``
     - writes the level's frozen table from the ECO's list of changes
   * - ``make w32-taps-handoff-build``
     - release 3.1's hand-off views; ``make w32-taps-handoff-views`` copies
       them into ``handoff/release-3.1``
   * - ``make w32-taps-signoff``
     - sign-off of the level, then its own checks and the manifest check
   * - ``make w32-taps-own-checks``
     - the four-state run, scan shift, the cells check and the clock check
       with the level's limits (every tap within 8 ps of its table, skew at
       most 70 ps at SS)
   * - ``make w32-taps-picture``
     - draws ``doc/layout_w32_eco.png`` from the level's routed layout
   * - ``make w32-taps-clock-fails``
     - shows the clock check failing on a layout with a tap outside its
       window
   * - ``make release-3.1-check``
     - the hashes of the rebuilt release 3.1 against
       ``handoff/release-3.1/MANIFEST``; ``make release-3.1-check-fails``
       shows it failing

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
     - all six levels. First the layouts: those of releases 1.0, 1.1 and
       1.2 (eight threads) beside the grade's, then the derivative's and
       then the tap ECO's (six threads each). Then, with no route left
       running, each level's full sign-off run, own checks and manifest
       check, the chain's levels one after another beside the grade's, the
       derivative's and the tap ECO's. At most two sign-offs run at once,
       and the derivative's two levels never side by side. Logs are in
       ``build/signoff-*.log``. ``SIGNOFF_ARGS=--release`` makes a release
       run, and ``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``.
   * - ``make fourstate``
     - with ``make scan-shift``, ``make cells-check`` and
       ``make clock-check``: the project's own checks of what sign-off does
       not measure; each has a ``-fails`` target
   * - ``make own-checks``
     - those four on release 1.0's layout; ``make eco1-own-checks``,
       ``make eco2-own-checks``, ``make grade-own-checks`` and
       ``make w32-own-checks`` on the other levels

CI
--

``.ci/run`` is the test command. It derives the SRAM views, runs the CI
steps in two lanes side by side (the releases and the grade at eight
threads, the derivative at six) and reports how many passed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - does
   * - ``make ci``
     - bench, mutants and design checks, synthesis to global placement with
       its checks, equivalence and the early sign-off, for release 1.0 and
       the grade, one target a step (``ci-function``,
       ``ci-function-eco1``, ``ci-function-eco2``, ``ci-flow``,
       ``ci-equiv``, ``ci-early`` and the ``ci-grade-`` steps)
   * - ``make ci-w32``
     - the same for the derivative on its RTL copy (``ci-w32-function``,
       ``ci-w32-flow``, ``ci-w32-equiv``, ``ci-w32-early``)
   * - ``make ci-w32-taps``
     - the tap ECO level's steps: lock and design items, bench, coverage
       and mutants on the RTL copy and the bench copy, and the early
       sign-off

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
     - ``doc/layout.png``, the routed layout with its units and macros
       named, and ``doc/placement.png``, the placement by unit;
       ``make grade-picture`` and ``make w32-picture`` draw
       ``doc/layout_1100.png`` and ``doc/layout_w32.png``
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
