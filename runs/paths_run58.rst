Worst paths by path group
=========================

Written by ``make paths`` from build/signoff/mizzen_prq_w32_eco/layout/final.odb (run 58), with the parasitics
SS.spef at SS and FF.spef at FF, in one session for each mode and corner.
Times are in ps. Depth counts the cells on the data path between start and end point.
The largest contributor is the slowest single cell arc or wire on the data path, leaving
out the clock network and a port's external delay.

Mode func, setup at SS
----------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``mem_wr_ready``", "``u_drain/u_second_gate.u_icg``", "6", "170.1", "44.0 in ``NOR2x1_ASAP7_75t_L`` ``u_drain/_09473_``", "0"
   "register to register (``reg2reg``)", "``u_group_tracker/state_lo[151]$_SDFFE_PP0P_``", "``u_group_tracker/state_hi[13]$_SDFFE_PP0P_``", "17", "162.4", "120.2 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/state_lo[151]$_SDFFE_PP0P_``", "0"
   "register to output (``reg2out``)", "``u_core_reset.stage2$_DFF_P_``", "``rx_ready``", "7", "242.4", "86.0 in ``SDFHx1_ASAP7_75t_L`` ``u_core_reset.stage2$_DFF_P_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_complete/u_record_low.u_macro``", "``u_walk_match/u_append_gate.u_icg``", "12", "187.7", "283.8 in ``fakeram_256x64`` ``u_complete/u_record_low.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/state_hi[102]$_SDFFE_PP0P_``", "``u_group_tracker/u_table_lo.u_macro``", "17", "170.8", "116.3 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/state_hi[102]$_SDFFE_PP0P_``", "0"
   "SRAM read data to SRAM inputs (``sram2sram``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/u_store_hi.u_macro``", "8", "323.4", "283.8 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "``u_reg_bridge/request_level$_SDFFE_PP0P_``", "``u_reg_bridge/u_request_sync.stage1$_SDFF_PP0_``", "2", "963.0", "66.9 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/request_level$_SDFFE_PP0P_``", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "``u_reg_bridge/done_level$_SDFFE_PP0P_``", "``u_reg_bridge/u_done_sync.stage1$_SDFF_PP0_``", "1", "995.7", "75.9 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/done_level$_SDFFE_PP0P_``", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[1]``", "``u_regs/base_lo[406]$_SDFF_PP0_``", "7", "545.6", "37.7 in ``BUFx4_ASAP7_75t_L`` ``input721``", "0"
   "flop to flop through scan input (``scan_shift``)", "``u_ingress/stage[89]$_DFF_P_``", "``u_fence/entry_page[171]$_DFF_P_``", "6", "694.2", "76.3 in ``SDFHx1_ASAP7_75t_L`` ``u_ingress/stage[89]$_DFF_P_``", "0"
   "last flop to scan output (``scan_out``)", "``u_egress/beat_item[113]$_DFF_P_``", "``scan_out[14]``", "1", "931.0", "82.6 in ``SDFHx1_ASAP7_75t_L`` ``u_egress/beat_item[113]$_DFF_P_``", "0"

