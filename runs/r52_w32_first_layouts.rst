Runs 52 to 54: the first layouts of the derivative with 32 walk entries
=======================================================================

Runs 52 to 54 are ``make w32-layout`` from the derivative's RTL copy
(``make w32-rtl``: release 1.0's RTL with ``WALK_ENTRIES`` at 32), each a
whole flow from synthesis, or from the stage whose inputs changed, to the
routed database after the ECO stage, in ``build/w32`` at six threads. The
layout itself (synthesis to detailed route) took about ten minutes, and the
ECO stage four to eight more.

Synthesis by unit
-----------------

The derivative was synthesized with the block's script at 1,111 ps and the
SRAMs' derived views. A synthesis of release 1.0's RTL with the same script
and views (16 entries) is given beside it. Cells, flops and area are the
standard cells of the units report, without the 17 macros (9,996.3 um2).

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 16
     - cells at 32
     - flops at 16
     - flops at 32
     - area at 32 (um2)
   * - ``u_walk_match``
     - 13,566
     - 22,214
     - 5,286
     - 8,358
     - 4,156.1
   * - ``u_walker_if``
     - 2,918
     - 5,234
     - 1,778
     - 3,362
     - 1,229.4
   * - ``u_fence``
     - 10,339
     - 10,436
     - 2,883
     - 2,883
     - 1,585.9
   * - ``u_regs``
     - 8,984
     - 9,067
     - 3,137
     - 3,137
     - 1,407.8
   * - ``u_group_tracker``
     - 9,767
     - 9,508
     - 1,679
     - 1,679
     - 1,277.0
   * - ``u_drain``
     - 7,401
     - 7,414
     - 1,340
     - 1,340
     - 1,033.9
   * - the other eight units and the top
     - 11,951
     - 10,172
     - 2,847
     - 2,847
     - 1,476.4
   * - total
     - 62,926
     - 74,045
     - 18,950
     - 23,606
     - 12,166.5

The plan sized the derivative at about 73,000 cells, 23,600 flops and
12,100 um2 (Mizzen-PRQ specification, section Walk table size). Synthesis
gave 1.4% more cells, the planned flops and 0.5% more area. Nearly all of
the growth lies in the walk match (+8,648 cells, against about +6,300
planned) and the walker interface (+2,316 cells, against about +3,300
planned). The outline step gave a die of 299.16 x 149.58 um at 52.0%
(12,166.5 um2 of cells, 98.7 um2 of spare cells, 9,996.3 um2 of macros), one
row under the largest die that the limits allow (299.70 x 149.85 um).

First placement
---------------

Run 52's first timed placement (``3_3_place_gp.odb``) was timed by ``make
w32-cones PATHS_SPEF_SS=placement CONE_NAMED=flow/named_paths_w32.tcl
PATHS_TIMER='$(PNR)'``: wires estimated as the flow estimates them, ideal
clocks, the SRAMs' derived views (their 40 ps of internal clock latency
counted), func mode at SS. No group had a failing endpoint.

.. list-table::
   :header-rows: 1

   * - group or named path
     - worst setup slack (ps)
     - depth, main cause
   * - request records into the walk table (retry compare), ``sram2reg``
     - +71.0
     - 14 cells, SRAM access (284 ps), into ``u_walk_match/link_pending_addr``
   * - walk match key compare, ingress stage into the walk table, ``reg2reg``
     - +61.4
     - 15 cells, logic depth
   * - walk match priority, into the pick
     - +198.8
     - 23 cells, fan-out (16)
   * - request records into the park-list gate
     - +150.9
     - 14 cells, SRAM access
   * - walk response to TX, response register onwards
     - +531.9
     - 10 cells
   * - walk response to TX, TX beat to the port
     - +448.4
     - 2 cells
   * - fence loop, into the fence's flops
     - +225.8
     - 19 cells, fan-out (19)
   * - drain staged write address
     - +158.8
     - 19 cells, fan-out (21)
   * - open-group table, input cone (``reg2sram``)
     - +182.8
     - 17 cells, logic depth
   * - open-group table, read cone
     - +211.7
     - 16 cells, SRAM access
   * - ``sram2sram``
     - +341.1
     - fence store to fence store

