Worst paths by path group: release run of commit 91bff1c
========================================================

The layout of the release run of commit 91bff1c (run 21, SIGNOFF PASS) was
timed again with one path group for each class of path, so that the worst
path of every class shows and none hides behind another. The command was::

  make paths THREADS=3 PATHS_SIGNOFF=<the release run's build/signoff/mizzen_prq> \
    PATHS_RUN="sign-off's database of the release run of commit 91bff1c"

It reads what sign-off's timing step read: sign-off's database of the layout
(``layout/final.odb``, written from the flow's ``6_final.def``), sign-off's
own extracted parasitics (``parasitics/SS.spef`` and ``FF.spef``, which are
the same file, since ASAP7 has one set of extraction rules), sign-off's
copies of the sequential views beside the kit's other views, and the
constraints of each mode, unchanged since 91bff1c. Each mode and corner was
one OpenROAD session, about 9 minutes in all on 3 threads. The worst slack of
every check equals sign-off's own: in func, setup +98.8 ps at SS and hold
+24.5 ps at SS and +8.3 ps at FF; in shift, setup +6,551.6 ps at SS.

Written by ``make paths`` from sign-off's database of the release run of commit 91bff1c, with the parasitics
SS.spef at SS and FF.spef at FF, in one session for each mode and corner.
Times are in ps. Depth counts the cells on the data path between start and end point.
The largest contributor is the slowest single cell arc or wire on the data path, leaving
out the clock network and a port's external delay.

Findings
--------

* The period is limited by the drain's staged write address (register to
  register, +98.8 ps, 34 cells), the 59-bit sum of the ring base and the
  beat offset. The SRAM paths come next: the request record's read data into
  the walk match (+139.7 ps) and the group tracker's row state into the
  open-group table (+146.5 ps), both estimates on the abstract SRAM models.
  Ports keep +201.0 ps (inputs) and +217.6 ps (outputs). The specification's
  timing budget, section "Limiting paths", says what would change first.
* Hold is the same in both modes. It does not depend on the period, and the
  case analysis on ``scan_en`` leaves the other input of each scan flop
  timed (``SI`` in func, ``D`` in shift). At FF, 20,994 of the 21,262 scan
  inputs and 9,891 flop data inputs lie within 50 ps of their hold limit,
  where hold repair left them. The worst are scan links with no cell between
  ``QN`` and ``SI`` (+8.3 ps) and the SRAM inputs (+9.7 ps, 514 endpoints).
* The register port crossing keeps +970.8 ps (``reg_clk`` to ``clk``) and
  +989.6 ps against its one-period bound. It has no hold path, because the
  constraints cut hold between the clocks.
* No path was left outside the named groups in any mode or check. A first
  try without the SRAM-to-SRAM group left two paths in the timer's own
  ``clk`` group, from the low fenced-response register file into both.

The router's own timer, on the flow's ``6_final.odb`` with the same
parasitics, views and constraints, gave the same flop-to-flop figures within
0.6 ps and the SRAM paths up to 4.6 ps lower, but the port paths up to 35 ps
lower (``rx_ready`` setup +183.0 against +217.6 ps, ``walk_req_data[40]``
hold at FF +18.5 against sign-off's worst output, ``reg_rdata[9]``, at
+38.4 ps). It takes another reference register for the port budgets and
counts its clock arrival otherwise, so these tables come from OpenROAD,
which sign-off runs. The flow's own final
report, with the router's timer and extraction, has the drain path at
+89.2 ps.

The flow's stage reports now list the worst path of each group from
placement on. Their procedures were run in the router on copies of the
release run's ``3_place.odb``, ``4_cts.odb`` and ``6_final.odb`` through
the flow's own loader. They took 3.5, 6.9 and 9.2 s (the last two for the
whole stage report), reproduced the release run's final figures (setup
+89.2 ps, hold +8.5 ps), and left no path group in the constraints that a
stage saves. The flow was not run again with them. ``make paths-fails``
shows the script failing on a layout whose groups match nothing, on a
missing SPEF and on a report line that it does not know.

Not reported here: setup at FF and the typical corner, which sign-off
checks.

