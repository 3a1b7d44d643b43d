Runs 43 and 44: releases 1.0 and 1.2 under the grade's constraints
===================================================================

Before any cone of the 1,100 MHz grade was chosen, the layouts of release 1.0
(run 32) and release 1.2 (run 41) were timed with the grade's constraints
(``constraints/func_1100.sdc``, clk at 909 ps) and the SRAMs' derived views,
each mode at SS and FF, as sign-off times them. Both layouts were rebuilt
from their frozen scripts in a clean clone at eight threads, and the rebuilt
release 1.0 is identical to the one that the current Makefile builds (same
floorplan, placement and final DEF and netlist hashes). This is also the
first time release 1.0 was timed on the derived views.

What was run
------------

* ``signoff run signoff/mizzen_prq_1100.toml --only timing -D layout=...``
  on each layout (run 43: release 1.0, run 44: release 1.2).
* ``make paths`` and ``make cones FUNC_SDC=constraints/func_1100.sdc`` on
  sign-off's database and parasitics of each run. ``make cones``
  (``flow/cone_report.tcl``) groups each path group's failing setup
  endpoints by start and end bank, lists the 20 worst banks of a group with
  the cells in the worst endpoint's fan-in, the depth and the main cause of
  the worst path, and times the paths that the timing budget names
  (``flow/named_paths.tcl``). The cause is SRAM access where an SRAM's read
  is the largest delay, fan-out where a net on the path drives 16 pins or
  more, wire length where start and end lie 100 um or more apart, and logic
  depth otherwise. The report stopped twice while it was written (a port
  endpoint and bracketed names that it could not find), and now stops with
  a message on an endpoint it cannot find.

Sign-off's verdicts
-------------------

Excerpt of the two runs' output::

  run 43  FAIL  slack  31 of 36 items passed
    fail setup/func/SS: -0.046149 ns, u_complete/u_record_low.u_macro/rd_out[42] to u_walk_match/u_park_write_gate.u_icg/ENA; 56 of 39598 endpoints miss
    fail hold/func/FF: -0.03224 ns, u_group_tracker/enq_desc[55]$_DFF_P_/QN to u_queue_store/g_pair[1].g_word[0].u_sram.u_macro/wd_in[55]; 262 of 39521 endpoints miss
    (hold fails alike in shift mode, and at TT by -9.9 ps on 15 endpoints)
  run 44  FAIL  slack  34 of 36 items passed
    fail setup/func/SS: -0.11085 ns, u_complete/u_record_low.u_macro/rd_out[23] to u_walk_match/u_park_write_gate.u_icg/ENA; 3322 of 39598 endpoints miss
    fail output_setup/func/SS: -0.052996 ns, u_core_reset.stage2$_DFF_P_/QN to rx_ready; 1 of 638 endpoints miss

Release 1.0's hold misses are the SRAM inputs that release 1.2's ECO mended
(run record *Run 40: release 1.1 under the derived SRAM views*); they do not
depend on the clock period.

By path group, setup at SS
--------------------------

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0, worst (ps)
     - failing endpoints
     - release 1.2, worst (ps)
     - failing endpoints
   * - input to register
     - -18.2
     - 2
     - -94.2
     - 347
   * - register to register
     - -26.1
     - 10
     - -103.4
     - 2,929
   * - register to output
     - +28.6
     - 0
     - -53.0
     - 1
   * - SRAM read data to register
     - -46.1
     - 44
     - -110.9
     - 919
   * - register to SRAM inputs
     - +39.8
     - 0
     - -100.3
     - 60
   * - SRAM to SRAM
     - +157.4
     - 0
     - +126.3
     - 0
   * - crossings, scan
     - +405.8 and more
     - 0
     - +416.8 and more
     - 0

Release 1.2 is far slower because release 1.1's recovery swapped 58,795
cells to RVT where the 1.111 ns clock left room (runs 36 and 37). Release
1.0, with low-threshold cells and no swaps, is the nearer start.

Failing cones of release 1.0
----------------------------

.. list-table::
   :header-rows: 1

   * - start
     - end
     - endpoints
     - cells in fan-in
     - depth
     - slack (ps)
     - cause
   * - ``u_complete/u_record_low``
     - ``u_walk_match/u_park_write_gate``
     - 1
     - 4,613
     - 14
     - -46.1
     - SRAM access (284 ps)
   * - ``u_complete/u_record_low``
     - ``u_walk_match/u_append_gate``
     - 1
     - 4,559
     - 14
     - -28.8
     - SRAM access
   * - ``u_complete/u_record_low``
     - ``u_walk_match/entry_valid``
     - 15
     - 6,459
     - 16
     - -27.6
     - SRAM access
   * - ``u_drain/burst_tail``
     - ``u_drain/stage_addr``
     - 3
     - 683
     - 30
     - -26.1
     - logic depth (the 59-bit address sum)
   * - ``u_drain/burst_queue``
     - ``u_drain/burst_room``
     - 5
     - 2,288
     - 30
     - -24.6
     - logic depth
   * - ``u_complete/u_record_*``
     - eight of the walk table's head gates, ``entry_head``,
       ``entry_head_attr``
     - 1 to 13 each
     - 2,602 to 2,766
     - 11 to 14
     - -18.7 to -3.2
     - SRAM access
   * - ``mem_wr_ready``
     - ``u_drain/u_first_gate``, ``u_second_gate``
     - 1 each
     - 23, 19
     - 6, 5
     - -18.2, -2.8
     - logic depth (the port's 500 ps leaves 374 ps inside)
   * - ``u_ingress/stage``
     - ``u_group_tracker/state_lo``
     - 1
     - 3,779
     - 22
     - -3.2
     - fan-out (47)
   * - ``u_group_tracker/state_lo``
     - ``u_group_tracker/state_hi``
     - 1
     - 3,355
     - 22
     - -1.9
     - fan-out (16)

In release 1.2 the same cones fail by 60 to 110 ps, with about 180 cones in
the register groups; the report lists the worst 20 of each group.

Named paths
-----------

.. list-table::
   :header-rows: 1

   * - path
     - release 1.0 (ps)
     - release 1.2 (ps)
   * - fence loop, completion into the fence's flops (``tail_ptr``,
       ``held_count``)
     - +21.4
     - -94.1
   * - walk response to TX, response register into the walk table
     - +333.5
     - +153.9
   * - walk response to TX, TX beat to the port
     - +267.9
     - +210.0
   * - ``mem_wr_ready`` into the drain's first clock gate
     - -18.2
     - -94.2
   * - ``rx_ready`` from the core reset synchronizer
     - +28.6
     - -53.0
   * - open-group table, input cone
     - +39.8
     - -57.4
   * - open-group table, read cone
     - +8.7
     - -79.3
   * - request records into the walk table's park-list gate
     - -46.1
     - -110.9
   * - drain staged write address
     - -26.1
     - -97.5

The open-group table's read cone reads +8.7 ps on release 1.0, better than
the -12 ps estimate that the grade was planned with, and its input cone
+39.8 ps, under the SRAM guard band of 45 ps.

Targets set from this record
----------------------------

The grade takes release 1.0's flow as its start. The SRAM read cones of the
request records are the largest miss (46 ps), with inputs that have setup to
spare, so the records' taps lead by more (70 ps at SS); the drain's address
and ``mem_wr_ready`` cones are closed by thresholds and repair, with setup
repaired to 50 ps in the flow; the open-group table closes by placement and
thresholds at about the released lead. Hold keeps the 10 ps repair margin,
and the SRAM inputs that routing leaves short are mended by an ECO stage
(specification, section 1,100 MHz grade).