Mode func, hold at FF
---------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``reg_addr[3]``", "``u_reg_bridge/held_addr[1]$_DFF_P_``", "3", "10.8", "11.2 in ``BUFx2_ASAP7_75t_L`` ``input516``", "690"
   "register to register (``reg2reg``)", "``u_fence/passed_count[7]$_SDFF_PP0_``", "``u_fence/side_after_q[7]$_DFF_P_``", "2", "10.7", "30.7 in ``SDFHx1_ASAP7_75t_L`` ``u_fence/passed_count[7]$_SDFF_PP0_``", "9622"
   "register to output (``reg2out``)", "``u_fence/done_tag_q[1]$_DFF_P_``", "``cmd_done_tag[1]``", "2", "40.0", "31.9 in ``SDFHx1_ASAP7_75t_L`` ``u_fence/done_tag_q[1]$_DFF_P_``", "258"
   "SRAM read data to register (``sram2reg``)", "``u_complete/u_record_low.u_macro``", "``u_walk_match/link_pending_word[3]$_DFF_P_``", "1", "190.3", "232.2 in ``fakeram_256x64`` ``u_complete/u_record_low.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/enq_desc[62]$_DFF_P_``", "``u_queue_store/g_pair[2].g_word[0].u_sram.u_macro``", "2", "13.7", "32.8 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/enq_desc[62]$_DFF_P_``", "837"
   "SRAM read data to SRAM inputs (``sram2sram``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/u_store_hi.u_macro``", "6", "292.1", "232.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "no path", "--", "--", "--", "--", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "no path", "--", "--", "--", "--", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[0]``", "``u_drain/mem_wr_addr[22]$_DFF_P_``", "4", "31.6", "19.8 in ``BUFx4_ASAP7_75t_L`` ``input714``", "13"
   "flop to flop through scan input (``scan_shift``)", "``u_fence/hold_vector[608]$_DFF_P_``", "``u_fence/hold_vector[866]$_DFF_P_``", "0", "9.3", "30.9 in ``SDFHx1_ASAP7_75t_L`` ``u_fence/hold_vector[608]$_DFF_P_``", "23642"
   "last flop to scan output (``scan_out``)", "``u_reg_bridge/held_wdata[13]$_DFF_P_``", "``scan_out[15]``", "1", "35.2", "28.4 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/held_wdata[13]$_DFF_P_``", "3"

Mode func, hold at SS
---------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``cmd_data[36]``", "``u_cmd/head_data[36]$_DFF_P_``", "2", "32.4", "43.3 in ``AO21x2_ASAP7_75t_L`` ``u_cmd/_1262_``", "92"
   "register to register (``reg2reg``)", "``u_ingress/slot1[113]$_DFF_P_``", "``u_ingress/stage[109]$_DFF_P_``", "2", "35.7", "56.9 in ``SDFHx1_ASAP7_75t_L`` ``u_ingress/slot1[113]$_DFF_P_``", "262"
   "register to output (``reg2out``)", "``u_drain/mem_wr_addr[10]$_DFF_P_``", "``mem_wr_addr[10]``", "2", "85.5", "57.8 in ``SDFHx1_ASAP7_75t_L`` ``u_drain/mem_wr_addr[10]$_DFF_P_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_complete/u_record_low.u_macro``", "``u_walk_match/link_pending_word[3]$_DFF_P_``", "1", "163.4", "232.2 in ``fakeram_256x64`` ``u_complete/u_record_low.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_complete/cpl_page[18]$_SDFF_PP0_``", "``u_fence/u_store_hi.u_macro``", "2", "99.2", "58.1 in ``SDFHx1_ASAP7_75t_L`` ``u_complete/cpl_page[18]$_SDFF_PP0_``", "0"
   "SRAM read data to SRAM inputs (``sram2sram``)", "``u_fence/u_store_lo.u_macro``", "``u_fence/u_store_hi.u_macro``", "6", "421.9", "232.2 in ``fakeregfile_64x64`` ``u_fence/u_store_lo.u_macro``", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "no path", "--", "--", "--", "--", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "no path", "--", "--", "--", "--", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[15]``", "``u_reg_bridge/held_wdata[15]$_DFF_P_``", "5", "76.0", "22.7 in ``BUFx2_ASAP7_75t_L`` ``input720``", "0"
   "flop to flop through scan input (``scan_shift``)", "``u_drain/buffer_words[1]$_DFF_P_``", "``u_drain/out_words[2]$_DFF_P_``", "0", "28.7", "58.5 in ``SDFHx1_ASAP7_75t_L`` ``u_drain/buffer_words[1]$_DFF_P_``", "18333"
   "last flop to scan output (``scan_out``)", "``u_reg_bridge/held_wdata[13]$_DFF_P_``", "``scan_out[15]``", "1", "77.7", "56.1 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/held_wdata[13]$_DFF_P_``", "0"

