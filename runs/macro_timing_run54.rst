SRAM timing with the derived macro views
========================================

Written by ``make macro-timing`` (flow/macro_timing.tcl, flow/macro_timing.py) from run 54 sign-off database.
Each mode at SS and at FF in a session of its own, on sign-off's parasitics. Slack in ps; counts are endpoints under 0 ps and under the 10 ps repair margin. Setup is judged at SS only.

By path group
-------------

.. csv-table::
   :header: mode, group, setup SS, under 0 / 10, hold FF, under 0 / 10, hold SS, under 0 / 10

   "func", "``in2reg``", "+171.4", "0 / 0", "+10.8", "0 / 0", "+33.6", "0 / 0"
   "func", "``reg2reg``", "+162.8", "0 / 0", "+11.9", "0 / 0", "+37.3", "0 / 0"
   "func", "``reg2out``", "+239.7", "0 / 0", "+39.6", "0 / 0", "+82.9", "0 / 0"
   "func", "``sram2reg``", "+168.2", "0 / 0", "+190.8", "0 / 0", "+166.2", "0 / 0"
   "func", "``reg2sram``", "+171.6", "0 / 0", "+12.8", "0 / 0", "+96.7", "0 / 0"
   "func", "``sram2sram``", "+329.4", "0 / 0", "+289.4", "0 / 0", "+417.1", "0 / 0"
   "func", "``reg_clk2clk``", "+963.0", "0 / 0", "--", "0 / 0", "--", "0 / 0"
   "func", "``clk2reg_clk``", "+995.7", "0 / 0", "--", "0 / 0", "--", "0 / 0"
   "func", "``scan_in``", "+549.9", "0 / 0", "+34.0", "0 / 0", "+76.0", "0 / 0"
   "func", "``scan_shift``", "+696.6", "0 / 0", "+9.3", "0 / 12", "+28.7", "0 / 0"
   "func", "``scan_out``", "+931.0", "0 / 0", "+35.2", "0 / 0", "+77.7", "0 / 0"
   "shift", "``in2reg``", "+6560.4", "0 / 0", "+10.8", "0 / 0", "+33.6", "0 / 0"
   "shift", "``reg2reg``", "+9051.8", "0 / 0", "+11.9", "0 / 0", "+37.3", "0 / 0"
   "shift", "``reg2out``", "+6573.7", "0 / 0", "+39.6", "0 / 0", "+82.9", "0 / 0"
   "shift", "``sram2reg``", "+9057.2", "0 / 0", "+190.8", "0 / 0", "+166.2", "0 / 0"
   "shift", "``reg2sram``", "+9060.6", "0 / 0", "+12.8", "0 / 0", "+96.7", "0 / 0"
   "shift", "``sram2sram``", "--", "0 / 0", "--", "0 / 0", "--", "0 / 0"
   "shift", "``reg_clk2clk``", "+9852.0", "0 / 0", "--", "0 / 0", "--", "0 / 0"
   "shift", "``clk2reg_clk``", "+9884.7", "0 / 0", "--", "0 / 0", "--", "0 / 0"
   "shift", "``scan_in``", "+6672.3", "0 / 0", "+34.0", "0 / 0", "+76.0", "0 / 0"
   "shift", "``scan_shift``", "+9585.6", "0 / 0", "+9.3", "0 / 12", "+28.7", "0 / 0"
   "shift", "``scan_out``", "+6780.7", "0 / 0", "+35.2", "0 / 0", "+77.7", "0 / 0"

By macro, functional mode
-------------------------

