Runs 56 to 58: the tap ECO on the derivative (release 3.1)
==========================================================

Release 3.0's ``clk`` skew at SS was 80.0 ps in its clock report, against
the limit of 80. The early end was the queue store macro
``g_pair[2].g_word[0]`` at 241.1 ps (its tap 17.9 ps ahead of the table's
80 ps of lead), and the late end a spare flop at 321.0 ps behind its spare
gate. Routing had moved the taps by -23.9 to +17.9 ps from where they were
tuned on global routes. Run 56 is ``make w32-taps`` on release 3.0's routed
database, in ``build/w32`` at six threads, and runs 57 and 58 are the
level's sign-off.

Measure
-------

``make w32-taps-measure`` timed release 3.0 with sign-off's parasitics
(SS.spef at SS, FF.spef at FF). The taps read up to 4.8 ps apart from the
flow's extraction, which the rounds and the project's clock check use:

.. list-table:: Lead error of release 3.0's taps at SS, ps
   :header-rows: 1

   * - SRAM clock pin
     - sign-off's parasitics
     - flow's extraction
   * - queue store g_pair[3].g_word[1]
     - -6.5
     - -5.0
   * - queue store g_pair[3].g_word[0]
     - -6.1
     - -4.5
   * - queue store g_pair[2].g_word[1]
     - -1.9
     - +1.2
   * - queue store g_pair[2].g_word[0]
     - +14.7
     - +17.9
   * - queue store g_pair[1].g_word[1]
     - -2.5
     - -1.8
   * - queue store g_pair[1].g_word[0]
     - -8.2
     - -3.4
   * - queue store g_pair[0].g_word[1]
     - -12.8
     - -11.2
   * - queue store g_pair[0].g_word[0]
     - -28.3
     - -23.9
   * - open-group table lo
     - -0.1
     - +3.6
   * - open-group table hi
     - -8.7
     - -5.6
   * - fence store lo wclk
     - -12.4
     - -10.3
   * - fence store lo rclk
     - +3.1
     - +6.3
   * - fence store hi wclk
     - +14.0
     - +15.6
   * - fence store hi rclk
     - -5.2
     - -3.2
   * - completion queue lo
     - +2.6
     - +4.2
   * - completion queue hi
     - +4.4
     - +6.3
   * - request records low
     - -18.5
     - -17.6
   * - request records high
     - -18.7
     - -17.7
   * - waiter links
     - -1.1
     - -0.3

The latest flops at SS with sign-off's parasitics were the spare flops of
``spare_walk_match_6`` at 319.6 ps, then the walk match's key registers at
315.3 ps and the ingress stage at 313.0 ps. The flow's extraction puts them
at 321.0, 317.6 and 314.3 ps.

Rounds
------

Each round times every SRAM clock pin and the read data and inputs of each
(``eco/taps_round.tcl``), aims each tap that lies more than 5 ps from its
table 3 ps to the side its tightest paths need, edits the tap's own branch,
legalizes the edited cells alone, routes the changed nets incrementally and
extracts in a flow variant of its own. For every tap the tightest margin was
input hold at FF (14.9 to 28.3 ps against 10), so every moved tap aimed at
more lead. The queue stores set the early end, so they aimed at 82.5 ps,
under the early cap of 84 ps.

Round 1 resized eight branches and, where sizes could not give enough lead,
fed the tap buffer from the tree net one stage earlier: the queue store
``g_pair[0].g_word[0]`` from ``clknet_1_0__f_clk`` to ``clknet_0_clk``, and
both request records from ``clknet_3_4__f_clk`` to ``clknet_1_1__f_clk``.
The spare gate ``spare_walk_match_6_gate``, whose flops were the latest
sinks at 320.1 ps, took its clock from ``clknet_leaf_83_clk``, one buffer
earlier. The buffer it left (``clkbuf_leaf_123_clk``) drove nothing else
and was removed. Skew at SS fell to 75.3 ps. A tree stage is about 20 ps at
SS, so the three re-fed taps overshot, to 16.1 to 17.7 ps over their table.
Round 2 sized those three branches and two others on their routed wires,
and left skew at SS at 59.2 ps with every tap within 5.1 ps of its table.
Round 3 found no miss and ended the rounds::

  taps: round 1 starts with 8 misses, skew 80.0 ps at SS and 33.7 ps at FF
  taps: round 2 starts with 4 misses, skew 75.3 ps at SS and 31.5 ps at FF
  taps: round 3 starts with 0 misses, skew 59.2 ps at SS and 31.2 ps at FF
  taps: taps_r2 meets every target after 2 rounds