Mode shift, setup at SS
-----------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``mem_wr_ready``", "``u_drain/u_second_gate.u_icg``", "6", "6559.1", "44.0 in ``NOR2x1_ASAP7_75t_L`` ``u_drain/_09473_``", "0"
   "register to register (``reg2reg``)", "``u_group_tracker/state_lo[151]$_SDFFE_PP0P_``", "``u_group_tracker/state_hi[13]$_SDFFE_PP0P_``", "17", "9051.4", "120.2 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/state_lo[151]$_SDFFE_PP0P_``", "0"
   "register to output (``reg2out``)", "``u_core_reset.stage2$_DFF_P_``", "``rx_ready``", "7", "6576.4", "86.0 in ``SDFHx1_ASAP7_75t_L`` ``u_core_reset.stage2$_DFF_P_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_complete/u_record_low.u_macro``", "``u_walk_match/u_append_gate.u_icg``", "12", "9076.7", "283.8 in ``fakeram_256x64`` ``u_complete/u_record_low.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/state_hi[102]$_SDFFE_PP0P_``", "``u_group_tracker/u_table_lo.u_macro``", "17", "9059.8", "116.3 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/state_hi[102]$_SDFFE_PP0P_``", "0"
   "SRAM read data to SRAM inputs (``sram2sram``)", "no path", "--", "--", "--", "--", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "``u_reg_bridge/request_level$_SDFFE_PP0P_``", "``u_reg_bridge/u_request_sync.stage1$_SDFF_PP0_``", "2", "9852.0", "66.9 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/request_level$_SDFFE_PP0P_``", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "``u_reg_bridge/done_level$_SDFFE_PP0P_``", "``u_reg_bridge/u_done_sync.stage1$_SDFF_PP0_``", "1", "9884.7", "75.9 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/done_level$_SDFFE_PP0P_``", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[1]``", "``u_regs/base_lo[406]$_SDFF_PP0_``", "7", "6671.0", "37.7 in ``BUFx4_ASAP7_75t_L`` ``input721``", "0"
   "flop to flop through scan input (``scan_shift``)", "``u_ingress/stage[89]$_DFF_P_``", "``u_fence/entry_page[171]$_DFF_P_``", "6", "9583.2", "76.3 in ``SDFHx1_ASAP7_75t_L`` ``u_ingress/stage[89]$_DFF_P_``", "0"
   "last flop to scan output (``scan_out``)", "``u_regs/base_lo[293]$_SDFF_PP0_``", "``scan_out[0]``", "1", "6781.6", "119.3 in ``SDFHx1_ASAP7_75t_L`` ``u_regs/base_lo[293]$_SDFF_PP0_``", "0"

Mode shift, hold at FF
----------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``reg_addr[3]``", "``u_reg_bridge/held_addr[1]$_DFF_P_``", "3", "10.8", "11.2 in ``BUFx2_ASAP7_75t_L`` ``input516``", "690"
   "register to register (``reg2reg``)", "``u_fence/passed_count[7]$_SDFF_PP0_``", "``u_fence/side_after_q[7]$_DFF_P_``", "2", "10.7", "30.7 in ``SDFHx1_ASAP7_75t_L`` ``u_fence/passed_count[7]$_SDFF_PP0_``", "9622"
   "register to output (``reg2out``)", "``u_fence/done_tag_q[1]$_DFF_P_``", "``cmd_done_tag[1]``", "2", "40.0", "31.9 in ``SDFHx1_ASAP7_75t_L`` ``u_fence/done_tag_q[1]$_DFF_P_``", "258"
   "SRAM read data to register (``sram2reg``)", "``u_complete/u_record_low.u_macro``", "``u_walk_match/link_pending_word[3]$_DFF_P_``", "1", "190.3", "232.2 in ``fakeram_256x64`` ``u_complete/u_record_low.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_group_tracker/enq_desc[62]$_DFF_P_``", "``u_queue_store/g_pair[2].g_word[0].u_sram.u_macro``", "2", "13.7", "32.8 in ``SDFHx1_ASAP7_75t_L`` ``u_group_tracker/enq_desc[62]$_DFF_P_``", "826"
   "SRAM read data to SRAM inputs (``sram2sram``)", "no path", "--", "--", "--", "--", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "no path", "--", "--", "--", "--", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "no path", "--", "--", "--", "--", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[0]``", "``u_drain/mem_wr_addr[22]$_DFF_P_``", "4", "31.6", "19.8 in ``BUFx4_ASAP7_75t_L`` ``input714``", "13"
   "flop to flop through scan input (``scan_shift``)", "``u_fence/hold_vector[608]$_DFF_P_``", "``u_fence/hold_vector[866]$_DFF_P_``", "0", "9.3", "30.9 in ``SDFHx1_ASAP7_75t_L`` ``u_fence/hold_vector[608]$_DFF_P_``", "23642"
   "last flop to scan output (``scan_out``)", "``u_reg_bridge/held_wdata[13]$_DFF_P_``", "``scan_out[15]``", "1", "35.2", "28.4 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/held_wdata[13]$_DFF_P_``", "3"