.. csv-table::
   :header: macro, hold FF address (under 0 / 10), write data, enables, write masks, inputs hold SS, inputs setup SS, read data setup SS, read data hold FF

   "``u_complete/u_link.u_macro``", "+26.2 (0 / 0)", "+18.7 (0 / 0)", "+15.7 (0 / 0)", "--", "+103.4", "+222.3", "+586.9", "+207.2"
   "``u_complete/u_record_high.u_macro``", "+18.3 (0 / 0)", "+14.7 (0 / 0)", "+35.3 (0 / 0)", "--", "+101.2", "+341.7", "+174.6", "+218.6"
   "``u_complete/u_record_low.u_macro``", "+18.2 (0 / 0)", "+19.1 (0 / 0)", "+35.1 (0 / 0)", "--", "+116.4", "+341.0", "+168.2", "+199.4"
   "``u_cpl_queue/u_store_hi.u_macro``", "+21.3 (0 / 0)", "+17.2 (0 / 0)", "+20.0 (0 / 0)", "--", "+119.4", "+229.5", "+672.2", "+191.5"
   "``u_cpl_queue/u_store_lo.u_macro``", "+21.8 (0 / 0)", "+22.1 (0 / 0)", "+19.2 (0 / 0)", "--", "+126.6", "+230.7", "+675.4", "+192.0"
   "``u_fence/u_store_hi.u_macro``", "+15.1 (0 / 0)", "+24.5 (0 / 0)", "+32.7 (0 / 0)", "--", "+112.7", "+280.1", "+558.0", "+198.2"
   "``u_fence/u_store_lo.u_macro``", "+14.7 (0 / 0)", "+12.8 (0 / 0)", "+35.6 (0 / 0)", "--", "+118.6", "+268.4", "+322.1", "+190.8"
   "``u_group_tracker/u_table_hi.u_macro``", "+17.3 (0 / 0)", "+15.8 (0 / 0)", "+17.0 (0 / 0)", "--", "+126.0", "+179.3", "+669.7", "+207.9"
   "``u_group_tracker/u_table_lo.u_macro``", "+24.7 (0 / 0)", "+19.4 (0 / 0)", "+24.2 (0 / 0)", "--", "+128.6", "+171.6", "+222.3", "+201.6"
   "``u_queue_store/g_pair[0].g_word[0].u_sram.u_macro``", "+34.2 (0 / 0)", "+13.4 (0 / 0)", "+47.4 (0 / 0)", "--", "+110.5", "+244.2", "+523.7", "+236.4"
   "``u_queue_store/g_pair[0].g_word[1].u_sram.u_macro``", "+48.4 (0 / 0)", "+14.2 (0 / 0)", "+61.6 (0 / 0)", "--", "+96.7", "+229.7", "+527.9", "+235.8"
   "``u_queue_store/g_pair[1].g_word[0].u_sram.u_macro``", "+36.4 (0 / 0)", "+16.7 (0 / 0)", "+60.9 (0 / 0)", "--", "+111.0", "+242.0", "+526.4", "+227.1"
   "``u_queue_store/g_pair[1].g_word[1].u_sram.u_macro``", "+41.3 (0 / 0)", "+28.3 (0 / 0)", "+65.8 (0 / 0)", "--", "+110.6", "+236.9", "+549.4", "+220.9"
   "``u_queue_store/g_pair[2].g_word[0].u_sram.u_macro``", "+52.9 (0 / 0)", "+18.7 (0 / 0)", "+52.4 (0 / 0)", "--", "+119.7", "+229.3", "+577.5", "+204.4"
   "``u_queue_store/g_pair[2].g_word[1].u_sram.u_macro``", "+42.0 (0 / 0)", "+15.2 (0 / 0)", "+41.4 (0 / 0)", "--", "+98.9", "+244.2", "+546.0", "+223.1"
   "``u_queue_store/g_pair[3].g_word[0].u_sram.u_macro``", "+16.9 (0 / 0)", "+16.7 (0 / 0)", "+59.3 (0 / 0)", "--", "+112.3", "+269.8", "+533.5", "+221.3"
   "``u_queue_store/g_pair[3].g_word[1].u_sram.u_macro``", "+15.2 (0 / 0)", "+15.3 (0 / 0)", "+56.5 (0 / 0)", "--", "+97.5", "+270.6", "+546.9", "+218.5"

SRAM inputs under the 10 ps hold margin, by class
-------------------------------------------------

.. csv-table::
   :header: mode, corner, inputs, under 10, under 0, worst, short by 0-10, 10-20, 20-30, 30-40, over 40

   "any", "any", "none", "0", "0", "--", "0", "0", "0", "0", "0"

SRAM inputs that no timed path reaches are left out of the tables above: 207 inputs, held by a tie cell in every mode, or constant under the case analysis of the modes named.

