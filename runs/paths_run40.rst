Worst paths by path group
=========================

Written by ``make paths`` from run 40 (release 1.1 with the derived SRAM views), with the parasitics
SS.spef at SS and FF.spef at FF, in one session for each mode and corner.
Times are in ps. Depth counts the cells on the data path between start and end point.
The largest contributor is the slowest single cell arc or wire on the data path, leaving
out the clock network and a port's external delay.

Mode func, setup at SS
----------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``mem_wr_ready``", "``u_drain/u_first_gate.u_icg``", "6", "108.4", "63.5 in ``AO21x2_ASAP7_75t_R`` ``u_drain/_09136_``", "0"
   "register to register (``reg2reg``)", "``u_drain/burst_queue[1]$_DFFE_PP_``", "``u_drain/burst_room[1]$_DFFE_PP_``", "28", "98.6", "94.8 in ``SDFHx1_ASAP7_75t_R`` ``u_drain/burst_queue[1]$_DFFE_PP_``", "0"
   "register to output (``reg2out``)", "``u_core_reset.stage2$_DFF_P_``", "``rx_ready``", "5", "149.4", "143.4 in ``SDFHx2_ASAP7_75t_R`` ``u_core_reset.stage2$_DFF_P_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_complete/u_record_low.u_macro``", "``u_walk_match/u_park_write_gate.u_icg``", "10", "94.0", "283.8 in ``fakeram_256x64`` ``u_complete/u_record_low.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/state_lo[34]$_SDFFE_PP0P_``", "``u_group_tracker/u_table_hi.u_macro``", "18", "144.9", "150.8 in ``SDFHx1_ASAP7_75t_R`` ``u_group_tracker/state_lo[34]$_SDFFE_PP0P_``", "0"
   "SRAM read data to SRAM inputs (``sram2sram``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/u_store_hi.u_macro``", "8", "328.1", "283.8 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "``u_reg_bridge/request_level$_SDFFE_PP0P_``", "``u_reg_bridge/u_request_sync.stage1$_SDFF_PP0_``", "2", "824.4", "106.6 in ``INVxp33_ASAP7_75t_R`` ``u_reg_bridge/_245_``", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "``u_reg_bridge/done_level$_SDFFE_PP0P_``", "``u_reg_bridge/u_done_sync.stage1$_SDFF_PP0_``", "2", "932.4", "83.8 in ``SDFHx1_ASAP7_75t_R`` ``u_reg_bridge/done_level$_SDFFE_PP0P_``", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[14]``", "``u_egress/beat_valid$_SDFFE_PP0P_``", "2", "619.5", "76.7 in ``BUFx2_ASAP7_75t_R`` ``input735``", "0"
   "flop to flop through scan input (``scan_shift``)", "``u_core_reset.stage2$_DFF_P_``", "``u_cmd/skid_data[55]$_DFF_P_``", "3", "620.6", "143.4 in ``SDFHx2_ASAP7_75t_R`` ``u_core_reset.stage2$_DFF_P_``", "0"
   "last flop to scan output (``scan_out``)", "``u_ingress/slot1[102]$_DFF_P_``", "``scan_out[9]``", "1", "867.0", "130.2 in ``SDFHx1_ASAP7_75t_R`` ``u_ingress/slot1[102]$_DFF_P_``", "0"

Mode func, hold at FF
---------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``cmd_data[59]``", "``u_cmd/head_data[59]$_DFF_P_``", "2", "12.6", "19.7 in ``AO21x1_ASAP7_75t_R`` ``u_cmd/_1111_``", "696"
   "register to register (``reg2reg``)", "``u_ingress/slot0[88]$_DFF_P_``", "``u_ingress/stage[84]$_DFF_P_``", "1", "11.5", "41.2 in ``SDFHx1_ASAP7_75t_R`` ``u_ingress/slot0[88]$_DFF_P_``", "4958"
   "register to output (``reg2out``)", "``u_egress/beat_item[61]$_DFF_P_``", "``tx_data[61]``", "2", "52.4", "35.3 in ``SDFHx1_ASAP7_75t_R`` ``u_egress/beat_item[61]$_DFF_P_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/head_word[6]$_DFF_P_``", "1", "189.8", "232.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/enq_desc[55]$_DFF_P_``", "``u_queue_store/g_pair[1].g_word[0].u_sram.u_macro``", "1", "-20.9", "43.0 in ``SDFHx1_ASAP7_75t_R`` ``u_group_tracker/enq_desc[55]$_DFF_P_``", "843"
   "SRAM read data to SRAM inputs (``sram2sram``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/u_store_hi.u_macro``", "7", "303.8", "232.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "no path", "--", "--", "--", "--", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "no path", "--", "--", "--", "--", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[12]``", "``u_walker_if/response[31]$_DFF_P_``", "1", "17.4", "29.8 in ``BUFx4_ASAP7_75t_R`` ``input733``", "16"
   "flop to flop through scan input (``scan_shift``)", "``u_regs/msi_hi[415]$_SDFF_PP0_``", "``u_regs/base_lo[40]$_SDFF_PP0_``", "0", "11.1", "39.9 in ``SDFHx1_ASAP7_75t_R`` ``u_regs/msi_hi[415]$_SDFF_PP0_``", "18762"
   "last flop to scan output (``scan_out``)", "``u_reg_bridge/held_wdata[10]$_DFF_P_``", "``scan_out[15]``", "1", "44.5", "34.1 in ``SDFHx1_ASAP7_75t_R`` ``u_reg_bridge/held_wdata[10]$_DFF_P_``", "2"

