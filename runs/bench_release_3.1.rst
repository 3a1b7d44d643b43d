Bench copy of release 3.1
=========================

Release 3.1 (level ``mizzen_prq_w32_eco``) reads the derivative's RTL copy
unchanged and a copy of the locked bench with better tests. ``make
w32-bench`` copies ``tb/`` whole to ``build/w32/bench/tb`` and applies
``w32/bench_survivors.patch`` to it. The rule refuses a patch that does not
apply with its exact context, and a patch after which the copy lacks any
line or file of ``tb/``, so every run and check of the bench stays as it
is. ``make w32-bench-fails`` shows both refusals on the bad patches in
``tests/cases``::

  w32 bench: FAIL tests/cases/bench_patch_stale.patch does not apply to tb/
  w32 bench: FAIL tests/cases/bench_patch_removes.patch removes or changes 2 lines or files of tb/
  w32-bench-fails: every bad patch was refused on its fault, as it must be

The patch adds 106 lines, all in the fence run: two phases after the range
compare of every fence entry, and their two tasks. The bench keeps its 12
runs, with the plusargs of the level's design description.

What ran
--------

``make w32-rtl w32-bench``, then ``signoff run
signoff/mizzen_prq_w32_eco.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/signoff/w32eco-function``, which took 6 min 14 s. The
working tree was that of commit 7c1b424, with the bench patch, its make
include, the two bad patches and this record not committed. The level's
configuration and design description, and the Makefile's include of the
release's make files, were not committed either. ``rtl/`` and ``tb/`` had
no local change, and the lock check found none of the 36 locked files
missing or changed.

The figures for the locked bench come from the last function sign-off of
level ``mizzen_prq_w32`` on this machine, whose outputs stand in
``build/signoff/mizzen_prq_w32``. Its cycles, coverage and mutant figures
equal those recorded in Seed sweep of release 3.0.

Mutant 26: one walk entry's page bit in the pop key
---------------------------------------------------

The mutant forces bit 49 of the key of walk entry 25 to 0 where the pop
selects it. In the mutated netlist the forced AND is gated by ``pick[25]``
and reads the key bank clocked by ``g_entry[25].u_key_gate``. Key bits 51:0
are the requested page. The completion carries the walk's translated page,
so the requested page reaches the ports only through the fence: the
completion engine aligns it to the translation size (``cpl_upage``) and the
fence compares it with the pending invalidations' ranges. The fault shows
only when entry 25 pops while an invalidation is pending whose overlap
depends on page bit 49.

The locked bench never sets up that case at 32 entries. Its 12 runs were
repeated with the model's trace on, on the sign-off's mutated netlist with
no mutant switched on. Entry 25 was taken 70 times, in the translate,
fence, core reset and both random runs, always for a page with bit 49
clear (in the fence run for pages ``30000a`` and ``400029``, in the phases
with the fenced store full and with a long invalidation). The only pages
with bit 49 set are those of the fence run's range compare of every page
bit, and its walks took entries 0 to 11.

The new phase, range compare of the page that each walk entry pops, runs
twice, with page *P* all ones and then all zeros. A one-page invalidation
of *P* on PASID ``F5`` is sent and its device completion held. While the
walker holds every walk, 48 requests of that PASID and page come from 48
requesters, so their walks take entries 0 to 31 in turn and 16 requests
wait for an entry. The phase checks at the walker port that 32 distinct
walk IDs were used. Then every walk is answered. Each completion overlaps
*P*, so the fence must hold all 48 until the invalidation completes. The
model's fence rule fails a completion that leaves early, and the phase also
checks in the TX log that none left before the device answered and that
all left after. Each page bit of each entry is thus seen at both values,
apart from bits below 2 MB for a key that the page table maps as a large
page. On the design every pass holds 48 of 48::

  every walk entry: page 0000000000000, 32 walk entries, 48 of 48 completions held until the invalidation completed
  every walk entry: page fffffffffffff, 32 walk entries, 48 of 48 completions held until the invalidation completed

With mutant 26 the completion from entry 25 (guest 1, requester ``0271``)
left at once::

  BENCH FAIL cycle 26389: completion of g1 r0271 p1:000f5 page fffffffffffff tag 1 (arrived 26212) overlaps invalidation tag 205 (sent 26168) and left before its completion

Control mutant 109: the fence's side register taken as full
-----------------------------------------------------------

The fence's side register carries page group responses and invalidation
requests to a four-entry queue in egress. It is free when it is empty or
when egress takes its item (``side_free = ~side_valid_q | side_ready``).
With ``side_valid_q`` stuck at 1 it is free only while the egress queue has
room. The two differ only when the side register is empty and the egress
queue is full, and an invalidation or a page group response is then
offered. The design takes it into the side register, and the mutant waits
until egress takes an item. At the ports this is a command that waits
longer for ``cmd_ready``. The order of every message on TX is one that the
interface allows, because an invalidation may be accepted at any time after
the command port took it.

No run of the locked bench reaches that state at 32 entries. TX must stay
stalled until the egress queue has filled, and a side message must come
after it filled. While the commands arrive back to back, the side register
takes the next invalidation in the same cycle in which the queue takes its
fourth item, so the side register is never empty while the queue is full.