Mode func, setup at SS
----------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``mem_wr_ready``", "``u_drain/buffer_tail[0][5]$_DFFE_PP_``", "8", "201.0", "43.6 in ``INVx3_ASAP7_75t_SL`` ``u_drain/rebuffer7415``", "0"
   "register to register (``reg2reg``)", "``u_drain/burst_tail[1]$_DFFE_PP_``", "``u_drain/stage_addr[58]$_DFFE_PP_``", "34", "98.8", "69.9 in ``SDFHx1_ASAP7_75t_L`` ``u_drain/burst_tail[1]$_DFFE_PP_``", "0"
   "register to output (``reg2out``)", "``u_core_reset.stage2$_DFF_P_``", "``rx_ready``", "8", "217.6", "62.3 in ``SDFHx1_ASAP7_75t_L`` ``u_core_reset.stage2$_DFF_P_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_complete/u_record_low.u_macro``", "``u_walk_match/entry_valid[11]$_SDFF_PP0_``", "17", "139.7", "239.8 in ``fakeram_256x64`` ``u_complete/u_record_low.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/state_lo[69]$_SDFFE_PP0P_``", "``u_group_tracker/u_table_lo.u_macro``", "18", "146.5", "104.2 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/state_lo[69]$_SDFFE_PP0P_``", "0"
   "SRAM read data to SRAM inputs (``sram2sram``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/u_store_hi.u_macro``", "7", "373.4", "239.8 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "``u_reg_bridge/request_level$_SDFFE_PP0P_``", "``u_reg_bridge/u_request_sync.stage1$_SDFF_PP0_``", "2", "970.8", "65.0 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/request_level$_SDFFE_PP0P_``", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "``u_regs/creg_rdata[31]$_DFFE_PP_``", "``u_reg_bridge/reg_rdata[31]$_DFFE_PP_``", "2", "989.6", "56.9 in ``SDFHx1_ASAP7_75t_L`` ``u_regs/creg_rdata[31]$_DFFE_PP_``", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[1]``", "``u_regs/base_lo[311]$_SDFFE_PP0P_``", "7", "595.1", "36.6 in ``BUFx4_ASAP7_75t_L`` ``input2223``", "0"
   "flop to flop through scan input (``scan_shift``)", "``u_core_reset.stage2$_DFF_P_``", "``u_cmd/skid_data[108]$_DFFE_PP_``", "6", "691.4", "62.3 in ``SDFHx1_ASAP7_75t_L`` ``u_core_reset.stage2$_DFF_P_``", "0"
   "last flop to scan output (``scan_out``)", "``u_walker_if/response[5]$_DFFE_PP_``", "``scan_out[10]``", "2", "879.0", "98.2 in ``SDFHx1_ASAP7_75t_L`` ``u_walker_if/response[5]$_DFFE_PP_``", "0"

Mode func, hold at FF
---------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``reg_wdata[9]``", "``u_reg_bridge/held_wdata[9]$_DFFE_PP_``", "3", "10.0", "11.3 in ``BUFx2_ASAP7_75t_L`` ``input2058``", "640"
   "register to register (``reg2reg``)", "``u_group_tracker/check_page[40]$_DFFE_PP_``", "``u_group_tracker/enq_desc[104]$_DFFE_PP_``", "1", "11.3", "30.0 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/check_page[40]$_DFFE_PP_``", "9891"
   "register to output (``reg2out``)", "``u_reg_bridge/reg_rdata[9]$_DFFE_PP_``", "``reg_rdata[9]``", "2", "38.4", "28.3 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/reg_rdata[9]$_DFFE_PP_``", "167"
   "SRAM read data to register (``sram2reg``)", "``u_cpl_queue/u_store_lo.u_macro``", "``u_cpl_queue/out_item1[12]$_DFFE_PP_``", "1", "157.9", "196.2 in ``fakeram_256x64`` ``u_cpl_queue/u_store_lo.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_fence/tail_ptr[4]$_SDFFE_PP0P_``", "``u_fence/u_store_lo.u_macro``", "2", "9.7", "38.1 in ``SDFHx1_ASAP7_75t_L`` ``u_fence/tail_ptr[4]$_SDFFE_PP0P_``", "514"
   "SRAM read data to SRAM inputs (``sram2sram``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/u_store_hi.u_macro``", "6", "274.0", "196.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "no path", "--", "--", "--", "--", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "no path", "--", "--", "--", "--", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[11]``", "``u_walker_if/request[69]$_DFFE_PP_``", "2", "24.9", "27.3 in ``BUFx4_ASAP7_75t_L`` ``input2218``", "13"
   "flop to flop through scan input (``scan_shift``)", "``u_fence/hold_vector[27][3]$_DFF_P_``", "``u_fence/hold_vector[27][1]$_DFF_P_``", "0", "8.3", "32.1 in ``SDFHx1_ASAP7_75t_L`` ``u_fence/hold_vector[27][3]$_DFF_P_``", "20994"
   "last flop to scan output (``scan_out``)", "``u_reg_reset.stage2$_DFF_P_``", "``scan_out[15]``", "1", "44.5", "34.0 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_reset.stage2$_DFF_P_``", "3"

