Runs 70 to 73: the register crossing as a four-phase handshake of levels
=========================================================================

Releases 1.3, 2.1 and 3.2 carried a register crossing that a register reset
could make repeat the last register access. This record gives the cause,
the tests that show it, the mend in the fixed RTL (commit 93f5724), the
three new layouts (run 70, releases 1.4, 2.2 and 3.3) and their sign-off
runs 71 to 73.

The defect
----------

The crossing of the previous fix carried each access as a request toggle
and a done toggle. A register reset cleared the request toggle and raised
the restart level in the same ``reg_clk`` edge, and the core side took the
two through separate two-flop synchronizers. It started an access when
``(request_sync ^ done_toggle) & ~busy & ~restart_sync``. After an odd
number of accesses since the last restart both toggles were 1. A
synchronizer passes a change after two or three edges, depending on where
the edge falls and how its first stage resolves, so the request
synchronizer could pass its fall a cycle before the restart synchronizer
passed its rise. In that cycle the core side saw a new request and
performed the held access, the last one, again. After a clear of
``Q_STATUS``'s overflow bit and a later drop, the repeated clear lost the
drop's overflow bit. In simulation both synchronizers always move in the
same cycle, and no bench run showed it.

A model that shows it
---------------------

``tests/prq_sync_random.v`` replaces the synchronizer wrapper in
simulation: its first stage takes a change one edge late at random, so each
change passes after two or three edges. With it:

=====================================  ==================  =====================
check                                  previous crossing   crossing of levels
=====================================  ==================  =====================
``reg_reset_clear``, three seeds, 40   overflow bit lost   0 lost in each run
rounds each (20 after an odd number    in 5, 6 and 6       (four seeds, and two
of accesses)                           rounds              at 32 walk entries)
crossing probe, 240 runs, ``clk`` 0.5  240 fail (the core  240 pass
to 4.0 ns                              side performs an
                                       access again)
crossing probe with the synchronizer   240 pass            240 pass
as written
bench's register runs (``regs``,       --                  all pass
``reg_reset``, ``core_reset``,
``stalls`` with their sweeps)
=====================================  ==================  =====================

``reg_reset_clear`` fills queue 1 (a ring of two slots and 64 descriptors
in the store), lets a request of a new single-request group drop and set
the overflow bit, and then, in 40 rounds, writes 1 to ``Q_STATUS`` of queue
1 as the last access after an odd or an even number of accesses since the
last register reset, lets a second request drop, resets the register front
end for two to four ``reg_clk`` cycles from a random point of a cycle, and
reads ``Q_STATUS``: the overflow bit must be set. It follows the ``regs``
run at every level. The probe now also numbers each access in address bits
9:3 and fails when the core side performs an access that is not the next
one raised (once more only after a core reset), and it starts with both
resets high, as the block powers up.

The mend
--------

The access now crosses as a four-phase handshake of a request level and a
done level, both at rest at zero. A register reset can only lower the
request level, and a falling request never starts an access. The restart
holds a start back and clears nothing, so an access that meets it is
performed once whichever synchronized level arrives first; its acknowledge
rises only while the core side is at rest (request level low, no access in
progress, done level low). The done level keeps its value through a core
reset, as the done toggle did. The front end takes the next access when
both levels are back at zero; in the probe this cost no throughput (342
accesses acknowledged in 20,000 ``reg_clk`` cycles at ``clk`` 1.111 ns,
seed 3, with either crossing). The reset outcomes of the
interface are unchanged.

The clock limit stays. With ``clk`` beyond it, 20 runs of the probe at each
of three periods with each synchronizer (40 runs a period):

==============  ==========  ======================  =========================
``clk`` period  runs that   runs with a wrong read  runs in which an access
                fail                                was performed again
==============  ==========  ======================  =========================
8 ns            0 of 40     0                       0
20 ns           5 of 40     2                       0
40 ns           21 of 40    17                      1
==============  ==========  ======================  =========================

The other failing runs acknowledged no access at all: at 150 register
resets per thousand ``reg_clk`` cycles, the restart handshake with a slow
``clk`` outlasts the time between resets. The restart acknowledge of an
ended restart can still be high when a new reset starts, as before, and
the interface keeps the limit ``clk`` at least as fast as ``reg_clk``.

Run 70: the three layouts
-------------------------

``make signoff-layouts`` at the RTL and scripts of commit 93f5724, each
level with its ECO stage, in the build folder of the earlier layouts
(synthesis and every layout stage ran again, since the RTL changed). The
outlines, pins, tap tables and settings are those of runs 63 and 67, and
the three abstracts are identical to those of releases 1.3, 2.1 and 3.2.

==========================  ======================  ======================  ======================
figure                      900 MHz (1.4)           grade (2.2)             derivative (3.3)
==========================  ======================  ======================  ======================
cells at synthesis          63,293                  61,320                  74,298
setup at SS (flow, final)   +138.3 ps               +63.0 ps                +114.2 ps
hold at FF (flow, final)    +10.1 ps                +9.2 ps                 +10.0 ps
ECO stage                   156 delay cells         156 delay cells         74 delay cells
                            before 128 pins         before 136 pins         before 69 pins
