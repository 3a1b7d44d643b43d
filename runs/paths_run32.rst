Worst paths by path group: run 32
=================================

The layout of run 32, the release candidate (clock gates in the RTL, 16
walk entries), was timed with one path group for each class of path, from
the database, parasitics and library copies of its full sign-off run. The
command was::

  make paths THREADS=3 PATHS_SIGNOFF=build/signoff/mizzen_prq

Each mode and corner is one OpenROAD session. The worst slack of each check
equals sign-off's own for run 32: in func, setup +175.9 ps at SS and hold
+31.1 ps at SS and +7.8 ps at FF.

Findings
--------

* The period is still limited by the drain's staged write address: the
  burst tail through the 59-bit sum of the ring base and the beat offset
  into ``u_drain/stage_addr``, 30 cells deep, meets setup at SS by
  175.9 ps (98.8 ps in run 21). The shorter, less crowded south band of the
  new outline and the smaller walk table took the rest of the time.
* Next come ``mem_wr_ready`` into the drain's clock gate enable (183.8 ps),
  the request record's read data into the walk table's park-list gate
  (199.9 ps) and the group tracker's row state into the open-group table
  (201.8 ps). The SRAM figures rest on the abstract models and are
  estimates.
* No setup endpoint of any group is within 50 ps of failing. For hold at
  FF, 18,920 scan inputs and 8,904 flop data inputs are within 50 ps: hold
  is repaired to a margin of 10 ps, so most short paths sit just above it.

Worst paths by path group
=========================

Written by ``make paths`` from build/signoff/mizzen_prq/layout/final.odb, with the parasitics
SS.spef at SS and FF.spef at FF, in one session for each mode and corner.
Times are in ps. Depth counts the cells on the data path between start and end point.
The largest contributor is the slowest single cell arc or wire on the data path, leaving
out the clock network and a port's external delay.

Mode func, setup at SS
----------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``mem_wr_ready``", "``u_drain/u_first_gate.u_icg``", "6", "183.8", "47.8 in ``AO21x2_ASAP7_75t_L`` ``u_drain/_09136_``", "0"
   "register to register (``reg2reg``)", "``u_drain/burst_tail[1]$_DFF_P_``", "``u_drain/stage_addr[58]$_DFF_P_``", "30", "175.9", "60.0 in ``SDFHx1_ASAP7_75t_L`` ``u_drain/burst_tail[1]$_DFF_P_``", "0"
   "register to output (``reg2out``)", "``u_core_reset.stage2$_DFF_P_``", "``rx_ready``", "5", "230.6", "108.4 in ``SDFHx2_ASAP7_75t_L`` ``u_core_reset.stage2$_DFF_P_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_complete/u_record_low.u_macro``", "``u_walk_match/u_park_write_gate.u_icg``", "14", "199.9", "239.8 in ``fakeram_256x64`` ``u_complete/u_record_low.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/state_lo[42]$_SDFFE_PP0P_``", "``u_group_tracker/u_table_hi.u_macro``", "19", "201.8", "111.8 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/state_lo[42]$_SDFFE_PP0P_``", "0"
   "SRAM read data to SRAM inputs (``sram2sram``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/u_store_hi.u_macro``", "8", "363.4", "239.8 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "``u_reg_bridge/request_level$_SDFFE_PP0P_``", "``u_reg_bridge/u_request_sync.stage1$_SDFF_PP0_``", "2", "907.2", "82.2 in ``INVxp33_ASAP7_75t_L`` ``u_reg_bridge/_245_``", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "``u_regs/creg_rdata[29]$_SDFF_PP0_``", "``u_reg_bridge/reg_rdata[29]$_DFF_P_``", "1", "989.5", "66.5 in ``SDFHx1_ASAP7_75t_L`` ``u_regs/creg_rdata[29]$_SDFF_PP0_``", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[7]``", "``u_fence/entry_tag[103]$_DFF_P_``", "6", "607.8", "38.2 in ``BUFx4_ASAP7_75t_L`` ``hold9530``", "0"
   "flop to flop through scan input (``scan_shift``)", "``u_core_reset.stage2$_DFF_P_``", "``u_cmd/skid_data[55]$_DFF_P_``", "3", "692.6", "108.4 in ``SDFHx2_ASAP7_75t_L`` ``u_core_reset.stage2$_DFF_P_``", "0"
   "last flop to scan output (``scan_out``)", "``u_ingress/slot1[102]$_DFF_P_``", "``scan_out[9]``", "1", "927.0", "99.1 in ``SDFHx1_ASAP7_75t_L`` ``u_ingress/slot1[102]$_DFF_P_``", "0"

