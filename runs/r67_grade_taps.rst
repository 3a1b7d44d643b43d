Runs 67 and 68: the grade's SRAM clock taps, and the crossing's clock limit
============================================================================

Run 66 left release 2.1 unsigned: the grade's own clock check failed on
the clean layout of run 63, where the request records' low tap led its
flops by 44.7 ps at SS against the tap table's 70 (tolerance 25). This
record gives the cause, the grade's new layout (run 67) and its sign-off
(run 68), and what a probe of the register crossing found on the way.

The grade's taps
----------------

The tap stage of the clock tree (``flow/macro_clock.tcl``) tunes the 19
SRAM clock pins one after the other and lets one tree net feed at most
four taps. In run 63 its report at placement
(``4_macro_clock.rpt``) showed the queue store's eight taps, the fence's
four, the completion queue's two and the open-group table's two already
on the root (``clknet_0_clk``) and the three level-2 nets, four on each,
when the request records and the waiter links came last. They were left on
a level-3 net, ``clknet_3_6__f_clk``, 40 ps later than their target at
placement and 28 ps later on global routes, where a tap may move only
20 um.

The grade now lets a tree net feed six taps (``MACRO_TAP_FANOUT = 6`` in
``flow/config_1100.mk``; the other levels keep four and are unchanged).
Run 67 is ``make grade-layout`` at commit b27c6c5:

==========================  ======================  ======================
figure                      run 63 (grade)          run 67 (grade)
==========================  ======================  ======================
records' tree net           ``clknet_3_6__f_clk``   ``clknet_2_2__f_clk``
records at global route     248.2 / 244.7 ps        226.5 / 222.5 ps
(target)                    (219.8 / 219.6)         (221.9 / 221.9)
taps against the table      -25.3 to +4.6 ps        -12.2 to +8.7 ps
record taps (low, high)     44.7, 47.6 ps           71.7, 73.2 ps
``clk`` skew SS / FF        40.5 / 29.2 ps          48.2 / 29.9 ps
``clk`` insertion SS        294.4 ps                298.3 ps
setup at SS (flow, final)   +56.6 ps                +55.4 ps
hold (flow, final)          +10.1 ps                +8.6 ps
cells, area                 72,933, 12,696.9 um2    73,573, 12,756.1 um2
hold buffers                4,031, 2.7%             4,677, 3.1%
ECO stage                   routed check met in     routed check met in
                            round 1                 round 1
==========================  ======================  ======================

Global routing ended with 19 gcell edges over the adjusted capacity and
none short of tracks, and detailed routing with 0 violations. The grade's
own checks passed on run 67 (``make grade-own-checks``): four-state run,
scan shift (16 chains, 19,207 flops), cells (utilization 59.1%, SLVT
11.8%, hold buffers 3.09%) and the clock check, now with every tap within
its tolerance. Release 2.1's views and picture were made again from it
(commit ad3c73d).

A test for the restart handshake
--------------------------------

A control mutant of the register front end (``restart_seen`` never set, so
that the front end does not wait for the restart acknowledge to fall)
survived every bench run. The bench copy now has ``reg_reset_pairs``: a
read of ``Q_BASE_HI`` raised at once after a register reset, a second
register reset at every gap from 0 reg_clk cycles until that read was
acknowledged before it in three gaps, and then a read of ``ID``, a write and
its read-back. It runs after the fence run with ``clk`` at 40 ns
(``+test=fence +then=reg_reset_pairs +then_period_ns=40.0``).

=========================  ======================  ====================================
``clk`` period             fixed crossing          crossing without the wait
=========================  ======================  ====================================
2.0 to 10.0 ns             PASS                    PASS
20 ns                      PASS (gaps 0 to 63)     FAIL at gap 25: ``ID`` read
                                                   0x5EED0019, the earlier write's
                                                   value
40 ns                      PASS (gaps 0 to 123)    FAIL at gap 60
=========================  ======================  ====================================