.. list-table:: Lead error against the tap table at SS, ps (flow's extraction)
   :header-rows: 1

   * - SRAM clock pin
     - table
     - release 3.0
     - after round 1
     - after round 2
     - release 3.1
     - rounds' edits
   * - queue store g_pair[3].g_word[1]
     - 80
     - -5.0
     - +3.9
     - +2.5
     - +2.4
     - 1: sizes
   * - queue store g_pair[3].g_word[0]
     - 80
     - -4.5
     - -1.3
     - -2.7
     - -2.8
     - none
   * - queue store g_pair[2].g_word[1]
     - 80
     - +1.2
     - +4.9
     - -4.8
     - -5.1
     - 2: sizes
   * - queue store g_pair[2].g_word[0]
     - 80
     - +17.9
     - +6.9
     - +1.3
     - +1.3
     - 1: sizes; 2: sizes
   * - queue store g_pair[1].g_word[1]
     - 80
     - -1.8
     - -1.0
     - -1.1
     - -1.1
     - none
   * - queue store g_pair[1].g_word[0]
     - 80
     - -3.4
     - -2.8
     - -2.8
     - -2.8
     - none
   * - queue store g_pair[0].g_word[1]
     - 80
     - -11.2
     - +1.1
     - +0.8
     - +0.8
     - 1: sizes
   * - queue store g_pair[0].g_word[0]
     - 80
     - -23.9
     - +17.7
     - -0.8
     - -0.8
     - 1: tap one stage earlier; 2: sizes
   * - open-group table lo
     - 45
     - +3.6
     - +3.9
     - +3.1
     - +3.1
     - none
   * - open-group table hi
     - 45
     - -5.6
     - +1.1
     - +0.3
     - +0.3
     - 1: sizes
   * - fence store lo wclk
     - 55
     - -10.3
     - +2.3
     - +1.8
     - +1.8
     - 1: sizes
   * - fence store lo rclk
     - 55
     - +6.3
     - +1.5
     - +0.7
     - +0.7
     - 1: sizes
   * - fence store hi wclk
     - 55
     - +15.6
     - +1.6
     - +0.8
     - +0.8
     - 1: sizes
   * - fence store hi rclk
     - 55
     - -3.2
     - -3.1
     - -3.1
     - -3.1
     - none
   * - completion queue lo
     - 55
     - +4.2
     - +2.5
     - +2.9
     - +2.9
     - none
   * - completion queue hi
     - 55
     - +6.3
     - +0.2
     - +0.6
     - +0.6
     - 1: sizes
   * - request records low
     - 70
     - -17.6
     - +16.6
     - +1.4
     - +1.4
     - 1: tap one stage earlier; 2: sizes
   * - request records high
     - 70
     - -17.7
     - +16.1
     - +2.2
     - +2.2
     - 1: tap one stage earlier; 2: sizes
   * - waiter links
     - 55
     - -0.3
     - -0.7
     - +0.6
     - +0.6
     - none

The queue store ``g_pair[2].g_word[1]`` went from +1.2 to -5.1 ps without
an edit of its own: its tap hangs on ``clknet_0_clk``, which the re-fed tap
of ``g_pair[0].g_word[0]`` now loads too. The extra loads on the trunk nets
also moved some flop groups later: the fence's latest flop from 313.3 to
317.6 ps and the ingress stage from 314.3 to 318.6 ps, now the latest sink.
The spare flops end at 315.8 ps.

.. list-table:: Worst slack of each tap's paths, ps (flow's extraction, constraints' derates)
   :header-rows: 1

   * - SRAM clock pin
     - read setup SS, 3.0 / 3.1
     - input setup SS, 3.0 / 3.1
     - input hold FF, 3.0 / 3.1
     - input hold SS, 3.0 / 3.1
   * - queue store g_pair[3].g_word[1]
     - 541.0 / 549.2
     - 261.6 / 254.5
     - 18.1 / 20.1
     - 102.3 / 127.2
   * - queue store g_pair[3].g_word[0]
     - 527.3 / 529.4
     - 260.7 / 259.0
     - 19.1 / 20.6
     - 116.6 / 117.7
   * - queue store g_pair[2].g_word[1]
     - 546.3 / 540.0
     - 230.0 / 231.6
     - 18.7 / 18.0
     - 104.6 / 110.4
   * - queue store g_pair[2].g_word[0]
     - 564.7 / 547.7
     - 214.2 / 226.7
     - 23.1 / 18.1
     - 126.8 / 107.6
   * - queue store g_pair[1].g_word[1]
     - 542.8 / 544.2
     - 227.7 / 226.0
     - 28.3 / 23.0
     - 112.3 / 112.8
   * - queue store g_pair[1].g_word[0]
     - 525.0 / 526.4
     - 228.9 / 227.3
     - 20.6 / 21.0
     - 115.6 / 116.1
   * - queue store g_pair[0].g_word[1]
     - 527.6 / 541.0
     - 222.0 / 210.1
     - 14.9 / 18.8
     - 99.7 / 112.0
   * - queue store g_pair[0].g_word[0]
     - 520.5 / 537.7
     - 233.9 / 204.5
     - 19.2 / 25.5
     - 118.3 / 134.3
   * - open-group table lo
     - 218.8 / 217.4
     - 154.9 / 153.6
     - 23.1 / 23.7
     - 128.2 / 128.6
   * - open-group table hi
     - 670.4 / 676.2
     - 163.0 / 155.9
     - 20.4 / 21.0
     - 133.3 / 139.0
   * - fence store lo wclk
     - - / -
     - 315.7 / 304.7
     - 18.3 / 23.0
     - 124.6 / 136.3
   * - fence store lo rclk
     - 311.8 / 305.7
     - 244.7 / 250.4
     - 22.4 / 21.6
     - 126.3 / 129.6
   * - fence store hi wclk
     - - / -
     - 293.3 / 307.5
     - 28.3 / 21.2
     - 119.4 / 103.9
   * - fence store hi rclk
     - 545.2 / 544.8
     - 259.1 / 258.2
     - 18.1 / 20.0
     - 124.4 / 132.6
   * - completion queue lo
     - 680.2 / 678.6
     - 223.5 / 224.3
     - 22.6 / 21.4
     - 129.1 / 127.5
   * - completion queue hi
     - 672.4 / 666.2
     - 222.1 / 227.5
     - 21.0 / 18.4
     - 124.0 / 117.7
   * - request records low
     - 162.4 / 181.9
     - 321.9 / 304.8
     - 19.8 / 24.1
     - 121.9 / 134.5
   * - request records high
     - 170.5 / 191.1
     - 322.5 / 305.4
     - 18.1 / 28.1
     - 102.3 / 123.7
   * - waiter links
     - 578.6 / 578.8
     - 203.2 / 201.0
     - 18.0 / 19.6
     - 108.0 / 116.5

Release 1.2's delay-cell stage (``make w32-taps-hold``) then ran on the last
round's layout, holding each SRAM input to its slack in release 3.0 up to
the 18 ps that it chooses to. It found 12 SRAM inputs whose hold had fallen
and 5 scan inputs in the walk match that the changed trunk nets had taken
to 2.0 to 9.7 ps at FF, and after two routed checks put 21 delay cells
before 17 pins. Its routed hold on the flow's timing is 10.0 ps at FF and
29.4 ps at SS, and setup 145.4 ps at SS.

The layout was built again from commit 9299a40 with empty ECO folders,
after the fix below: the rounds took 1.5 minutes and the delay-cell stage
with the GDS 1.3 minutes, and the GDS (dates zeroed), SPEF and netlist
hashed as the first build's.

Sign-off
--------

Run 57, ``make w32-taps-signoff`` on run 56, ended SIGNOFF FAIL with 30
checks passed. Two items failed:

* faults: the cells check failed on the layout without a fault, because the
  tap rounds had left ``spare_walk_match_6_gate`` dont_touch, which would
  stop the tree builder at it. The rounds now keep each cell's dont_touch
  as they find it (commit 9299a40), and the rebuilt layout is the same.
* record: the level had no row in ``runs/signoff.csv`` yet.

Run 58 is the same sign-off with ``--record`` on the rebuilt layout. Run 58 ended SIGNOFF PASS with 31
checks passed (antenna and levels not applicable, record written), and the
project's own checks passed: the four-state run, scan shift of 16 chains
and 23,680 flops with the 74 spare flops, the cells check (SLVT 0.6%, hold
buffers 2.55% of the area) and the clock check with the level's 8 ps window
and 70 ps at SS. ``make release-3.0-check`` passed on the start and ``make
release-3.1-check`` on the result::

  SIGNOFF PASS mizzen_prq_w32_eco: 31 passed; not applicable: antenna, levels, record
  PASS  frozen       8 of 8 items passed, 303 s
          note: placement: frozen.except allows 6 changes
          note: clock_tree: frozen.except allows 26 changes
  PASS  faults       5 of 5 items passed, 209 s
  clock check: PASS at slow, clk skew 59.2 insertion 318.6 ps, reg_clk skew 7.3 insertion 101.1 ps
  clock check: PASS at fast, clk skew 31.2 insertion 200.5 ps, reg_clk skew 4.6 insertion 58.4 ps

Sign-off's figures against release 3.0's (run 54): setup +162.4 ps
(+162.8), hold +9.3 ps at FF (the same scan shift endpoint), power
86.30 mW at TT (86.28), leakage 2.35 mW, static drop 1.79% (1.79%), cells
21 added, 1 removed, 24 resized and 5 moved, 141 nets rerouted, and
sign-off's own skew figure, registers only, 26.2 ps (31.2). Its timing by
path group is in ``runs/paths_run58.rst`` (``make w32-paths`` on the
sign-off database and parasitics).

With sign-off's parasitics the taps of release 3.1 read within -8.1 and
+1.6 ps of the table (``make w32-taps-measure`` on run 58's parasitics).
The queue store ``g_pair[2].g_word[1]`` is at -8.1 ps there, 0.1 ps outside
the window, and at -5.1 ps in the flow's extraction, which the rounds and
the clock check read. The rounds stop at the 8 ps window; they do not
move a tap that drifted within it after its own round.

Not run
-------

The six-level release run of release 3.1 was not run. ``make macro-timing``
and the spare drift table were not run on release 3.1; the ECO moves no
spare cell.