Mode func, hold at FF
---------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``reg_addr[6]``", "``u_reg_bridge/held_addr[4]$_DFF_P_``", "3", "10.6", "11.1 in ``BUFx2_ASAP7_75t_L`` ``input535``", "710"
   "register to register (``reg2reg``)", "``u_ingress/slot0[88]$_DFF_P_``", "``u_ingress/stage[84]$_DFF_P_``", "2", "10.5", "34.0 in ``SDFHx1_ASAP7_75t_L`` ``u_ingress/slot0[88]$_DFF_P_``", "8904"
   "register to output (``reg2out``)", "``u_egress/beat_item[61]$_DFF_P_``", "``tx_data[61]``", "2", "41.6", "27.6 in ``SDFHx1_ASAP7_75t_L`` ``u_egress/beat_item[61]$_DFF_P_``", "233"
   "SRAM read data to register (``sram2reg``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/head_word[6]$_DFF_P_``", "1", "151.6", "196.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/enq_desc[55]$_DFF_P_``", "``u_queue_store/g_pair[1].g_word[0].u_sram.u_macro``", "1", "7.8", "36.0 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/enq_desc[55]$_DFF_P_``", "393"
   "SRAM read data to SRAM inputs (``sram2sram``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/u_store_hi.u_macro``", "7", "299.7", "196.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "no path", "--", "--", "--", "--", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "no path", "--", "--", "--", "--", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[13]``", "``u_walker_if/response[41]$_DFF_P_``", "2", "23.8", "23.4 in ``BUFx4_ASAP7_75t_L`` ``input734``", "13"
   "flop to flop through scan input (``scan_shift``)", "``u_walk_match/park_list[308]$_DFF_P_``", "``u_walk_match/park_list[290]$_DFF_P_``", "0", "9.4", "30.2 in ``SDFHx1_ASAP7_75t_L`` ``u_walk_match/park_list[308]$_DFF_P_``", "18920"
   "last flop to scan output (``scan_out``)", "``u_reg_bridge/held_wdata[10]$_DFF_P_``", "``scan_out[15]``", "1", "34.4", "27.6 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/held_wdata[10]$_DFF_P_``", "5"

Mode func, hold at SS
---------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``reg_req``", "``u_reg_bridge/reg_ack$_SDFFE_PP0P_``", "2", "35.7", "29.5 in ``BUFx2_ASAP7_75t_L`` ``input539``", "114"
   "register to register (``reg2reg``)", "``u_drain/burst_queue[3]$_DFFE_PP_``", "``u_drain/last_queue[3]$_DFF_P_``", "1", "33.1", "61.7 in ``SDFHx1_ASAP7_75t_L`` ``u_drain/burst_queue[3]$_DFFE_PP_``", "365"
   "register to output (``reg2out``)", "``u_egress/beat_item[61]$_DFF_P_``", "``tx_data[61]``", "2", "85.2", "54.5 in ``SDFHx1_ASAP7_75t_L`` ``u_egress/beat_item[61]$_DFF_P_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/head_word[6]$_DFF_P_``", "1", "127.8", "196.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/enq_desc[55]$_DFF_P_``", "``u_queue_store/g_pair[1].g_word[0].u_sram.u_macro``", "1", "69.6", "67.2 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/enq_desc[55]$_DFF_P_``", "0"
   "SRAM read data to SRAM inputs (``sram2sram``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/u_store_hi.u_macro``", "7", "439.3", "196.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "no path", "--", "--", "--", "--", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "no path", "--", "--", "--", "--", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[13]``", "``u_walker_if/response[41]$_DFF_P_``", "2", "46.8", "42.8 in ``BUFx4_ASAP7_75t_L`` ``input734``", "1"
   "flop to flop through scan input (``scan_shift``)", "``u_walk_match/entry_result[648]$_DFF_P_``", "``u_walk_match/entry_result[517]$_DFF_P_``", "0", "31.1", "63.1 in ``SDFHx1_ASAP7_75t_L`` ``u_walk_match/entry_result[648]$_DFF_P_``", "15084"
   "last flop to scan output (``scan_out``)", "``u_reg_bridge/held_wdata[10]$_DFF_P_``", "``scan_out[15]``", "1", "76.4", "54.7 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/held_wdata[10]$_DFF_P_``", "0"