Mode func, hold at SS
---------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``cmd_data[53]``", "``u_cmd/head_data[53]$_DFF_P_``", "2", "41.7", "44.5 in ``AO21x1_ASAP7_75t_R`` ``u_cmd/_1103_``", "30"
   "register to register (``reg2reg``)", "``u_ingress/slot0[8]$_DFF_P_``", "``u_ingress/stage[4]$_DFF_P_``", "1", "41.1", "81.3 in ``SDFHx1_ASAP7_75t_R`` ``u_ingress/slot0[8]$_DFF_P_``", "29"
   "register to output (``reg2out``)", "``u_egress/beat_item[61]$_DFF_P_``", "``tx_data[61]``", "2", "117.6", "72.2 in ``SDFHx1_ASAP7_75t_R`` ``u_egress/beat_item[61]$_DFF_P_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/head_word[6]$_DFF_P_``", "1", "169.1", "232.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_cpl_queue/in_item0[120]$_DFF_P_``", "``u_cpl_queue/u_store_hi.u_macro``", "1", "63.1", "82.1 in ``SDFHx1_ASAP7_75t_R`` ``u_cpl_queue/in_item0[120]$_DFF_P_``", "0"
   "SRAM read data to SRAM inputs (``sram2sram``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/u_store_hi.u_macro``", "7", "459.5", "232.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "no path", "--", "--", "--", "--", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "no path", "--", "--", "--", "--", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[12]``", "``u_walker_if/response[31]$_DFF_P_``", "1", "38.9", "58.9 in ``BUFx4_ASAP7_75t_R`` ``input733``", "2"
   "flop to flop through scan input (``scan_shift``)", "``u_walk_match/entry_tail[101]$_DFF_P_``", "``u_walk_match/entry_tail[104]$_DFF_P_``", "0", "45.5", "89.9 in ``SDFHx1_ASAP7_75t_R`` ``u_walk_match/entry_tail[101]$_DFF_P_``", "43"
   "last flop to scan output (``scan_out``)", "``u_reg_bridge/held_wdata[10]$_DFF_P_``", "``scan_out[15]``", "1", "105.7", "72.6 in ``SDFHx1_ASAP7_75t_R`` ``u_reg_bridge/held_wdata[10]$_DFF_P_``", "0"

Mode shift, setup at SS
-----------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``mem_wr_ready``", "``u_drain/u_first_gate.u_icg``", "6", "6497.4", "63.5 in ``AO21x2_ASAP7_75t_R`` ``u_drain/_09136_``", "0"
   "register to register (``reg2reg``)", "``u_drain/burst_queue[1]$_DFFE_PP_``", "``u_drain/burst_room[1]$_DFFE_PP_``", "28", "8987.6", "94.8 in ``SDFHx1_ASAP7_75t_R`` ``u_drain/burst_queue[1]$_DFFE_PP_``", "0"
   "register to output (``reg2out``)", "``u_core_reset.stage2$_DFF_P_``", "``rx_ready``", "5", "6483.4", "143.4 in ``SDFHx2_ASAP7_75t_R`` ``u_core_reset.stage2$_DFF_P_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_complete/u_record_low.u_macro``", "``u_walk_match/u_park_write_gate.u_icg``", "10", "8983.0", "283.8 in ``fakeram_256x64`` ``u_complete/u_record_low.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/state_lo[34]$_SDFFE_PP0P_``", "``u_group_tracker/u_table_hi.u_macro``", "18", "9033.9", "150.8 in ``SDFHx1_ASAP7_75t_R`` ``u_group_tracker/state_lo[34]$_SDFFE_PP0P_``", "0"
   "SRAM read data to SRAM inputs (``sram2sram``)", "no path", "--", "--", "--", "--", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "``u_reg_bridge/request_level$_SDFFE_PP0P_``", "``u_reg_bridge/u_request_sync.stage1$_SDFF_PP0_``", "2", "9713.4", "106.6 in ``INVxp33_ASAP7_75t_R`` ``u_reg_bridge/_245_``", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "``u_reg_bridge/done_level$_SDFFE_PP0P_``", "``u_reg_bridge/u_done_sync.stage1$_SDFF_PP0_``", "2", "9821.4", "83.8 in ``SDFHx1_ASAP7_75t_R`` ``u_reg_bridge/done_level$_SDFFE_PP0P_``", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[14]``", "``u_egress/beat_valid$_SDFFE_PP0P_``", "2", "6717.8", "76.7 in ``BUFx2_ASAP7_75t_R`` ``input735``", "0"
   "flop to flop through scan input (``scan_shift``)", "``u_core_reset.stage2$_DFF_P_``", "``u_cmd/skid_data[55]$_DFF_P_``", "3", "9509.6", "143.4 in ``SDFHx2_ASAP7_75t_R`` ``u_core_reset.stage2$_DFF_P_``", "0"
   "last flop to scan output (``scan_out``)", "``u_regs/base_hi[127]$_SDFF_PP0_``", "``scan_out[0]``", "1", "6716.4", "156.4 in ``SDFHx1_ASAP7_75t_R`` ``u_regs/base_hi[127]$_SDFF_PP0_``", "0"