The limiter that the plan named is the worst SRAM path, 16 ps over the
SRAM groups' 55 ps bar with ideal clocks, and the key compare of the walk
match is the worst path of all. Both end in the same register
(``link_pending_addr``), the waiter link of a hit. Once the clock tree was
built (records led by their taps, the walk table's flops later than the
records), the records path had +179.5 ps after the clock tree and +199.7 ps
at global route, and every group had more than 150 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS (flow)
     - hold WNS (FF, flow)
     - skew SS / FF
     - cells
     - hold buffers
     - result
   * - 52
     - first layout: tap table with the records at 70 ps and the other
       SRAMs at 45 to 55 ps; ECO stage at its 14 ps, then at 18 ps
     - +190.8 ps
     - +2.0 ps before the ECO
     - 60.1 / 30.3 ps
     - 86,990
     - 4,602, 2.5%
     - the ECO stage failed twice
   * - 53
     - the queue store leads by 80 ps
     - +158.7 ps
     - +10.0 ps
     - 71.1 / 25.1 ps
     - 86,865
     - 4,474, 2.4%
     - ECO converged in round 2; spare clusters up to 213 um off
   * - 54
     - spare clusters moved to their units after the timed placement
     - +145.8 ps
     - +10.0 ps
     - 72.9 / 32.9 ps
     - 86,960 (cells check; the flow report counts 87,351)
     - +10.0 psBUF
     - ECO converged in round 3 with watched inputs held to their margins; clusters within 12.7 um of their places; hand-off views of release 3.0

Run 52
------

Global route had no overflow (two gcell edges at 100% on M4 and M6, a
tightest spot at (124, 74) um of 110%) and setup +181.1 ps with hold at the
10 ps margin, so the layout was routed: zero router violations. Routed,
hold at FF was +2.0 ps, on a write data pin of the queue store. The ECO
stage then failed: each of its four rounds left write data pins of one
queue store macro (``u_queue_store/g_pair[1].g_word[0]``) under 12 ps and
worse than before the stage. The delay cells for the upper tier of the
queue store find rows only below the macro tiers, up to 86 um from their
pins, and their routed delay fell short of the estimate by up to 10 ps.
Choosing the cells to 18 ps in place of 14 ps failed the same way: the
rounds asked 19.5 to 22.5 ps for those pins and they still routed at 9.5 to
11.9 ps::

  hold watch: func_FF u_queue_store/g_pair[1].g_word[0].u_sram.u_macro/wd_in[13] at 9.54 ps, chosen to 22.5 ps from now on
  eco: FAIL routed hold paths still fell under the margin after 4 rounds

Run 53
------

The queue store's lead went from 55 to 80 ps, which moves its clock pins
earlier and gives each of its input hold paths the difference at SS and
about two thirds of it at FF. Its inputs had setup to spare (+190 ps at
global route in run 52). Hold at FF then needed 51 delay cells before 43
pins, and the ECO's second round found every routed hold path at its
margin. The spare-cell drift table of the routed layout (``make
w32-spare-drift``) showed the walker interface's clusters 169 and 213 um
and the record allocator's 139 um from where they were placed: they are
placed after the first placement and stitched into the scan chains there,
and the timed placement drew them along their chains.

Run 54
------

After the timed placement, each spare cluster is now shifted whole to the
centre of its unit's share as that placement left it (``SPARE_RECENTRE``,
``flow/spare_recentre.tcl``), by whole sites and pairs of rows so that the
cells keep their rows' orientation. The largest shift was 138.2 um, and on
the routed layout no cluster lies more than 12.7 um from where it was put
(run 53: 213.3 um). Setup at global route fell from +153.8 to +134.1 ps,
since the spare flops stay in the scan chains that were stitched before the
move.

The ECO stage failed once more: a scan input of the walk table
(``u_walk_match/park_list[451]/SI``), at 11.75 ps before the stage, routed
at 11.61 ps in every round. The stage caps the target of a cell's input at
its slack before the stage, so the margin that the routed checks raised for
it never gave it a cell. With ``ECO2_WATCHED_MARGIN`` the derivative holds
such inputs to the raised margin (releases 1.2 and 2.0 keep the cap), and
the stage converged in round 3 with 60 delay cells before 46 pins.

The clock check of the routed layout (``make w32-clock-check``, part of the
hand-off views) passed at both corners, but the skew of ``clk`` at SS is
79.9 ps against the limit of 80 ps, latency counted: from the queue store's
``g_pair[2].g_word[0]`` clock pin (241.1 ps with its internal latency) to a
spare flop (321.0 ps). That tap leads by 97.9 ps against the table's 80, the
largest stray of the routed taps (+17.9 ps). The records lead by 52.3 and
52.4 ps against the table's 70 (-17.7 ps), which keeps them more than 12 ps
beyond their 40 ps of internal latency. Every tap lies within the check's
25 ps of the table. Retuning the taps after routing was not tried.

Run 54's layout is the one signed off as level ``mizzen_prq_w32`` and handed
off as release 3.0 (``handoff/release-3.0``, layout of commit 19d9856).