Mode shift, setup at SS
-----------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``mem_wr_ready``", "``u_drain/u_first_gate.u_icg``", "6", "6572.8", "47.8 in ``AO21x2_ASAP7_75t_L`` ``u_drain/_09136_``", "0"
   "register to register (``reg2reg``)", "``u_drain/burst_tail[1]$_DFF_P_``", "``u_drain/stage_addr[58]$_DFF_P_``", "30", "9064.9", "60.0 in ``SDFHx1_ASAP7_75t_L`` ``u_drain/burst_tail[1]$_DFF_P_``", "0"
   "register to output (``reg2out``)", "``u_core_reset.stage2$_DFF_P_``", "``rx_ready``", "5", "6564.6", "108.4 in ``SDFHx2_ASAP7_75t_L`` ``u_core_reset.stage2$_DFF_P_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_complete/u_record_low.u_macro``", "``u_walk_match/u_park_write_gate.u_icg``", "14", "9088.9", "239.8 in ``fakeram_256x64`` ``u_complete/u_record_low.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/state_lo[42]$_SDFFE_PP0P_``", "``u_group_tracker/u_table_hi.u_macro``", "19", "9090.8", "111.8 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/state_lo[42]$_SDFFE_PP0P_``", "0"
   "SRAM read data to SRAM inputs (``sram2sram``)", "no path", "--", "--", "--", "--", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "``u_reg_bridge/request_level$_SDFFE_PP0P_``", "``u_reg_bridge/u_request_sync.stage1$_SDFF_PP0_``", "2", "9796.2", "82.2 in ``INVxp33_ASAP7_75t_L`` ``u_reg_bridge/_245_``", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "``u_regs/creg_rdata[29]$_SDFF_PP0_``", "``u_reg_bridge/reg_rdata[29]$_DFF_P_``", "1", "9878.5", "66.5 in ``SDFHx1_ASAP7_75t_L`` ``u_regs/creg_rdata[29]$_SDFF_PP0_``", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[7]``", "``u_fence/entry_tag[103]$_DFF_P_``", "6", "6701.9", "38.2 in ``BUFx4_ASAP7_75t_L`` ``hold9530``", "0"
   "flop to flop through scan input (``scan_shift``)", "``u_core_reset.stage2$_DFF_P_``", "``u_cmd/skid_data[55]$_DFF_P_``", "3", "9581.6", "108.4 in ``SDFHx2_ASAP7_75t_L`` ``u_core_reset.stage2$_DFF_P_``", "0"
   "last flop to scan output (``scan_out``)", "``u_regs/base_hi[127]$_SDFF_PP0_``", "``scan_out[0]``", "1", "6779.8", "120.1 in ``SDFHx1_ASAP7_75t_L`` ``u_regs/base_hi[127]$_SDFF_PP0_``", "0"