The function sign-off of the 900 MHz level with the new run
(``make ci-function``, at commit e2ab2ad's bench) passed lock, design,
bench, coverage and mutants: 29 of 30 drawn mutants and 20 of 20 control
mutants caught. Mutant 4 of the fence still survives.

The crossing's clock limit
--------------------------

The documents said that the register rules hold at any ratio of the two
clocks. A random probe of the crossing alone (``tests/crossing_probe.sv``:
a four-phase master, a register file that answers in one cycle, random
register resets of two to six cycles and core resets of two to five) found
otherwise. Each acknowledged read must return a value that its word may
hold; 25 seeds and four mixes of resets at each period:

==============  ====================  =============================
``clk`` period  runs with a wrong     runs with no access
                read                  acknowledged
==============  ====================  =============================
0.5 to 4.0 ns   0 of 1,000            0
4.4 to 14 ns    0 of 600              0
20 ns           4 of 100              4
30 ns           7 of 100              33
40 ns           9 of 100              47
==============  ====================  =============================

In the traces, a register reset that starts while the front end waits for
the acknowledge of the restart that it has just ended reads that
acknowledge still high after the reset. The front end then ends the new
restart at once and takes a request while the core side is still in it, or
while a request toggle of an access that the reset cut is still in the
core side's synchronizer. The core side lowers the acknowledge within four
``clk`` cycles of the restart's end, and the front end reads it again in
the fifth ``reg_clk`` cycle after a reset that starts at once, so the rules
hold while ``clk`` runs at least as fast as ``reg_clk``, with one cycle to
spare for a synchronizer that settles late. The rated clocks leave a ratio
of 3.6 (900 MHz) and 4.4 (grade). A trial that held the core side one more
cycle after its restart did not remove the faults at 30 and 40 ns (15 of
300 runs), since the acknowledge itself is stale. The documents now state
the limit (interface, section Resets), and the RTL is unchanged.

``make crossing-probe`` runs 240 of these runs, ``clk`` from 0.5 to 4.0 ns,
and all pass; ``make crossing-probe-fails`` fails 180 of them on the frozen
RTL's crossing. CI runs both.

The CI of stop 35
-----------------

The CI of the last submission failed: both lanes of ``.ci/run`` made the
fixed RTL copy at once, and each emptied the folder while the other
checked it, so every step failed on a different unit ("changes
rtl/prq_drain.v", "changes rtl/prq_complete.v"). ``.ci/run`` now makes the
fixed RTL and bench copies before the lanes start (commit e158dbc); on a
clean clone with an empty HOME it then passed 12 of 12 steps.

Run 68: the grade's sign-off
----------------------------

Run 68 is ``make grade-signoff SIGNOFF_ARGS=--record`` on run 67's layout
(commit ad3c73d, with the bench copy of commit e2ab2ad), 2,984 s at six
threads. It ended in SIGNOFF PASS with 31 checks passed (antenna, levels
and record not applicable) and wrote the grade's rows of
``runs/signoff.csv``. The faults item passed 3 of 3: the grade's own clock
check now passes on the clean layout and fails on the planted fault. The
grade's own checks and ``release-2.1-check`` passed after it.

==========================  ======================  ======================
figure                      run 66 (run 63's)       run 68 (run 67's)
==========================  ======================  ======================
verdict                     SIGNOFF FAIL on faults  SIGNOFF PASS
worst setup at SS           +59.2 ps                +56.1 ps, ``cmd_data[11]``
                                                    into the command skid
worst hold at FF            +9.6 ps                 +6.1 ps, completion
                                                    queue store write data
power at TT, workload       98.00 mW                98.04 mW
static drop VDD / VSS       2.09 / 1.77%            2.09 / 1.77%
mutants caught              29 of 30, 19 of 20      29 of 30, 20 of 20
                            control                 control
``clk`` port skew at SS     --                      12.1 ps (limit 45.5)
==========================  ======================  ======================

Sign-off's DRC drew 87 of the die's 435 windows. Mutant 4 of the fence
survives, as at every level.