- ``u_complete/u_link.u_macro``: constant in shift mode: ce_in; tie cell: wd_in[21], wd_in[22], wd_in[23], wd_in[24], wd_in[25], wd_in[26], wd_in[27], wd_in[28], wd_in[29], wd_in[30], wd_in[31]
- ``u_complete/u_record_high.u_macro``: constant in shift mode: ce_in; tie cell: wd_in[42], wd_in[43], wd_in[44], wd_in[45], wd_in[46], wd_in[47], wd_in[48], wd_in[49], wd_in[50], wd_in[51], wd_in[52], wd_in[53], wd_in[54], wd_in[55], wd_in[56], wd_in[57], wd_in[58], wd_in[59], wd_in[60], wd_in[61], wd_in[62], wd_in[63]
- ``u_complete/u_record_low.u_macro``: constant in shift mode: ce_in
- ``u_cpl_queue/u_store_hi.u_macro``: constant in shift mode: ce_in
- ``u_cpl_queue/u_store_lo.u_macro``: constant in shift mode: ce_in
- ``u_fence/u_store_hi.u_macro``: constant in shift mode: ren_in, wen_in; tie cell: wdata_in[62], wdata_in[63], wmask_in[0], wmask_in[10], wmask_in[11], wmask_in[12], wmask_in[13], wmask_in[14], wmask_in[15], wmask_in[16], wmask_in[17], wmask_in[18], wmask_in[19], wmask_in[1], wmask_in[20], wmask_in[21], wmask_in[22], wmask_in[23], wmask_in[24], wmask_in[25], wmask_in[26], wmask_in[27], wmask_in[28], wmask_in[29], wmask_in[2], wmask_in[30], wmask_in[31], wmask_in[32], wmask_in[33], wmask_in[34], wmask_in[35], wmask_in[36], wmask_in[37], wmask_in[38], wmask_in[39], wmask_in[3], wmask_in[40], wmask_in[41], wmask_in[42], wmask_in[43], wmask_in[44], wmask_in[45], wmask_in[46], wmask_in[47], wmask_in[48], wmask_in[49], wmask_in[4], wmask_in[50], wmask_in[51], wmask_in[52], wmask_in[53], wmask_in[54], wmask_in[55], wmask_in[56], wmask_in[57], wmask_in[58], wmask_in[59], wmask_in[5], wmask_in[60], wmask_in[61], wmask_in[62], wmask_in[63], wmask_in[6], wmask_in[7], wmask_in[8], wmask_in[9]
- ``u_fence/u_store_lo.u_macro``: constant in shift mode: ren_in, wen_in; tie cell: wdata_in[2], wdata_in[3], wdata_in[59], wdata_in[60], wdata_in[61], wdata_in[62], wdata_in[63], wmask_in[0], wmask_in[10], wmask_in[11], wmask_in[12], wmask_in[13], wmask_in[14], wmask_in[15], wmask_in[16], wmask_in[17], wmask_in[18], wmask_in[19], wmask_in[1], wmask_in[20], wmask_in[21], wmask_in[22], wmask_in[23], wmask_in[24], wmask_in[25], wmask_in[26], wmask_in[27], wmask_in[28], wmask_in[29], wmask_in[2], wmask_in[30], wmask_in[31], wmask_in[32], wmask_in[33], wmask_in[34], wmask_in[35], wmask_in[36], wmask_in[37], wmask_in[38], wmask_in[39], wmask_in[3], wmask_in[40], wmask_in[41], wmask_in[42], wmask_in[43], wmask_in[44], wmask_in[45], wmask_in[46], wmask_in[47], wmask_in[48], wmask_in[49], wmask_in[4], wmask_in[50], wmask_in[51], wmask_in[52], wmask_in[53], wmask_in[54], wmask_in[55], wmask_in[56], wmask_in[57], wmask_in[58], wmask_in[59], wmask_in[5], wmask_in[60], wmask_in[61], wmask_in[62], wmask_in[63], wmask_in[6], wmask_in[7], wmask_in[8], wmask_in[9]
- ``u_group_tracker/u_table_hi.u_macro``: constant in shift mode: ce_in; tie cell: wd_in[16], wd_in[17], wd_in[18], wd_in[19], wd_in[20], wd_in[21], wd_in[22], wd_in[23], wd_in[24], wd_in[25], wd_in[26], wd_in[27], wd_in[28], wd_in[29], wd_in[30], wd_in[31], wd_in[32], wd_in[33]
- ``u_group_tracker/u_table_lo.u_macro``: constant in shift mode: ce_in
- ``u_queue_store/g_pair[0].g_word[0].u_sram.u_macro``: constant in shift mode: ce_in
- ``u_queue_store/g_pair[0].g_word[1].u_sram.u_macro``: constant in shift mode: ce_in
- ``u_queue_store/g_pair[1].g_word[0].u_sram.u_macro``: constant in shift mode: ce_in
- ``u_queue_store/g_pair[1].g_word[1].u_sram.u_macro``: constant in shift mode: ce_in
- ``u_queue_store/g_pair[2].g_word[0].u_sram.u_macro``: constant in shift mode: ce_in
- ``u_queue_store/g_pair[2].g_word[1].u_sram.u_macro``: constant in shift mode: ce_in
- ``u_queue_store/g_pair[3].g_word[0].u_sram.u_macro``: constant in shift mode: ce_in
- ``u_queue_store/g_pair[3].g_word[1].u_sram.u_macro``: constant in shift mode: ce_in