Mode shift, hold at FF
----------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``reg_addr[6]``", "``u_reg_bridge/held_addr[4]$_DFF_P_``", "3", "10.6", "11.1 in ``BUFx2_ASAP7_75t_L`` ``input535``", "710"
   "register to register (``reg2reg``)", "``u_ingress/slot0[88]$_DFF_P_``", "``u_ingress/stage[84]$_DFF_P_``", "2", "10.5", "34.0 in ``SDFHx1_ASAP7_75t_L`` ``u_ingress/slot0[88]$_DFF_P_``", "8904"
   "register to output (``reg2out``)", "``u_egress/beat_item[61]$_DFF_P_``", "``tx_data[61]``", "2", "41.6", "27.6 in ``SDFHx1_ASAP7_75t_L`` ``u_egress/beat_item[61]$_DFF_P_``", "233"
   "SRAM read data to register (``sram2reg``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/head_word[6]$_DFF_P_``", "1", "151.6", "196.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/enq_desc[55]$_DFF_P_``", "``u_queue_store/g_pair[1].g_word[0].u_sram.u_macro``", "1", "7.8", "36.0 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/enq_desc[55]$_DFF_P_``", "391"
   "SRAM read data to SRAM inputs (``sram2sram``)", "no path", "--", "--", "--", "--", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "no path", "--", "--", "--", "--", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "no path", "--", "--", "--", "--", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[13]``", "``u_walker_if/response[41]$_DFF_P_``", "2", "23.8", "23.4 in ``BUFx4_ASAP7_75t_L`` ``input734``", "13"
   "flop to flop through scan input (``scan_shift``)", "``u_walk_match/park_list[308]$_DFF_P_``", "``u_walk_match/park_list[290]$_DFF_P_``", "0", "9.4", "30.2 in ``SDFHx1_ASAP7_75t_L`` ``u_walk_match/park_list[308]$_DFF_P_``", "18920"
   "last flop to scan output (``scan_out``)", "``u_reg_bridge/held_wdata[10]$_DFF_P_``", "``scan_out[15]``", "1", "34.4", "27.6 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/held_wdata[10]$_DFF_P_``", "5"

Mode shift, hold at SS
----------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``reg_req``", "``u_reg_bridge/reg_ack$_SDFFE_PP0P_``", "2", "35.7", "29.5 in ``BUFx2_ASAP7_75t_L`` ``input539``", "114"
   "register to register (``reg2reg``)", "``u_drain/burst_queue[3]$_DFFE_PP_``", "``u_drain/last_queue[3]$_DFF_P_``", "1", "33.1", "61.7 in ``SDFHx1_ASAP7_75t_L`` ``u_drain/burst_queue[3]$_DFFE_PP_``", "365"
   "register to output (``reg2out``)", "``u_egress/beat_item[61]$_DFF_P_``", "``tx_data[61]``", "2", "85.2", "54.5 in ``SDFHx1_ASAP7_75t_L`` ``u_egress/beat_item[61]$_DFF_P_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/head_word[6]$_DFF_P_``", "1", "127.8", "196.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/enq_desc[55]$_DFF_P_``", "``u_queue_store/g_pair[1].g_word[0].u_sram.u_macro``", "1", "69.6", "67.2 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/enq_desc[55]$_DFF_P_``", "0"
   "SRAM read data to SRAM inputs (``sram2sram``)", "no path", "--", "--", "--", "--", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "no path", "--", "--", "--", "--", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "no path", "--", "--", "--", "--", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[13]``", "``u_walker_if/response[41]$_DFF_P_``", "2", "46.8", "42.8 in ``BUFx4_ASAP7_75t_L`` ``input734``", "1"
   "flop to flop through scan input (``scan_shift``)", "``u_walk_match/entry_result[648]$_DFF_P_``", "``u_walk_match/entry_result[517]$_DFF_P_``", "0", "31.1", "63.1 in ``SDFHx1_ASAP7_75t_L`` ``u_walk_match/entry_result[648]$_DFF_P_``", "15084"
   "last flop to scan output (``scan_out``)", "``u_reg_bridge/held_wdata[10]$_DFF_P_``", "``scan_out[15]``", "1", "76.4", "54.7 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/held_wdata[10]$_DFF_P_``", "0"