cells, area                 73,806, 12,715.6 um2    72,957, 12,725.1 um2    87,359, 15,545.8 um2
``clk`` skew SS / FF        46.0 / 25.0 ps          50.7 / 22.5 ps          72.7 / 28.6 ps
taps against the table      -17.0 to +11.4 ps       -10.4 to +7.8 ps        -11.7 to +13.0 ps
least port margin at SS     173.1 ps (RX in)        103.0 ps (write in)     184.0 ps (RX in)
global route, gcell edges   7                       15                      26
over adjusted capacity
detailed route violations   0                       0                       0
==========================  ======================  ======================  ======================

Every gcell edge over the adjusted capacity had free tracks.

The 900 MHz level's request record taps lead by 55.5 and 53.0 ps against
the table's 70, within the clock report's 25 ps (in run 63 every tap was
within -8.6 to +6.8 ps of the table). The grade's SLVT share fell from 11.7% (run 67) to 2.8%.

Runs 71 to 73: sign-off
-----------------------

Each level's full sign-off with ``--record`` on run 70's layout, its own
checks (four-state run, scan shift, cells, clock) and its manifest check:
``make signoff-first SIGNOFF_ARGS=--record`` (900 MHz, then the grade) and
``make signoff-other SIGNOFF_ARGS=--record`` (the derivative) side by side,
at commit 3c56993, eight and six threads.

==========================  ======================  ======================  ======================
figure                      run 71, 900 MHz (1.4)   run 72, grade (2.2)     run 73, derivative
==========================  ======================  ======================  ======================
verdict                     SIGNOFF PASS, 30        SIGNOFF PASS, 31        SIGNOFF PASS, 31
                            passed                  passed                  passed
setup at SS                 +141.4 ps               +71.5 ps                +132.5 ps
hold at FF                  +7.3 ps                 +6.8 ps                 +9.4 ps
clock skew (sign-off's)     23.2 ps                 28.8 ps                 34.4 ps
power at TT, workload       85.08 mW                98.23 mW                86.62 mW
static drop VDD / VSS       1.77 / 1.50%            2.09 / 1.77%            1.79 / 1.53%
workload cycles             15,843                  16,028                  15,843
mutants caught              29 of 30, control       29 of 30, control       29 of 30, control
                            19 of 20                19 of 20                19 of 20
faults                      7 of 7                  3 of 3                  4 of 4
own checks                  pass; scan 16 chains,   pass; 19,207 flops,     pass; 23,871 flops,
                            19,207 flops, cells     cells 59.0%, SLVT       cells 59.9%, SLVT
                            58.8%, SLVT 0.6%        2.8%                    0.5%
manifest check              ``release-1.4-check``   ``release-2.2-check``   ``release-3.3-check``
                            passed                  passed                  passed
==========================  ======================  ======================  ======================

The survivors are mutant 4 of the fence, as before, and the control mutant
that never sets ``restart_seen`` (108 at 16 walk entries, 107 at 32), which
``reg_reset_pairs`` at 40 ns had caught on the crossing of toggles. On the
crossing of levels that wait only delays the first access after a register
reset while ``clk`` is at least as fast as ``reg_clk``. A probe of the
mutated crossing (``restart_seen`` never set) against the crossing as
built, 24 runs at each period (0.5, 1.111, 2.0, 4.0, 8.0, 20 and 40 ns) and
synchronizer:

================  =======================  =======================
``clk`` period    crossing as built        ``restart_seen`` never set
================  =======================  =======================
0.5 to 8.0 ns     240 of 240 pass          240 of 240 pass
20 ns, as         24 of 24 pass            24 of 24 pass
written
20 ns, random     18 of 24 pass            3 of 24 pass
synchronizer
40 ns             23 of 48 pass            22 of 48 pass
================  =======================  =======================

In ``reg_reset_pairs`` the mutant only has the first read after the reset
acknowledged sooner (at ``clk`` 8 ns, within 23 gaps instead of 31), and
both pass from 8 to 60 ns. No rule of the interface bounds that delay, so
the bench has no test that tells the mutant apart within the clock limit,
and it stays a listed survivor.

Run 74: release runs
--------------------

Each level's sign-off with the release bars, own checks and manifest check,
on run 70's layouts in the same build folder, after runs 71 to 73 had
written the record: SIGNOFF PASS for ``mizzen_prq`` (31 passed, at commit
0a0a932), ``mizzen_prq_1100`` and ``mizzen_prq_w32`` (32 passed each, at
commit 20ec5d1). The record item passed at each level, 23 of 23 figures
within 2% of ``runs/signoff.csv``, and the main figures equal those of runs
71 to 73. Mizzen-PRQ release runs gives the run in full.

After run 74, the comment of the bench copy's ``reg_reset_pairs`` run was
corrected: it said that the front end's wait for the restart acknowledge
decides that run's outcome, which the crossing of levels no longer makes
true. No line of code changed, and CI's function sign-off ran the bench copy
with it.
