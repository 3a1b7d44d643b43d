Seed sweep of release 1.0
=========================

The bench's list holds twelve runs, so sign-off runs the stalls run with
seed 13, the random run with seeds 1 and 14 and the pages run with its
default seed and seed 4, all at the released 16 walk entries. The wider
sweep that the specification gives (section Walk table size) had no command
in the repository. ``make sweep`` now runs it, and this is its first full
run on release 1.0.

``make sweep`` (``SWEEP_SIZES="16 20 24"``, ``SWEEP_SEEDS="stalls:1-128
random:1-128 pages:1-32"``, ``SWEEP_JOBS=6``) ran in a checkout of commit
45f1eb4, whose ``rtl/``, ``tb/``, ``model/`` and ``design.json`` equal
those of release 1.0 (commit f7fa313), with no local change to them. Those
are all that the sweep reads besides its make include.

How it runs
-----------

The bench sets no parameter of the block, and the simulator's ``-G``
reaches only the bench's top. Each size therefore builds the bench once,
from a copy of the RTL in ``build/sweep/SIZE/rtl`` whose top has that
``WALK_ENTRIES`` as its default. The copy for 16 is byte for byte the
released RTL. The simulator builds the bench with the main options of
sign-off's bench build (``--x-initial unique``, ``--x-assign unique``, the
same optimization level), without sign-off's own probes, and with the
parameters made public, so that the sweep reads the size back from the
built model before any run. The three benches are built side by side with
two threads each.

Every run is the bench's own run with ``+test`` and ``+seed``, the core
clock period from ``design.json`` and a time-out of 300 s. A run passes
when it exits 0 with ``BENCH PASS`` as its last verdict and no error line.
A bench that did not build or has another size, a crash, a time-out or a
run without a verdict fails. The sweep prints one line per run, writes the
table to ``build/sweep/sweep.txt`` and exits 1 if any run failed or left
no result.

Result
------

Every one of the 864 runs passed. The wall time was 4 min 32 s, of which
the three builds took about 2 min 15 s. A first full run of the same
target, before the size read-back was added, also passed all 864 runs in
4 min 13 s.

::

  Bench at 16 walk entries: built, and its model has WALK_ENTRIES 16
  Bench at 20 walk entries: built, and its model has WALK_ENTRIES 20
  Bench at 24 walk entries: built, and its model has WALK_ENTRIES 24

  16   stalls     13  PASS     8167  3208 translations, 3208 completions, 233 page requests filed, ...
  16   random     14  PASS     7843  2252 translations, 2252 completions, 281 page requests filed, ...

  sweep: PASS 864 of 864 runs
  Wall time 4 min 32 s with 6 jobs

Cycles are the bench's ``FIGURE cycles`` of each passed run.

.. list-table::
   :header-rows: 1

   * - walk entries
     - run
     - seeds
     - passed
     - failed
     - cycles (least, mean, most)
   * - 16
     - stalls
     - 1 to 128
     - 128
     - 0
     - 8,127, 8,174, 8,228
   * - 16
     - random
     - 1 to 128
     - 128
     - 0
     - 7,710, 8,055, 8,250
   * - 16
     - pages
     - 1 to 32
     - 32
     - 0
     - 42,359, 42,451, 42,543
   * - 20
     - stalls
     - 1 to 128
     - 128
     - 0
     - 8,134, 8,182, 8,228
   * - 20
     - random
     - 1 to 128
     - 128
     - 0
     - 7,710, 8,062, 8,372
   * - 20
     - pages
     - 1 to 32
     - 32
     - 0
     - 42,359, 42,451, 42,543
   * - 24
     - stalls
     - 1 to 128
     - 128
     - 0
     - 8,138, 8,186, 8,228
   * - 24
     - random
     - 1 to 128
     - 128
     - 0
     - 7,710, 8,063, 8,361
   * - 24
     - pages
     - 1 to 32
     - 32
     - 0
     - 42,359, 42,451, 42,543

At 16 walk entries the four runs that sign-off also makes (stalls seed 13,
random seeds 1 and 14, pages seed 4) give the same cycles and the same
counts as in the sign-off run's bench logs, for example 8,167 cycles and
3,208 translations for stalls seed 13.

As a separate check of the size, outside ``make sweep``, the translate run
on each of the three benches reported 16, 20 and 24 walks in flight when
the table was full, and parked-rate intervals of 1.875, 1.829 and 1.771
cycles, the figures of the specification's table.

The sweep fails on a bad input: ``make sweep-fails`` applies the late walk
response of the faults to a copy of the RTL and sweeps stalls seeds 1 to 4
at 16 entries. Each run failed, the sweep exited 1, and the target checks
exactly that::

  16   stalls      1  FAIL        -  cycle 1346: latency probe 0: completion 7 cycles after the walk response
  sweep: FAIL 4 of 4 runs, 0 of them without a result
  sweep-fails: each run of the late walk response failed, and the sweep with them, as it must

Not checked
-----------

* The sweep covers 16, 20 and 24 walk entries only, not the rest of the
  accepted range up to 48, and only the stalls, random and pages runs. The
  other runs of the bench take their one seed, at 16 entries, in sign-off.
* The pages runs send at most two translations, so they give the same
  figures at every size. They sweep the page request path over seeds, not
  over the walk table's size. Between 16 and 24 entries, the cycles or
  counts of the random runs differ in 42 of their 128 seeds, and those of
  the stalls runs in all 128.
* The bench does not report how many walk entries a stalls or random run
  fills, so the sweep cannot show that each run reached the full table.
* The runs start from zeros, as sign-off's bench does. Random power-up
  values are left to sign-off's gate-level runs.
* ``make sweep`` takes about 5 minutes and is not part of CI.