Mode func, hold at SS
---------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``reg_wdata[9]``", "``u_reg_bridge/held_wdata[9]$_DFFE_PP_``", "3", "35.2", "22.5 in ``BUFx2_ASAP7_75t_L`` ``input2058``", "74"
   "register to register (``reg2reg``)", "``u_group_tracker/check_page[38]$_DFFE_PP_``", "``u_group_tracker/enq_desc[102]$_DFFE_PP_``", "1", "31.4", "54.7 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/check_page[38]$_DFFE_PP_``", "258"
   "register to output (``reg2out``)", "``u_reg_bridge/reg_rdata[9]$_DFFE_PP_``", "``reg_rdata[9]``", "2", "82.2", "55.4 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/reg_rdata[9]$_DFFE_PP_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/head_word[17]$_DFFE_PP_``", "1", "139.2", "196.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/enq_desc[127]$_DFFE_PP_``", "``u_queue_store/g_pair[3].g_word[1].u_sram.u_macro``", "2", "72.0", "59.5 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/enq_desc[127]$_DFFE_PP_``", "0"
   "SRAM read data to SRAM inputs (``sram2sram``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/u_store_hi.u_macro``", "6", "391.3", "196.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "no path", "--", "--", "--", "--", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "no path", "--", "--", "--", "--", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[11]``", "``u_walker_if/request[69]$_DFFE_PP_``", "2", "45.7", "49.4 in ``BUFx4_ASAP7_75t_L`` ``input2218``", "1"
   "flop to flop through scan input (``scan_shift``)", "``u_group_tracker/lost_pasid[2][3]$_DFFE_PP_``", "``u_group_tracker/lost_pasid[1][3]$_DFFE_PP_``", "0", "24.5", "55.4 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/lost_pasid[2][3]$_DFFE_PP_``", "15250"
   "last flop to scan output (``scan_out``)", "``u_reg_reset.stage2$_DFF_P_``", "``scan_out[15]``", "1", "92.8", "66.7 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_reset.stage2$_DFF_P_``", "0"

Mode shift, setup at SS
-----------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``tx_ready``", "``u_egress/side_count[2]$_SDFF_PP0_``", "8", "6557.2", "53.4 in ``FAx1_ASAP7_75t_L`` ``u_egress/_1661_``", "0"
   "register to register (``reg2reg``)", "``u_drain/burst_tail[1]$_DFFE_PP_``", "``u_drain/stage_addr[58]$_DFFE_PP_``", "34", "8987.8", "69.9 in ``SDFHx1_ASAP7_75t_L`` ``u_drain/burst_tail[1]$_DFFE_PP_``", "0"
   "register to output (``reg2out``)", "``u_core_reset.stage2$_DFF_P_``", "``rx_ready``", "8", "6551.6", "62.3 in ``SDFHx1_ASAP7_75t_L`` ``u_core_reset.stage2$_DFF_P_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_complete/u_record_low.u_macro``", "``u_walk_match/entry_valid[11]$_SDFF_PP0_``", "17", "9028.7", "239.8 in ``fakeram_256x64`` ``u_complete/u_record_low.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/state_lo[69]$_SDFFE_PP0P_``", "``u_group_tracker/u_table_lo.u_macro``", "18", "9035.5", "104.2 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/state_lo[69]$_SDFFE_PP0P_``", "0"
   "SRAM read data to SRAM inputs (``sram2sram``)", "no path", "--", "--", "--", "--", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "``u_reg_bridge/request_level$_SDFFE_PP0P_``", "``u_reg_bridge/u_request_sync.stage1$_SDFF_PP0_``", "2", "9859.8", "65.0 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/request_level$_SDFFE_PP0P_``", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "``u_regs/creg_rdata[31]$_DFFE_PP_``", "``u_reg_bridge/reg_rdata[31]$_DFFE_PP_``", "2", "9878.6", "56.9 in ``SDFHx1_ASAP7_75t_L`` ``u_regs/creg_rdata[31]$_DFFE_PP_``", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[1]``", "``u_regs/base_lo[311]$_SDFFE_PP0P_``", "7", "6691.6", "36.6 in ``BUFx4_ASAP7_75t_L`` ``input2223``", "0"
   "flop to flop through scan input (``scan_shift``)", "``u_core_reset.stage2$_DFF_P_``", "``u_cmd/skid_data[108]$_DFFE_PP_``", "6", "9580.4", "62.3 in ``SDFHx1_ASAP7_75t_L`` ``u_core_reset.stage2$_DFF_P_``", "0"
   "last flop to scan output (``scan_out``)", "``u_walker_if/response[5]$_DFFE_PP_``", "``scan_out[10]``", "2", "6730.5", "98.2 in ``SDFHx1_ASAP7_75t_L`` ``u_walker_if/response[5]$_DFFE_PP_``", "0"