Mode shift, hold at SS
----------------------

.. csv-table::
   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps

   "input to register (``in2reg``)", "``cmd_data[36]``", "``u_cmd/head_data[36]$_DFF_P_``", "2", "32.4", "43.3 in ``AO21x2_ASAP7_75t_L`` ``u_cmd/_1262_``", "92"
   "register to register (``reg2reg``)", "``u_ingress/slot1[113]$_DFF_P_``", "``u_ingress/stage[109]$_DFF_P_``", "2", "35.7", "56.9 in ``SDFHx1_ASAP7_75t_L`` ``u_ingress/slot1[113]$_DFF_P_``", "262"
   "register to output (``reg2out``)", "``u_drain/mem_wr_addr[10]$_DFF_P_``", "``mem_wr_addr[10]``", "2", "85.5", "57.8 in ``SDFHx1_ASAP7_75t_L`` ``u_drain/mem_wr_addr[10]$_DFF_P_``", "0"
   "SRAM read data to register (``sram2reg``)", "``u_complete/u_record_low.u_macro``", "``u_walk_match/link_pending_word[3]$_DFF_P_``", "1", "163.4", "232.2 in ``fakeram_256x64`` ``u_complete/u_record_low.u_macro``", "0"
   "register to SRAM inputs (``reg2sram``)", "``u_complete/cpl_page[18]$_SDFF_PP0_``", "``u_fence/u_store_hi.u_macro``", "2", "99.2", "58.1 in ``SDFHx1_ASAP7_75t_L`` ``u_complete/cpl_page[18]$_SDFF_PP0_``", "0"
   "SRAM read data to SRAM inputs (``sram2sram``)", "no path", "--", "--", "--", "--", "0"
   "crossing from reg_clk to clk (``reg_clk2clk``)", "no path", "--", "--", "--", "--", "0"
   "crossing from clk to reg_clk (``clk2reg_clk``)", "no path", "--", "--", "--", "--", "0"
   "scan input to first flop (``scan_in``)", "``scan_in[15]``", "``u_reg_bridge/held_wdata[15]$_DFF_P_``", "5", "76.0", "22.7 in ``BUFx2_ASAP7_75t_L`` ``input720``", "0"
   "flop to flop through scan input (``scan_shift``)", "``u_drain/buffer_words[1]$_DFF_P_``", "``u_drain/out_words[2]$_DFF_P_``", "0", "28.7", "58.5 in ``SDFHx1_ASAP7_75t_L`` ``u_drain/buffer_words[1]$_DFF_P_``", "18333"
   "last flop to scan output (``scan_out``)", "``u_reg_bridge/held_wdata[13]$_DFF_P_``", "``scan_out[15]``", "1", "77.7", "56.1 in ``SDFHx1_ASAP7_75t_L`` ``u_reg_bridge/held_wdata[13]$_DFF_P_``", "0"

