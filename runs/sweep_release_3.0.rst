Seed sweep of release 3.0
=========================

Release 3.0 is the derivative of the block with 32 walk entries. Its RTL
is the copy that ``make w32-rtl`` makes from ``rtl/``, with the top's
``WALK_ENTRIES`` default at 32 and no other change. Before its layout, the
function of that copy was judged twice: by sign-off's function checks of
level ``mizzen_prq_w32`` (lock, design, bench, coverage and mutants), and by
``make sweep`` at 32 entries with a monitor of the walk table's fill bound
into the block.

Both ran in the working tree of commit 2e82155, in which the derivative's
files (its make include and RTL patch, its design description and its
sign-off configuration) and the sweep's monitor option
(``tests/sweep.mk``, ``tests/walk_fill_monitor.sv``) were not yet
committed. ``rtl/``, ``tb/`` and ``model/`` had no local change, and the
lock check found all 35 locked files unchanged. The RTL patch as later
committed (ac11f92) gives a copy equal to the one judged here.

Function sign-off
-----------------

``signoff run signoff/mizzen_prq_w32.toml --only
lock,design,bench,coverage,mutants -j 6`` ended::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 16 s
  PASS  coverage     3 of 3 items passed, 136 s
  PASS  bench        16 of 16 items passed, 141 s
  PASS  mutants      2 of 2 items passed, 507 s
  SIGNOFF PARTIAL mizzen_prq_w32 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

PARTIAL is the verdict of any run with ``--only``. The level is not signed
off by it, and the gate-level runs, equivalence and every layout check were
not run here.

Every one of the bench's 12 runs passed on the copy with 32 entries:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - cycles
   * - ``test=workload``
     - BENCH PASS
     - 15,951
   * - ``test=translate``
     - BENCH PASS
     - 146,338
   * - ``test=fence``
     - BENCH PASS
     - 25,204
   * - ``test=marked_walk``
     - BENCH PASS
     - 1,488
   * - ``test=pages``
     - BENCH PASS
     - 42,359
   * - ``test=pages +seed=4``
     - BENCH PASS
     - 42,489
   * - ``test=core_reset``
     - BENCH PASS
     - 4,934
   * - ``test=reg_reset``
     - BENCH PASS
     - 3,011
   * - ``test=regs``
     - BENCH PASS
     - 150,233
   * - ``test=stalls +seed=13``
     - BENCH PASS
     - 8,188
   * - ``test=random +seed=1``
     - BENCH PASS
     - 8,077
   * - ``test=random +seed=14``
     - BENCH PASS
     - 7,998

Line coverage is 100% (838 of 838) and branch coverage 99.7% (385 of 386).
The branch not taken is a then-arm of the open-group table's phase B
address select (``phase_b_addr`` in ``prq_group_tracker``).
Mutants: 28 of 30 caught (93.3%, at least 85% needed) and 19 of 20 control
mutants (95%, at least 70%). Three survive:

* mutant 4, the fence's ``~cpl_valid`` stuck at 1 in the invalidation
  ready, the survivor that release 1.0 has as well
* mutant 26, bit 49 of one walk entry's key stuck at 0 in the pop key to
  the completion engine
* control mutant 109, the fence's ``side_valid_q`` stuck at 1 in
  ``side_free``

The bench is locked and the design is not changed to kill a mutant, so the
three stay as listed.

The translate and workload runs give the figures that the sweep does not
measure. These are the bench's own lines at 32 entries:

::

  entries_full: 32 walks in flight, 28 requests waiting
  parked_rate: 32 entries busy, 250 outstanding, releasing walks
  FIGURE parked_completion_interval_cycles 1.706
  workload: at most 13 walks in flight
  FIGURE request_interval_cycles 2.000
  FIGURE completion_interval_cycles 2.000

.. list-table::
   :header-rows: 1

   * - figure
     - 16
     - 20
     - 24
     - 32
   * - parked-rate interval (cycles)
     - 1.875
     - 1.829
     - 1.771
     - 1.706
   * - request interval (cycles)
     - 2.000
     - 2.000
     - 2.000
     - 2.000
   * - completion interval (cycles)
     - 2.000
     - 2.000
     - 2.000
     - 2.000
   * - walks in flight, translate run with the table full
     - 16
     - 20
     - 24
     - 32
   * - walks in flight, workload run at most
     - 13
     - 13
     - 13
     - 13

The columns for 16 to 24 entries are those of the specification (section
Walk table size). The translate run keeps every entry busy at 32 as at the
smaller sizes, so the walker receives walk IDs 16 to 31 there.

Walk fill monitor
-----------------

The bench prints walks in flight only in the translate and workload runs,
so the sweep binds a monitor of its own into the block. The monitor counts
two things from the first reset on:

* the walk table's occupied entries (``entry_valid`` of ``u_walk_match``).
  An entry is set by the miss that allocates it and cleared when its last
  waiter is popped, so it also holds walks that still wait in the walker
  request queue for a credit and walks that are answered but not yet
  completed. A run that holds *N* entries at once has used entry *N* - 1
  or a higher one.
* the walks that the walker holds: requests on ``walk_req_valid`` less
  responses on ``walk_rsp_valid``, started again at each core reset. This
  is the bench's own count of walks in flight.

At the end of the run it prints ``walk fill: most N of M entries, K walks
at the walker``, where *M* is the ``WALK_ENTRIES`` that it sees. The bench
itself is unchanged. With ``SWEEP_MONITORS=tests/walk_fill_monitor.sv`` a
run fails if it passed but its log has no such line, or if *M* is not the
size of the sweep. The table then gives both counts for each run, and the
summary the most of each per size and run type.

The monitor agrees with the bench. Built into the sweep's bench at 32
entries, the translate run printed ``32 walks at the walker`` beside the
bench's ``32 walks in flight``, and the workload run ``13 walks at the
walker`` beside the bench's 13.

``make sweep-monitor-fails`` builds the bench at 16 entries without the
monitor and sweeps it with the fill check on. Each run failed and the
sweep with them::

  16   stalls      1  FAIL     8185       -     -  no walk fill line
  sweep: FAIL 3 of 3 runs, 0 of them without a result
  sweep-monitor-fails: each run without the walk fill line failed, and the sweep with them, as it must

Sweep at 32 entries
-------------------

``make sweep SWEEP_SIZES=32 SWEEP_SEEDS="stalls:1-128 random:1-128
pages:1-32" SWEEP_JOBS=5 SWEEP_RTL=build/w32/source/rtl
SWEEP_MONITORS=tests/walk_fill_monitor.sv`` took the RTL from the
derivative's copy. The sweep sets the top's ``WALK_ENTRIES`` to 32 in its
own copy, which was byte for byte the derivative's, and read 32 back from
the built model. Every one of the 288 runs passed in 3 min 36 s. A first
run of the same command, before the summary's ordering of seeds was fixed,
also passed all 288 runs, in 3 min 59 s.

::

  Bench at 32 walk entries: built, and its model has WALK_ENTRIES 32

  Walk fill of the passed runs
  size test     most entries  first in   most walks  first in
  32   pages         1 of 32   pages 1             1  pages 1
  32   random       32 of 32   random 1           19  random 81
  32   stalls       30 of 32   stalls 115         19  stalls 5
  32   all          32 of 32   random 1           19  random 81

  sweep: PASS 288 of 288 runs
  Wall time 3 min 36 s with 5 jobs

.. list-table::
   :header-rows: 1

   * - run
     - seeds
     - passed
     - failed
     - cycles (least, mean, most)
     - entries held (least, median, most)
     - walks at the walker (least, median, most)
   * - stalls
     - 1 to 128
     - 128
     - 0
     - 8,138, 8,185, 8,228
     - 18, 21, 30
     - 15, 17, 19
   * - random
     - 1 to 128
     - 128
     - 0
     - 7,710, 8,060, 8,476
     - 7, 14, 32
     - 5, 11, 19
   * - pages
     - 1 to 32
     - 32
     - 0
     - 42,359, 42,451, 42,543
     - 0, 0, 1
     - 0, 0, 1

Every stalls run held more than 16 entries at once. Of the random runs, 39
held more than 16 and 14 held all 32 (seeds 1, 14, 30, 31, 34, 40, 47, 49,
65, 67, 72, 83, 85 and 107, among them both random seeds of sign-off's
bench). No run had more than 19 walks at the walker: the table fills
further than the walker because entries stay held after their responses
until the completions are built. The pages runs send at most two
translations and do not exercise the table.

Against release 1.0's sweep at 16, 20 and 24 entries (Mizzen-PRQ run
record "Seed sweep of release 1.0"), the mean cycles of the stalls and
random runs move by under 0.2%, the slowest random run takes 8,476 cycles
against 8,361 at 24 entries, and the pages runs are unchanged.

The default ``make sweep`` (16, 20 and 24 entries, no monitor) was run
again with the monitor option in place. It passed 864 of 864 runs in
5 min 32 s with the same cycles as that record, and ``make sweep-fails``
still failed each of its 4 runs on the late walk response.

Not checked
-----------

* The sweep runs stalls, random and pages only. The other bench runs have
  one seed each, at 32 entries, in the function sign-off above.
* No sweep run filled the walker itself beyond 19 walks. 32 walks at the
  walker at once are reached only by the translate run's directed case.
* The monitor's two counts were compared with the bench's own figure in the
  translate and workload runs only. No run checks the occupied entries
  against an independent count.
* Gate-level runs, equivalence and every layout check of level
  ``mizzen_prq_w32`` were not run here.