Mode shift, hold at FF
----------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``cmd_data[59]``", "``u_cmd/head_data[59]$_DFF_P_``", "2", "12.6", "19.7 in ``AO21x1_ASAP7_75t_R`` ``u_cmd/_1111_``", "696"
   "register to register (``reg2reg``)", "``u_ingress/slot0[88]$_DFF_P_``", "``u_ingress/stage[84]$_DFF_P_``", "1", "11.5", "41.2 in ``SDFHx1_ASAP7_75t_R`` ``u_ingress/slot0[88]$_DFF_P_``", "4958"
   "register to output (``reg2out``)", "``u_egress/beat_item[61]$_DFF_P_``", "``tx_data[61]``", "2", "52.4", "35.3 in ``SDFHx1_ASAP7_75t_R`` ``u_egress/beat_item[61]$_DFF_P_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/head_word[6]$_DFF_P_``", "1", "189.8", "232.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/enq_desc[55]$_DFF_P_``", "``u_queue_store/g_pair[1].g_word[0].u_sram.u_macro``", "1", "-20.9", "43.0 in ``SDFHx1_ASAP7_75t_R`` ``u_group_tracker/enq_desc[55]$_DFF_P_``", "833"
   "SRAM read data to SRAM inputs (``sram2sram``)", "no path", "--", "--", "--", "--", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "no path", "--", "--", "--", "--", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "no path", "--", "--", "--", "--", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[12]``", "``u_walker_if/response[31]$_DFF_P_``", "1", "17.4", "29.8 in ``BUFx4_ASAP7_75t_R`` ``input733``", "16"
   "flop to flop through scan input (``scan_shift``)", "``u_regs/msi_hi[415]$_SDFF_PP0_``", "``u_regs/base_lo[40]$_SDFF_PP0_``", "0", "11.1", "39.9 in ``SDFHx1_ASAP7_75t_R`` ``u_regs/msi_hi[415]$_SDFF_PP0_``", "18762"
   "last flop to scan output (``scan_out``)", "``u_reg_bridge/held_wdata[10]$_DFF_P_``", "``scan_out[15]``", "1", "44.5", "34.1 in ``SDFHx1_ASAP7_75t_R`` ``u_reg_bridge/held_wdata[10]$_DFF_P_``", "2"

Mode shift, hold at SS
----------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``cmd_data[53]``", "``u_cmd/head_data[53]$_DFF_P_``", "2", "41.7", "44.5 in ``AO21x1_ASAP7_75t_R`` ``u_cmd/_1103_``", "30"
   "register to register (``reg2reg``)", "``u_ingress/slot0[8]$_DFF_P_``", "``u_ingress/stage[4]$_DFF_P_``", "1", "41.1", "81.3 in ``SDFHx1_ASAP7_75t_R`` ``u_ingress/slot0[8]$_DFF_P_``", "29"
   "register to output (``reg2out``)", "``u_egress/beat_item[61]$_DFF_P_``", "``tx_data[61]``", "2", "117.6", "72.2 in ``SDFHx1_ASAP7_75t_R`` ``u_egress/beat_item[61]$_DFF_P_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/head_word[6]$_DFF_P_``", "1", "169.1", "232.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_cpl_queue/in_item0[120]$_DFF_P_``", "``u_cpl_queue/u_store_hi.u_macro``", "1", "63.1", "82.1 in ``SDFHx1_ASAP7_75t_R`` ``u_cpl_queue/in_item0[120]$_DFF_P_``", "0"
   "SRAM read data to SRAM inputs (``sram2sram``)", "no path", "--", "--", "--", "--", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "no path", "--", "--", "--", "--", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "no path", "--", "--", "--", "--", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[12]``", "``u_walker_if/response[31]$_DFF_P_``", "1", "38.9", "58.9 in ``BUFx4_ASAP7_75t_R`` ``input733``", "2"
   "flop to flop through scan input (``scan_shift``)", "``u_walk_match/entry_tail[101]$_DFF_P_``", "``u_walk_match/entry_tail[104]$_DFF_P_``", "0", "45.5", "89.9 in ``SDFHx1_ASAP7_75t_R`` ``u_walk_match/entry_tail[101]$_DFF_P_``", "43"
   "last flop to scan output (``scan_out``)", "``u_reg_bridge/held_wdata[10]$_DFF_P_``", "``scan_out[15]``", "1", "105.7", "72.6 in ``SDFHx1_ASAP7_75t_R`` ``u_reg_bridge/held_wdata[10]$_DFF_P_``", "0"