The new phase, invalidations taken while TX is held, stalls TX and offers
10 invalidations. Units and internal interfaces gives the side path a depth
of eight invalidations: the TX beat register, the egress queue of four, the
fence's side register, and the head and skid entries of the command input.
The phase requires at least eight to be taken before ``cmd_ready`` stays
low. The first pass sends all ten at once, and the second sends five, waits
40 cycles until the egress queue is full and the side register empty, then
sends the other five. The design took eight in both passes, and the mutant
seven in the second::

  side depth: 8 of 10 invalidations taken while TX was held, sent at once
  side depth: 8 of 10 invalidations taken while TX was held, five sent after the egress queue filled

  BENCH FAIL cycle 27723: side depth: only 7 invalidations taken while TX was held, the side path holds 8

Note that the depth of eight is taken from the unit descriptions, not from a
rule of the interface, which lets ready fall freely. A change of the side
path's buffering must change this check with it.

Mutant 4: invalidation ready beside a completion
------------------------------------------------

Mutant 4 (``~cpl_valid`` stuck at 1 in ``inv_ready``) stays a listed
survivor. It lets the fence take an invalidation in the same cycle in which
it checks a completion, or while a completion waits for the pass register.
No port-level check can tell it from the design by the interface's rules:

* A completion checked in the cycle in which an invalidation is accepted is
  checked first and is not held by it, which is what the mutant does.
* The invalidation request need only follow the messages that passed the
  fence before the invalidation was accepted. A completion that passes in
  the same cycle may therefore go on TX before or after it.
* A completion that left its walk before the invalidation marked the walk,
  and is checked only after the invalidation was accepted, can still be held.
* When the command port takes an invalidation and when ready rises are
  free.

Every trace of the mutant at the ports is therefore one that the interface
allows for the design. The new fence phases pass with it as well.

Results
-------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 11 s
  PASS  bench        16 of 16 items passed, 114 s
  PASS  coverage     3 of 3 items passed, 157 s
  PASS  mutants      2 of 2 items passed, 373 s
          note: survivor 4 (all): ../../var/cache/mizzen/build/w32/source/rtl/prq_fence.v:148: '~cpl_valid' stuck at 1 in 'side_free & take_allowed & ~cpl_valid', in the logic of u_cmd.inv_ready
  SIGNOFF PARTIAL mizzen_prq_w32_eco (not signed off): 5 passed; not run: gatesim, size, equiv, ...

PARTIAL is the verdict of any run with ``--only``. The level is not signed
off by it. The gate-level runs, equivalence and every layout check were not
run here. The locked bench was not run again on ``tb/`` for this record.

Every run passed. Only the fence run changed in length. Its time and those
of the others vary from run to run with the machine's load, and sign-off
gives 20.5 s for the 12 runs together (23.4 s for the locked bench), under
the 40 s that the bench is allowed.

.. list-table::
   :header-rows: 1

   * - run
     - cycles, locked bench
     - cycles, copy
     - seconds, locked bench
     - seconds, copy
   * - ``test=workload``
     - 15,951
     - 15,951
     - 0.86
     - 0.79
   * - ``test=translate``
     - 146,338
     - 146,338
     - 7.47
     - 6.64
   * - ``test=fence``
     - 25,204
     - 28,131
     - 2.17
     - 1.27
   * - ``test=marked_walk``
     - 1,488
     - 1,488
     - 0.09
     - 0.06
   * - ``test=pages``
     - 42,359
     - 42,359
     - 1.94
     - 1.84
   * - ``test=pages +seed=4``
     - 42,489
     - 42,489
     - 2.09
     - 1.84
   * - ``test=core_reset``
     - 4,934
     - 4,934
     - 0.28
     - 0.25
   * - ``test=reg_reset``
     - 3,011
     - 3,011
     - 0.20
     - 0.16
   * - ``test=regs``
     - 150,233
     - 150,233
     - 6.75
     - 6.36
   * - ``test=stalls +seed=13``
     - 8,188
     - 8,188
     - 0.53
     - 0.41
   * - ``test=random +seed=1``
     - 8,077
     - 8,077
     - 0.43
     - 0.43
   * - ``test=random +seed=14``
     - 7,998
     - 7,998
     - 0.63
     - 0.41
   * - all 12
     - 456,270
     - 459,197
     - 23.4
     - 20.5

.. list-table::
   :header-rows: 1

   * - figure
     - locked bench
     - copy
   * - line coverage
     - 100% (838 of 838)
     - 100% (838 of 838)
   * - branch coverage
     - 99.7% (385 of 386)
     - 99.7% (385 of 386)
   * - mutants caught
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - control mutants caught
     - 19 of 20 (95%)
     - 20 of 20 (100%)
   * - survivors
     - 4, 26, 109
     - 4

The branch not taken is still the then-arm of ``phase_b_addr`` in
``prq_group_tracker``. Mutants 26 and 109 are caught by the fence run, with
the lines quoted above. The rate figures did not change (request and
completion intervals 2.000 cycles, parked-rate interval 1.706 cycles).
