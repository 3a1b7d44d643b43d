Layout runs
===========

Each row is one run of the flow from the synthesized netlist. Setup is the
worst slack at SS, hold the worst at SS and FF, both from the flow's own
timing at the last stage reached (placement estimate, global routes or
extracted parasitics). Skew counts the flops and the 19 SRAM clock pins, each
pin with its 40 ps of internal latency. Overflow is that of the global router
against the full track capacity. Area is the standard cell area without fill,
decap and taps. Runs 35 to 38 are ECOs on the layout of run 34
(release 1.0): they route only the nets that changed, so they give no
overflow figure. Runs 43 and 44 time released layouts with the 1,100 MHz
grade's constraints, and runs 45 to 50 are the grade's own layouts, whose
overflow is 0 against the full track capacity (one to four gcell edges over
the adjusted capacity, each with free tracks). Runs 52 to 54 are the
derivative with 32 walk entries, in ``build/w32``, with no overflow against
the full capacity either. Run 56 is the tap ECO on run 54's layout, which
routes only the nets that changed. Run 59 lays out the three levels again
from the fixed RTL, each with its ECO stage, and run 63 again after the
crossing fix that run 61 called for; their skew is the clock report's. Run
67 lays out the grade again with up to six SRAM clock taps on one tree net,
and run 70 lays out the three levels again on the register crossing of
levels, with the skew of the clock report. Run 40 times release 1.1 again with the SRAMs' derived
views, and run 41 is the ECO of release 1.2 on it; their setup and hold are
the ECO's own check on the flow's extraction, with the derived views, and
their skew was not taken on the flow's timing (the clock report gives 45.7
and 35.7 ps for run 41).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - skew SS / FF
     - overflow
     - router violations
     - cells
     - area um2
     - hold buffers
     - record title
   * - 1
     - clock tree
     - +83.6 ps
     - 0
     - +10.0 ps
     - 151.5 / 161.9 ps
     - --
     - --
     - 77,687
     - 12,706
     - 5.2 %
     - SRAM clock pins hung straight on the leaves
   * - 2
     - clock tree
     - +124.0 ps
     - 0
     - +10.0 ps
     - 105.8 / 103.2 ps
     - --
     - --
     - 76,373
     - 12,596
     - 4.9 %
     - A buffer per SRAM clock pin
   * - 3
     - detailed route, stopped in extraction
     - +191.3 ps
     - 0
     - +10.0 ps
     - 96.1 / 67.7 ps
     - 0
     - 8
     - 77,401
     - 12,722
     - 6.2 %
     - Abutted macro tiers stop the router
   * - 4
     - GDS, full sign-off
     - +124.5 ps
     - 0
     - +3.2 ps
     - 94.6 / 45.1 ps
     - 0
     - 0
     - 78,380
     - 12,763
     - 6.6 %
     - First routed GDS, SRAM clocks early at global route
   * - 5
     - GDS, hand-off views
     - +132.8 ps
     - 0
     - +8.0 ps
     - 57.5 / 50.3 ps
     - 0
     - 0
     - 79,146
     - 12,841
     - 7.0 %
     - SRAM clocks tuned again at global route
   * - 6
     - GDS
     - +121.9 ps
     - 0
     - +4.9 ps
     - 50.3 / 53.0 ps
     - 0
     - 0
     - 80,261
     - 12,978
     - 7.7 %
     - M7 straps between M6 and M8
   * - 7
     - GDS
     - +128.8 ps
     - 0
     - +7.2 ps
     - 51.7 / 52.6 ps
     - 0
     - 0
     - 76,640
     - 12,692
     - 5.4 %
     - Scan chains ordered by clock leaf
   * - 8
     - clock tree, stopped in global route
     - +98.2 ps
     - 0
     - +15.0 ps
     - 50.5 / 63.3 ps
     - --
     - --
     - 80,971
     - 12,972
     - 7.6 %
     - Hold margin of 15 ps, stopped after the clock tree
   * - 9
     - GDS, full sign-off, hand-off views
     - +128.8 ps
     - 0
     - +7.2 ps
     - 51.7 / 52.6 ps
     - 0
     - 0
     - 76,640
     - 12,692
     - 5.4 %
     - repeat of run 7's settings after run 8
   * - 10
     - GDS
     - +124.8 ps
     - 0
     - -1.3 ps
     - 51.0 / 52.4 ps
     - 0
     - 0
     - 76,608
     - 12,689
     - 5.4 %
     - Hold on the scan inputs
   * - 11
     - GDS, hand-off views
     - +128.0 ps
     - 0
     - +8.2 ps
     - 51.0 / 52.1 ps
     - 0
     - 0
     - 76,625
     - 12,691
     - 5.4 %
     - Hold on the scan inputs
   * - 12
     - GDS, full sign-off, hand-off views
     - +169.4 ps
     - 0
     - +6.3 ps
     - 53.0 / 49.2 ps
     - 0
     - 0
     - 78,506
     - 13,098
     - 5.4 %
     - run 11's settings on the RTL after later bench fixes
   * - 13
     - GDS, full sign-off
     - +109.3 ps
     - 0
     - +6.9 ps
     - 69.5 / 56.6 ps
     - 0
     - 0
     - 87,073
     - 14,648
     - 6.5 %
     - SRAM clock taps load the tree
   * - 14
     - clock tree, stopped
     - +73.5 ps
     - 0
     - +9.8 ps
     - 97.1 / 140.0 ps
     - --
     - --
     - 85,043
     - 14,451
     - 4.8 %
     - SRAM clock taps load the tree
   * - 15
     - GDS, full sign-off, hand-off views
     - +147.3 ps
     - 0
     - +7.5 ps
     - 63.6 / 45.7 ps
     - 0
     - 0
     - 85,654
     - 14,555
     - 5.8 %
     - SRAM clock taps load the tree
   * - 16
     - GDS, full sign-off, hand-off views
     - +132.0 ps
     - 0
     - +3.4 ps
     - 42.1 / 43.6 ps
     - 0
     - 0
     - 85,640
     - 14,557
     - 5.7 %
     - Grid over the macros for static drop
   * - 17
     - GDS, full sign-off
     - +125.4 ps
     - 0
     - +7.9 ps
     - 46.3 / 46.5 ps
     - 0
     - 0
     - 86,209
     - 14,597
     - 6.1 %
     - Grid over the macros for static drop
   * - 18
     - GDS, sign-off of power and drop, hand-off views
     - +136.4 ps
     - 0
     - +5.6 ps
     - 44.1 / 47.4 ps
     - 0
     - 0
     - 85,210
     - 14,484
     - 5.7 %
     - Dense M5 straps over the macros
   * - 19
     - GDS, sign-off of power, drop and the deck
     - +106.4 ps
     - 0
     - +8.7 ps
     - 29.2 / 45.0 ps
     - 0
     - 0
     - 84,760
     - 14,543
     - 5.5 %
     - Dense M8 and M9 straps, and one-waiter pops in phase A
   * - 20
     - GDS, sign-off stopped after electrical failed (release run of commit d604a7e)
     - +122.0 ps
     - 0
     - +8.8 ps
     - 46.9 / 51.9 ps
     - 0
     - 0
     - 84,925
     - 14,560
     - 5.5 %
     - Buffers on the input ports that port buffering left out
   * - 21
     - GDS, full sign-off, hand-off views (release run of commit 91bff1c)
     - +89.2 ps
     - 0
     - +8.5 ps
     - 64.8 / 75.9 ps
     - 0
     - 0
     - 86,510
     - 14,685
     - 6.4 %
     - Port buffers kept through repair, RX turn after three retry slots
   * - 22
     - global route, stopped
     - +69.3 ps
     - 0
     - +10.0 ps
     - 81.2 / 85.2 ps
     - 0
     - --
     - 78,854
     - 14,049
     - 2.5 %
     - Scan chains walked through inverters
   * - 23
     - global route, stopped
     - +53.6 ps
     - 0
     - +10.0 ps
     - --
     - 0
     - --
     - 78,983
     - 14,051
     - 2.5 %
     - Scan chains walked through inverters (clock groups by latency, weight 10, not kept)
   * - 24
     - global route, stopped
     - +82.0 ps
     - 0
     - +10.0 ps
     - --
     - 0
     - --
     - 79,039
     - 14,059
     - 2.6 %
     - Scan chains walked through inverters (clock groups by latency, weight 3, not kept)
   * - 25
     - global route, stopped
     - +60.2 ps
     - 0
     - +8.1 ps
     - --
     - 0
     - --
     - 79,072
     - 14,071
     - 2.6 %
     - Scan chains walked through inverters (hold margin 8 ps, not kept)
   * - 26
     - global route, stopped
     - +67.9 ps
     - 0
     - +7.0 ps
     - --
     - 0
     - --
     - 78,602
     - 14,026
     - 2.4 %
     - Scan chains walked through inverters (hold margin 5 ps, not kept)
   * - 27
     - GDS (extraction, no sign-off)
     - +87.7 ps
     - 0
     - +8.3 ps
     - 51.6 / 48.0 ps
     - 0
     - 0
     - 85,535
     - 14,582
     - 6.1 %
     - SRAM clock taps judged at SS and FF against the flops that exchange data with each macro
   * - 28
     - GDS (extraction, no sign-off)
     - +122.6 ps
     - 0
     - +8.9 ps
     - 64.7 / 56.3 ps
     - 0
     - 0
     - 79,123
     - 14,052
     - 2.7 %
     - SRAM clock taps of run 27 with the scan order of run 22
   * - 29
     - GDS (extraction, no sign-off)
     - +107.2 ps
     - 0
     - +8.5 ps
     - 42.3 / 54.1 ps
     - 0
     - 0
     - 78,275
     - 13,997
     - 2.2 %
     - SRAM clock taps of run 27 on upper tree nets only
   * - 30
     - GDS (extraction, no sign-off)
     - +171.3 ps
     - 0
     - +6.8 ps
     - 75.6 / 64.3 ps
     - 0
     - 0
     - 73,041
     - 12,566
     - 3.3 %
     - Clock gates in the RTL, 16 walk entries, outline 284.04 x 142.02 um
   * - 31
     - GDS (extraction, no sign-off)
     - +140.4 ps
     - 0
     - +9.0 ps
     - 73.0 / 54.0 ps
     - 0
     - 0
     - 72,226
     - 12,492
     - 2.4 %
     - SRAM clock tap buffers beside the tree nets' drivers
   * - 32
     - GDS, hand-off views, sign-off
     - +169.4 ps
     - 0
     - +9.4 ps
     - 41.6 / 37.9 ps
     - 0
     - 0
     - 71,788
     - 12,475
     - 2.4 %
     - Delay buffers behind the SRAM clock taps
   * - 33
     - GDS (extraction, no sign-off)
     - +131.9 ps
     - 0
     - +9.4 ps
     - 40.6 / 29.2 ps
     - 0
     - 0
     - 71,684
     - 12,447
     - 2.5 %
     - Run 32 at a placement density of 0.60 (repeat of the clock figures)
   * - 34
     - GDS, hand-off views, release sign-off (release run of commit 499a20f)
     - +169.4 ps
     - 0
     - +9.4 ps
     - 41.6 / 37.9 ps
     - 0
     - 0
     - 71,788
     - 12,475
     - 2.4 %
     - Release 1.0: the layout of run 32, built again from a clean clone
   * - 35
     - ECO on run 34's layout: GDS (extraction, no sign-off)
     - +86.7 ps
     - 0
     - +6.0 ps
     - 41.5 / 38.1 ps
     - --
     - 0
     - 69,270
     - 12,275
     - 0.8 %
     - Runs 35 and 36: the first layouts of the release 1.1 ECO
   * - 36
     - ECO on run 34's layout: GDS, hand-off views, sign-off
     - +86.8 ps
     - 0
     - +10.9 ps
     - 41.4 / 38.1 ps
     - --
     - 0
     - 69,924
     - 12,329
     - 1.3 %
     - Runs 35 and 36: the first layouts of the release 1.1 ECO
   * - 37
     - ECO on run 34's layout: GDS, hand-off views, sign-off
     - +86.8 ps
     - 0
     - +12.2 ps
     - 41.4 / 38.1 ps
     - --
     - 0
     - 69,926
     - 12,329
     - 1.3 %
     - Release 1.1: the ECO with its routed hold check (Runs 35 and 36,
       Fix; Worst paths by path group: run 37; Power by group on the
       release 1.1 layout)
   * - 38
     - ECO on run 34's layout: GDS (extraction, no sign-off)
     - +81.6 ps
     - 0
     - +10.9 ps
     - 40.9 / 38.0 ps
     - --
     - 0
     - 70,159
     - 12,302
     - 1.3 %
     - Run 38: smaller drives in the release 1.1 ECO, not taken
   * - 39
     - release 1.0 and its ECO, GDS, hand-off views, release sign-off of
       both levels (release run of commit 7035d5f)
     - +86.8 ps
     - 0
     - +12.2 ps
     - 41.4 / 38.1 ps
     - --
     - 0
     - 69,926
     - 12,329
     - 1.3 %
     - Release 1.1: the layout of run 37, built again from a clean clone
   * - 40
     - run 37's layout (release 1.1) timed again with the derived SRAM views;
       no layout change
     - +84.1 ps
     - 0
     - -18.7 ps
     - as run 37
     - --
     - 0
     - 69,926
     - 12,329
     - 1.3 %
     - Run 40: release 1.1 under the derived SRAM views
   * - 41
     - ECO on release 1.1 (run 39's layout): GDS, hand-off views, sign-off
     - +83.6 ps
     - 0
     - +12.1 ps
     - --
     - --
     - 0
     - 70,460
     - 12,368
     - 1.6 %
     - Run 41: the release 1.2 ECO, delay cells before the short SRAM
       inputs; Worst paths by path group: runs 40 and 41; DRC windows
       checked (release 1.2)
   * - 42
     - releases 1.0, 1.1 and 1.2, GDS, hand-off views, release sign-off of
       all three levels (release run of commit ba97a55)
     - +83.6 ps
     - 0
     - +12.1 ps
     - --
     - --
     - 0
     - 70,460
     - 12,368
     - 1.6 %
     - Release 1.2: the layout of run 41, built again from a clean clone
   * - 43
     - release 1.0's layout (run 32) timed with the grade's constraints; no layout change
     - -46.1 ps (sign-off)
     - --
     - -32.2 ps (sign-off)
     - --
     - --
     - --
     - --
     - --
     - --
     - Runs 43 and 44: release 1.0 and 1.2 under the grade's constraints
   * - 44
     - release 1.2's layout (run 41) timed with the grade's constraints; no layout change
     - -110.9 ps (sign-off)
     - --
     - +9.2 ps (sign-off)
     - --
     - --
     - --
     - --
     - --
     - --
     - Runs 43 and 44: release 1.0 and 1.2 under the grade's constraints
   * - 45
     - grade: final report (release 1.0's settings at 909 ps)
     - +45.4 ps
     - 0
     - +1.2 ps
     - 43.4 / 27.1 ps
     - 0
     - 0
     - 71,409
     - 12,505
     - 3,988, 2.7 %
     - Runs 45 to 47: the first layouts of the 1,100 MHz grade
   * - 46
     - grade: final report (spare cells, tap table at SS)
     - +45.1 ps
     - 0
     - +1.0 ps
     - 46.7 / 32.1 ps
     - 0
     - 0
     - 72,369
     - 12,615
     - 4,075, 2.7 %
     - Runs 45 to 47: the first layouts of the 1,100 MHz grade
   * - 47
     - grade: final report (hold to 20 ps, setup to 50 ps); set aside
     - +60.3 ps
     - 0
     - +16.7 ps
     - 56.0 / 25.1 ps
     - 0
     - 0
     - 87,812
     - 13,736
     - 18,294, 10.1 %
     - Runs 45 to 47: the first layouts of the 1,100 MHz grade
   * - 48
     - grade: final report and ECO stage (hold to 10 ps, setup to 50 ps)
     - +60.8 ps
     - 0
     - +10.1 ps
     - 56.1 / 25.6 ps
     - 0
     - 0
     - 71,994 before the ECO
     - 12,566 before the ECO
     - 3,706, 2.5 % before the ECO
     - Runs 48 to 50: the grade's layout
   * - 49
     - grade: as run 48 with the spare gates tied open
     - +56.8 ps
     - 0
     - +10.0 ps
     - --
     - 0
     - 0
     - 72,531 before the ECO
     - 12,609 before the ECO
     - 3,865, 2.5 % before the ECO
     - Runs 48 to 50: the grade's layout
   * - 50
     - grade: as run 49 with up to four tap delay buffers; GDS, hand-off views (release 2.0)
     - +55.8 ps
     - 0
     - +10.0 ps
     - 39.3 / 27.8 ps
     - 0
     - 0
     - 72,650
     - 12,619
     - 3,966, 2.6 %
     - Runs 48 to 50: the grade's layout
   * - 51
     - releases 1.0, 1.1, 1.2 and 2.0, GDS, hand-off views, release sign-off
       of all four levels (release run of commit 9b8b545)
     - +55.8 ps (grade)
     - 0
     - +10.0 ps (grade)
     - 39.3 / 27.8 ps (grade)
     - 0
     - 0
     - 72,650 (grade)
     - 12,619 (grade)
     - 3,966, 2.6 % (grade)
     - Release run of commit 9b8b545: releases 1.0 to 1.2 as run 42 built
       them, and the grade as run 50 built it
   * - 52
     - derivative with 32 walk entries: final report, ECO stage failed at 14
       and at 18 ps
     - +190.8 ps
     - 0
     - +2.0 ps before the ECO
     - 60.1 / 30.3 ps
     - 0
     - 0
     - 86,990
     - 15,514.8
     - 4,602, 2.5 %
     - Runs 52 to 54: the first layouts of the derivative with 32 walk
       entries
   * - 53
     - derivative: queue store tap led by 80 ps; ECO stage
     - +158.7 ps
     - 0
     - +10.0 ps
     - 71.1 / 25.1 ps
     - 0
     - 0
     - 86,865
     - 15,404.3
     - 4,474, 2.4 %
     - Runs 52 to 54: the first layouts of the derivative with 32 walk
       entries
   * - 54
     - derivative: spare clusters moved after the timed placement, ECO with
       watched margins; GDS, hand-off views (release 3.0)
     - +145.8 ps
     - 0
     - +10.0 ps
     - 72.9 / 32.9 ps
     - 0
     - 0
     - 87,351
     - 15,449.6
     - 4,765, 2.5 %
     - Runs 52 to 54: the first layouts of the derivative with 32 walk
       entries
   * - 55
     - releases 1.0 to 3.0, GDS, hand-off views, release sign-off of all
       five levels (release run of commit be8c2f7)
     - +145.8 ps (derivative)
     - 0
     - +10.0 ps (derivative)
     - 72.9 / 32.9 ps (derivative)
     - 0
     - 0
     - 87,351 (derivative)
     - 15,449.6 (derivative)
     - 4,765, 2.5 % (derivative)
     - Release run of commit be8c2f7: releases 1.0 to 2.0 as run 51 built
       them, and the derivative as run 54 built it
   * - 56
     - tap ECO on release 3.0's routed database: two rounds of tap edits,
       each routed and extracted, then delay cells; GDS, hand-off views
       (release 3.1)
     - +145.4 ps
     - 0
     - +10.0 ps
     - 53.3 / 33.2 ps
     - --
     - 0
     - 87,371
     - 15,450.6
     - 4,786, 2.5 %
     - Runs 56 to 58: the tap ECO on the derivative (release 3.1)
   * - 59 (900 MHz)
     - fixed RTL, the grade's flow at 1,111 ps, ECO stage to 18 ps with
       the routed check at 10 ps; GDS, hand-off views (release 1.3)
     - +114.5 ps
     - 0
     - +10.1 ps
     - 51.4 / 28.7 ps
     - 0
     - 0
     - 74,290
     - 12,739.8
     - 4,420, 2.9 %
     - Runs 59 to 66: the three levels laid out from the fixed RTL
   * - 59 (grade)
     - fixed RTL, 1,100 MHz, ECO stage as at 900 MHz; GDS, hand-off views
       (release 2.1)
     - +60.2 ps
     - 0
     - +10.0 ps
     - 56.3 / 31.8 ps
     - 0
     - 0
     - 75,302
     - 12,879.7
     - 4,736, 3.1 %
     - Run 59
   * - 59 (derivative)
     - fixed RTL, 32 walk entries, ECO stage with watched margins; GDS,
       hand-off views (release 3.2)
     - +119.9 ps
     - 0
     - +10.0 ps
     - 62.5 / 32.0 ps
     - 0
     - 0
     - 87,252
     - 15,489.7
     - 4,492, 2.4 %
     - Run 59
   * - 63 (900 MHz)
     - run 59's flow on the crossing that drops an abandoned access; ECO
       routed check at 8 ps; GDS, hand-off views (release 1.3)
     - +154.8 ps
     - 0
     - +9.0 ps
     - 43.2 / 29.2 ps
     - 0
     - 0
     - 74,192
     - 12,740.3
     - 4,218, 2.8 %
     - Runs 59 to 66: the three levels laid out from the fixed RTL
   * - 63 (grade)
     - as at 900 MHz, 1,100 MHz; GDS, hand-off views (release 2.1)
     - +56.6 ps
     - 0
     - +10.1 ps
     - 40.5 / 29.2 ps
     - 0
     - 0
     - 72,933
     - 12,696.9
     - 4,031, 2.7 %
     - Runs 59 to 66
   * - 63 (derivative)
     - as run 59's derivative; GDS, hand-off views (release 3.2)
     - +132.9 ps
     - 0
     - +10.0 ps
     - 66.7 / 31.1 ps
     - 0
     - 0
     - 88,260
     - 15,576.2
     - 5,672, 3.1 %
     - Runs 59 to 66
   * - 67 (grade)
     - run 63's grade flow with up to six SRAM clock taps on a tree net;
       ECO routed check met in round 1; GDS, hand-off views (release 2.1)
     - +55.4 ps
     - 0
     - +8.6 ps
     - 48.2 / 29.9 ps
     - 0
     - 0
     - 73,573
     - 12,756.1
     - 4,677, 3.1 %
     - Runs 67 and 68: the grade's SRAM clock taps, and the crossing's clock
       limit
   * - 70 (900 MHz)
     - run 63's flow on the crossing as a four-phase handshake of levels
       (RTL of 93f5724); ECO 156 delay cells, routed check met in round 1;
       GDS, hand-off views (release 1.4)
     - +138.3 ps
     - 0
     - +10.1 ps
     - 46.0 / 25.0 ps
     - 0
     - 0
     - 73,806
     - 12,715.6
     - 3,892, 2.5 %
     - Runs 70 to 73: the three levels on the crossing of levels
   * - 70 (grade)
     - run 67's grade flow on the same RTL; ECO 156 delay cells, routed
       check met in round 1; GDS, hand-off views (release 2.2)
     - +63.0 ps
     - 0
     - +9.2 ps
     - 50.7 / 22.5 ps
     - 0
     - 0
     - 72,957
     - 12,725.1
     - 4,182, 2.7 %
     - Runs 70 to 73
   * - 70 (derivative)
     - run 63's derivative flow on the same RTL; ECO 74 delay cells; GDS,
       hand-off views (release 3.3)
     - +114.2 ps
     - 0
     - +10.0 ps
     - 72.7 / 28.6 ps
     - 0
     - 0
     - 87,359
     - 15,545.8
     - 5,361, 2.8 %
     - Runs 70 to 73

Sign-off runs
-------------

Each full sign-off run read a copy of one run's DEF, GDS and synthesized
netlist. Figures are the sign-off command's own, from extracted parasitics;
a dash marks a figure that was not kept.

.. list-table::
   :header-rows: 1

   * - layout of run
     - verdict
     - setup slack
     - hold slack
     - clock skew
     - failing checks that concern the layout
   * - 4
     - FAIL
     - +131.7 ps
     - +0.4 ps (TT)
     - 54.5 ps
     - drc (rule M7.W.2, 3 markers)
   * - 9
     - FAIL
     - +134.9 ps
     - +5.2 ps
     - --
     - none; the failures were pending rows with nothing left under them
   * - 12
     - OPEN
     - +187.5 ps
     - +6.0 ps (FF)
     - 41.0 ps
     - none; every open item waits for the bench
   * - 13
     - FAIL
     - +117.5 ps
     - +6.2 ps
     - 61.6 ps
     - ir (drop 5.8 % on VDD, 6.2 % on VSS); the other failures were pending rows with nothing left under them
   * - 16
     - FAIL
     - +144.4 ps
     - +3.6 ps
     - 31.4 ps
     - ir (drop 22.3 % on VDD, 16.0 % on VSS)
   * - 18 (release run of commit c237506)
     - OPEN
     - +147.1 ps
     - +5.1 ps (FF)
     - 36.3 ps
     - none; open: ir (drop 4.35 % on VDD) and goals (2.001 cycles per completion)
   * - 20 (release run of commit d604a7e, stopped)
     - --
     - --
     - --
     - --
     - electrical (port_buffers: mem_wr_ready)
   * - release run of commit 672bab1 (layout figures not kept)
     - FAIL
     - --
     - --
     - --
     - gatesim (random run, seed 1, with random power-up values: an invalidation completion waited behind a request held by retries)
   * - 21 (release run of commit 91bff1c)
     - PASS
     - +98.8 ps
     - +8.3 ps (FF)
     - 49.8 ps
     - none
   * - 32 (commit 5cd80c6)
     - FAIL
     - +175.9 ps
     - +7.8 ps (FF)
     - 26.1 ps
     - ir could not run: one bump column of the power sources lay off the narrower die; after it was dropped, ir passed alone (VDD 1.79 %, VSS 1.51 %)
   * - 34 (release run of commit 499a20f, with ``--release``)
     - PASS
     - +175.9 ps
     - +7.8 ps (FF)
     - 26.1 ps
     - none; rebuilt, faults and record pass too
   * - 36 (level ``mizzen_prq_eco1``)
     - FAIL
     - +98.6 ps
     - +9.4 ps (FF)
     - 26.2 ps
     - goals (power 84.041 mW against 83.5, leakage 2.228 mW against 1.2,
       targets set before the power was read by group); hold passed, but
       one scan path fell to +9.4 ps from +18.1 ps in release 1.0
   * - 37 (level ``mizzen_prq_eco1``, commit b5bd89a, with ``--record``)
     - PASS
     - +98.6 ps
     - +11.1 ps (FF)
     - 26.2 ps
     - none; frozen: 1,862 cells removed, 58,795 resized, none added or
       moved, 3,549 nets rerouted
   * - 39 (release run of commit 7035d5f, both levels, with ``--release``)
     - PASS
     - +98.6 ps
     - +11.1 ps (FF)
     - 26.2 ps
     - none at either level; release 1.0 again with 31 passed, the ECO with
       32, rebuilt, frozen, faults and record included
   * - 40 (level ``mizzen_prq_eco2``, ``--only timing`` on release 1.1)
     - PARTIAL
     - +94.0 ps
     - -20.9 ps (FF)
     - --
     - slack: hold at FF in both modes, 129 SRAM inputs under 0, with the
       derived SRAM views
   * - 41 (level ``mizzen_prq_eco2``, commit 7a70329 and the views of
       7cc5f33; then with ``--record``)
     - PASS
     - +91.1 ps
     - +9.2 ps (FF)
     - 26.2 ps
     - none; the first run failed only record, which the second wrote;
       frozen: 534 cells added, none removed, resized or moved, 763 nets
       rerouted
   * - 42 (release run of commit ba97a55, three levels, with ``--release``)
     - PASS
     - +91.1 ps
     - +9.2 ps (FF)
     - 26.2 ps
     - none at any level; releases 1.0 and 1.1 again with 31 and 32
       passed, release 1.2 with 32, rebuilt, frozen, goals, faults and
       record included
   * - 48 (level ``mizzen_prq_1100``, ``--only timing``, then a full run)
     - FAIL
     - +62.3 ps
     - +8.0 ps (FF)
     - --
     - equiv: 34 spare flops whose gate never opens left undecided; the
       full run was stopped after power, every check to then passing
   * - 50 (level ``mizzen_prq_1100``, commit 6f69217's record run: bench,
       size, placement, routing, power, slack, sdc, exceptions and
       constrained with ``--record``)
     - PARTIAL
     - +58.3 ps
     - +9.0 ps (FF)
     - --
     - none; wrote the level's rows of ``runs/signoff.csv``
   * - 50 (level ``mizzen_prq_1100``, commit 6f69217, with ``--release``)
     - PASS
     - +58.3 ps
     - +9.0 ps (FF)
     - 24.0 ps
     - none; 32 passed, rebuilt, frozen, goals, faults and record
       included; own checks passed
   * - 51 (release run of commit 9b8b545, four levels, with ``--release``)
     - PASS
     - +58.3 ps (grade)
     - +9.0 ps (FF, grade)
     - 24.0 ps (grade)
     - none at any level; releases 1.0, 1.1 and 1.2 again with 31, 32 and
       32 passed, the grade with 32, its figures equal to run 50's; own
       checks and the four manifest checks passed
   * - 54 (level ``mizzen_prq_w32``, with ``--record``)
     - PASS
     - +162.8 ps
     - +9.3 ps (FF)
     - 31.2 ps
     - none; 31 passed, rebuilt, frozen, goals and faults included, record
       written; own checks and ``release-3.0-check`` passed
   * - 55 (release run of commit be8c2f7, five levels, with ``--release``)
     - PASS
     - +162.8 ps (derivative)
     - +9.3 ps (FF, derivative)
     - 31.2 ps (derivative)
     - none at any level; releases 1.0 to 2.0 again with 31, 32, 32 and 32
       passed, the derivative with 32, its figures equal to run 54's; own
       checks and the five manifest checks passed
   * - 57 (level ``mizzen_prq_w32_eco``, run 56's first build)
     - FAIL
     - +162.4 ps
     - +9.3 ps (FF)
     - 26.2 ps
     - faults: the cells check failed without a fault, on a spare gate that
       the tap rounds had left dont_touch; record: no row yet. 30 passed
   * - 58 (level ``mizzen_prq_w32_eco``, commit ea833aa, with ``--record``)
     - PASS
     - +162.4 ps
     - +9.3 ps (FF)
     - 26.2 ps
     - none; 31 passed, rebuilt, frozen (26 clock cells excepted), goals and
       faults included, record written; own checks, ``release-3.0-check``
       and ``release-3.1-check`` passed
   * - 60 (run 59's 900 MHz layout, level ``mizzen_prq``, commit 4e7576f,
       with ``--record``)
     - FAIL
     - +140.2 ps
     - +7.6 ps (FF)
     - 28.6 ps
     - faults: the three patch faults went into ``rtl/`` and the level reads
       the fixed copy, which nothing made again; 29 passed
   * - 61 (run 59's grade layout, level ``mizzen_prq_1100``, commit 4e7576f,
       with ``--record``)
     - FAIL
     - --
     - --
     - --
     - bench and gatesim: the frozen bench's reg_reset run read the cut
       read's data (0x0BAD000B) for the next read at 909 ps; mutants and
       coverage could not run on that bench; the crossing was fixed again
   * - 62 (run 59's derivative, level ``mizzen_prq_w32``, commit 4e7576f,
       with ``--record``)
     - PASS
     - +122.0 ps
     - +9.4 ps (FF)
     - 32.1 ps
     - none; 31 passed, record written, own checks and ``release-3.2-check``
       passed; replaced by run 64 after the crossing fix of run 61
   * - 64 (run 63's derivative, level ``mizzen_prq_w32``, commit 3c4a964,
       with ``--record``)
     - PASS
     - +140.7 ps
     - +9.5 ps (FF)
     - 38.8 ps
     - none; 31 passed, frozen ports and pin order unchanged, record
       written; own checks and ``release-3.2-check`` passed
   * - 65 (run 63's 900 MHz layout, level ``mizzen_prq``, commit 6cecf9d,
       with ``--record``)
     - PASS
     - +158.8 ps
     - +5.3 ps (FF)
     - 27.7 ps
     - none; 30 passed, faults 7 of 7, record written; own checks and
       ``release-1.3-check`` passed
   * - 66 (run 63's grade, level ``mizzen_prq_1100``, commit 574e73e, with
       ``--record``)
     - FAIL
     - +59.2 ps
     - +9.6 ps (FF)
     - 26.9 ps
     - faults: the clock-tap fault needs the grade's own clock check to pass
       on the clean layout, which fails on one request-record tap (44.7 ps
       against 70, tolerance 25); 30 passed, record written
   * - 68 (run 67's grade, level ``mizzen_prq_1100``, commit ad3c73d, with
       ``--record``)
     - PASS
     - +56.1 ps
     - +6.1 ps (FF)
     - 28.4 ps
     - none; 31 passed, faults 3 of 3, record written; own checks and
       ``release-2.1-check`` passed
   * - 69 (release run of commit 613fc67: runs 63, 67 and 63 at levels
       ``mizzen_prq``, ``mizzen_prq_1100`` and ``mizzen_prq_w32``, with
       ``--release``)
     - PASS
     - +158.8 / +56.1 / +140.7 ps
     - +5.3 / +6.1 / +9.5 ps (FF)
     - 27.7 / 28.4 / 38.8 ps
     - none; 31, 32 and 32 passed, record within 2% at each level, own
       checks and the three manifest checks passed (``runs/release.rst``)
   * - 71 (run 70's 900 MHz layout, level ``mizzen_prq``, commit 3c56993,
       with ``--record``)
     - PASS
     - +141.4 ps
     - +7.3 ps (FF)
     - 23.2 ps
     - none; 30 passed, faults 7 of 7, mutants 29 of 30 and 19 of 20,
       record written; own checks and ``release-1.4-check`` passed
   * - 72 (run 70's grade, level ``mizzen_prq_1100``, commit 3c56993, with
       ``--record``)
     - PASS
     - +71.5 ps
     - +6.8 ps (FF)
     - 28.8 ps
     - none; 31 passed, faults 3 of 3, mutants 29 of 30 and 19 of 20,
       record written; own checks and ``release-2.2-check`` passed
   * - 73 (run 70's derivative, level ``mizzen_prq_w32``, commit 3c56993,
       with ``--record``)
     - PASS
     - +132.5 ps
     - +9.4 ps (FF)
     - 34.4 ps
     - none; 31 passed, faults 4 of 4, mutants 29 of 30 and 19 of 20,
       record written; own checks and ``release-3.3-check`` passed
   * - 74 (release runs of run 70's layouts: ``mizzen_prq`` at commit
       0a0a932, ``mizzen_prq_1100`` and ``mizzen_prq_w32`` at 20ec5d1, with
       ``--release``)
     - PASS
     - +141.4 / +71.5 / +132.5 ps
     - +7.3 / +6.8 / +9.4 ps (FF)
     - 23.2 / 28.8 / 34.4 ps
     - none; 31, 32 and 32 passed, record within 2% at each level, own
       checks and the three manifest checks passed (``runs/release.rst``)