Mode shift, hold at FF
----------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``reg_wdata[9]``", "``u_reg_bridge/held_wdata[9]$_DFFE_PP_``", "3", "10.0", "11.3 in ``BUFx2_ASAP7_75t_L`` ``input2058``", "640"
   "register to register (``reg2reg``)", "``u_group_tracker/check_page[40]$_DFFE_PP_``", "``u_group_tracker/enq_desc[104]$_DFFE_PP_``", "1", "11.3", "30.0 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/check_page[40]$_DFFE_PP_``", "9891"
   "register to output (``reg2out``)", "``u_reg_bridge/reg_rdata[9]$_DFFE_PP_``", "``reg_rdata[9]``", "2", "38.4", "28.3 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/reg_rdata[9]$_DFFE_PP_``", "167"
   "SRAM read data to register (``sram2reg``)", "``u_cpl_queue/u_store_lo.u_macro``", "``u_cpl_queue/out_item1[12]$_DFFE_PP_``", "1", "157.9", "196.2 in ``fakeram_256x64`` ``u_cpl_queue/u_store_lo.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_fence/tail_ptr[4]$_SDFFE_PP0P_``", "``u_fence/u_store_lo.u_macro``", "2", "9.7", "38.1 in ``SDFHx1_ASAP7_75t_L`` ``u_fence/tail_ptr[4]$_SDFFE_PP0P_``", "508"
   "SRAM read data to SRAM inputs (``sram2sram``)", "no path", "--", "--", "--", "--", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "no path", "--", "--", "--", "--", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "no path", "--", "--", "--", "--", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[11]``", "``u_walker_if/request[69]$_DFFE_PP_``", "2", "24.9", "27.3 in ``BUFx4_ASAP7_75t_L`` ``input2218``", "13"
   "flop to flop through scan input (``scan_shift``)", "``u_fence/hold_vector[27][3]$_DFF_P_``", "``u_fence/hold_vector[27][1]$_DFF_P_``", "0", "8.3", "32.1 in ``SDFHx1_ASAP7_75t_L`` ``u_fence/hold_vector[27][3]$_DFF_P_``", "20994"
   "last flop to scan output (``scan_out``)", "``u_reg_reset.stage2$_DFF_P_``", "``scan_out[15]``", "1", "44.5", "34.0 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_reset.stage2$_DFF_P_``", "3"

Mode shift, hold at SS
----------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``reg_wdata[9]``", "``u_reg_bridge/held_wdata[9]$_DFFE_PP_``", "3", "35.2", "22.5 in ``BUFx2_ASAP7_75t_L`` ``input2058``", "74"
   "register to register (``reg2reg``)", "``u_group_tracker/check_page[38]$_DFFE_PP_``", "``u_group_tracker/enq_desc[102]$_DFFE_PP_``", "1", "31.4", "54.7 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/check_page[38]$_DFFE_PP_``", "258"
   "register to output (``reg2out``)", "``u_reg_bridge/reg_rdata[9]$_DFFE_PP_``", "``reg_rdata[9]``", "2", "82.2", "55.4 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/reg_rdata[9]$_DFFE_PP_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/head_word[17]$_DFFE_PP_``", "1", "139.2", "196.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/enq_desc[127]$_DFFE_PP_``", "``u_queue_store/g_pair[3].g_word[1].u_sram.u_macro``", "2", "72.0", "59.5 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/enq_desc[127]$_DFFE_PP_``", "0"
   "SRAM read data to SRAM inputs (``sram2sram``)", "no path", "--", "--", "--", "--", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "no path", "--", "--", "--", "--", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "no path", "--", "--", "--", "--", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[11]``", "``u_walker_if/request[69]$_DFFE_PP_``", "2", "45.7", "49.4 in ``BUFx4_ASAP7_75t_L`` ``input2218``", "1"
   "flop to flop through scan input (``scan_shift``)", "``u_group_tracker/lost_pasid[2][3]$_DFFE_PP_``", "``u_group_tracker/lost_pasid[1][3]$_DFFE_PP_``", "0", "24.5", "55.4 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/lost_pasid[2][3]$_DFFE_PP_``", "15250"
   "last flop to scan output (``scan_out``)", "``u_reg_reset.stage2$_DFF_P_``", "``scan_out[15]``", "1", "92.8", "66.7 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_reset.stage2$_DFF_P_``", "0"

