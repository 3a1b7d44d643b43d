Run 40: release 1.1 under the derived SRAM views
================================================

Run 40 times release 1.1 (commit cf574b7, the layout of run 37, rebuilt in
the release run 39 and equal to it by its manifest) with the SRAMs' derived
timing views, which carry the macros' 40 ps internal clock latency
(Mizzen-PRQ specification, section SRAM timing views). Nothing in the
layout changed; only the macros' views did.

Sign-off's timing
-----------------

``signoff run signoff/mizzen_prq_eco2.toml --only timing`` on release 1.1's
layout, with the derived views through ``lib`` of the macro entries. The
sign-off command took the kit macros' views so, and noted that paths
through the macros rest on typical-only views, as they did on the kit's
own. Excerpt of its output::

  PASS  parasitics   3 of 3 items passed, 365 s
  PASS  electrical   13 of 13 items passed, 365 s
  FAIL  slack        34 of 36 items passed, 367 s
          fail hold/func/FF: -0.020899 ns (at least 0), u_group_tracker/enq_desc[55]$_DFF_P_/QN to u_queue_store/g_pair[1].g_word[0].u_sram.u_macro/wd_in[55]; 129 of 39521 endpoints miss, by 0.95 ns in all
          fail hold/shift/FF: -0.020899 ns (at least 0), u_group_tracker/enq_desc[55]$_DFF_P_/QN to u_queue_store/g_pair[1].g_word[0].u_sram.u_macro/wd_in[55]; 129 of 39502 endpoints miss, by 0.95 ns in all
  PASS  corners      11 of 11 items passed, 367 s

The other timing checks (clocks, sdc, constrained, exceptions) passed. The
worst path starts at 141.2 ps (the flop's clock at FF), reaches the macro's
``wd_in[55]`` at 227.9 ps through an inverter, and must stay until the
macro's clock pin (152.9 ps) plus 90 ps of hold and the uncertainty: 20.9 ps
short. On the kit's views the same path has +19.1 ps.

By group, by macro and by input class
-------------------------------------

Written by ``make macro-timing PATHS_SIGNOFF=build/signoff/measure_r11`` on
the layout and parasitics of that sign-off run (``flow/macro_timing.tcl``,
``flow/macro_timing.py``); the tables below are its output as generated.
Written by ``make macro-timing`` (flow/macro_timing.tcl, flow/macro_timing.py) from release 1.1 (commit cf574b7, run 39), timed by signoff --only timing with the derived views (run 40).
Each mode at SS and at FF in a session of its own, on sign-off's parasitics. Slack in ps; counts are endpoints under 0 ps and under the 10 ps repair margin. Setup is judged at SS only.

By path group
~~~~~~~~~~~~~

.. csv-table::
   :header: mode, group, setup SS, under 0 / 10, hold FF, under 0 / 10, hold SS, under 0 / 10

   "func", "``in2reg``", "+108.4", "0 / 0", "+12.6", "0 / 0", "+41.7", "0 / 0"
   "func", "``reg2reg``", "+98.6", "0 / 0", "+11.5", "0 / 0", "+41.1", "0 / 0"
   "func", "``reg2out``", "+149.4", "0 / 0", "+52.4", "0 / 0", "+117.6", "0 / 0"
   "func", "``sram2reg``", "+94.0", "0 / 0", "+189.8", "0 / 0", "+169.1", "0 / 0"
   "func", "``reg2sram``", "+144.9", "0 / 0", "-20.9", "129 / 209", "+63.1", "0 / 0"
   "func", "``sram2sram``", "+328.1", "0 / 0", "+303.8", "0 / 0", "+459.5", "0 / 0"
   "func", "``reg_clk2clk``", "+824.4", "0 / 0", "--", "0 / 0", "--", "0 / 0"
   "func", "``clk2reg_clk``", "+932.4", "0 / 0", "--", "0 / 0", "--", "0 / 0"
   "func", "``scan_in``", "+619.5", "0 / 0", "+17.4", "0 / 0", "+38.9", "0 / 0"
   "func", "``scan_shift``", "+620.6", "0 / 0", "+11.1", "0 / 0", "+45.5", "0 / 0"
   "func", "``scan_out``", "+867.0", "0 / 0", "+44.5", "0 / 0", "+105.7", "0 / 0"
   "shift", "``in2reg``", "+6497.4", "0 / 0", "+12.6", "0 / 0", "+41.7", "0 / 0"
   "shift", "``reg2reg``", "+8987.6", "0 / 0", "+11.5", "0 / 0", "+41.1", "0 / 0"
   "shift", "``reg2out``", "+6483.4", "0 / 0", "+52.4", "0 / 0", "+117.6", "0 / 0"
   "shift", "``sram2reg``", "+8983.0", "0 / 0", "+189.8", "0 / 0", "+169.1", "0 / 0"
   "shift", "``reg2sram``", "+9033.9", "0 / 0", "-20.9", "129 / 209", "+63.1", "0 / 0"
   "shift", "``sram2sram``", "--", "0 / 0", "--", "0 / 0", "--", "0 / 0"
   "shift", "``reg_clk2clk``", "+9713.4", "0 / 0", "--", "0 / 0", "--", "0 / 0"
   "shift", "``clk2reg_clk``", "+9821.4", "0 / 0", "--", "0 / 0", "--", "0 / 0"
   "shift", "``scan_in``", "+6717.8", "0 / 0", "+17.4", "0 / 0", "+38.9", "0 / 0"
   "shift", "``scan_shift``", "+9509.6", "0 / 0", "+11.1", "0 / 0", "+45.5", "0 / 0"
   "shift", "``scan_out``", "+6716.4", "0 / 0", "+44.5", "0 / 0", "+105.7", "0 / 0"

By macro, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: macro, hold FF address (under 0 / 10), write data, enables, write masks, inputs hold SS, inputs setup SS, read data setup SS, read data hold FF

   "``u_complete/u_link.u_macro``", "+26.2 (0 / 0)", "-16.2 (20 / 20)", "+9.6 (0 / 1)", "--", "+63.9", "+166.1", "+604.6", "+220.8"
   "``u_complete/u_record_high.u_macro``", "+18.8 (0 / 0)", "+9.2 (0 / 2)", "+28.5 (0 / 0)", "--", "+107.8", "+287.1", "+94.1", "+224.2"
   "``u_complete/u_record_low.u_macro``", "+18.5 (0 / 0)", "+26.2 (0 / 0)", "+28.2 (0 / 0)", "--", "+147.6", "+286.1", "+94.0", "+213.9"
   "``u_cpl_queue/u_store_hi.u_macro``", "-7.8 (5 / 7)", "-17.9 (32 / 50)", "+36.9 (0 / 0)", "--", "+63.1", "+189.2", "+624.3", "+198.2"
   "``u_cpl_queue/u_store_lo.u_macro``", "-12.9 (6 / 7)", "-17.5 (44 / 48)", "+31.8 (0 / 0)", "--", "+68.2", "+196.4", "+629.7", "+201.0"
   "``u_fence/u_store_hi.u_macro``", "+20.4 (0 / 0)", "+39.5 (0 / 0)", "+46.3 (0 / 0)", "--", "+131.2", "+161.2", "+603.1", "+200.6"
   "``u_fence/u_store_lo.u_macro``", "+12.1 (0 / 0)", "-4.8 (1 / 3)", "+53.4 (0 / 0)", "--", "+84.8", "+159.3", "+308.9", "+189.8"
   "``u_group_tracker/u_table_hi.u_macro``", "+24.8 (0 / 0)", "-7.6 (5 / 10)", "+37.4 (0 / 0)", "--", "+94.2", "+144.9", "+652.4", "+211.0"
   "``u_group_tracker/u_table_lo.u_macro``", "+33.4 (0 / 0)", "-0.7 (2 / 28)", "+46.1 (0 / 0)", "--", "+98.4", "+148.4", "+123.7", "+211.4"
   "``u_queue_store/g_pair[0].g_word[0].u_sram.u_macro``", "+40.1 (0 / 0)", "+1.1 (0 / 4)", "+71.7 (0 / 0)", "--", "+115.6", "+184.0", "+451.6", "+239.6"
   "``u_queue_store/g_pair[0].g_word[1].u_sram.u_macro``", "+42.8 (0 / 0)", "+16.5 (0 / 0)", "+74.5 (0 / 0)", "--", "+135.1", "+181.8", "+446.9", "+237.4"
   "``u_queue_store/g_pair[1].g_word[0].u_sram.u_macro``", "+16.2 (0 / 0)", "-20.9 (7 / 10)", "+59.5 (0 / 0)", "--", "+65.2", "+207.4", "+340.9", "+274.1"
   "``u_queue_store/g_pair[1].g_word[1].u_sram.u_macro``", "+17.4 (0 / 0)", "-0.3 (1 / 4)", "+58.6 (0 / 0)", "--", "+96.2", "+206.9", "+380.6", "+262.2"
   "``u_queue_store/g_pair[2].g_word[0].u_sram.u_macro``", "+37.4 (0 / 0)", "-5.0 (4 / 7)", "+67.8 (0 / 0)", "--", "+99.6", "+190.3", "+445.5", "+239.0"
   "``u_queue_store/g_pair[2].g_word[1].u_sram.u_macro``", "+38.2 (0 / 0)", "+5.8 (0 / 1)", "+71.3 (0 / 0)", "--", "+113.1", "+189.8", "+447.1", "+240.5"
   "``u_queue_store/g_pair[3].g_word[0].u_sram.u_macro``", "+32.2 (0 / 0)", "-7.0 (2 / 6)", "+37.4 (0 / 0)", "--", "+89.2", "+188.8", "+375.6", "+255.5"
   "``u_queue_store/g_pair[3].g_word[1].u_sram.u_macro``", "+33.2 (0 / 0)", "+8.8 (0 / 1)", "+38.1 (0 / 0)", "--", "+114.4", "+188.1", "+416.4", "+244.8"

SRAM inputs under the 10 ps hold margin, by class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: mode, corner, inputs, under 10, under 0, worst, short by 0-10, 10-20, 20-30, 30-40, over 40

   "func", "FF", "address", "14", "10", "-12.9", "3", "10", "1", "0", "0"
   "func", "FF", "enable", "1", "0", "+9.6", "1", "0", "0", "0", "0"
   "func", "FF", "write data", "194", "118", "-20.9", "76", "78", "39", "1", "0"
   "shift", "FF", "address", "14", "10", "-12.9", "3", "10", "1", "0", "0"
   "shift", "FF", "enable", "1", "0", "+9.6", "1", "0", "0", "0", "0"
   "shift", "FF", "write data", "194", "118", "-20.9", "76", "78", "39", "1", "0"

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

Reading
-------

* Only the SRAM inputs fail, and only at FF. Hold at SS keeps 63.1 ps into
  them. Against release 1.1 on the kit's views (README, worst slack of each
  path group), the groups that touch no SRAM are unchanged to 0.1 ps. Into
  the SRAM inputs, setup gained 40.0 ps (+104.9 to +144.9) and hold at FF
  lost 40.0 ps (+19.1 to -20.9); from the read data, setup lost 44.0 ps
  (+138.0 to +94.0, now on another path) and hold gained 36.0 ps; SRAM to
  SRAM lost 4.0 ps each way, where the 40 ps came and went on both ends.
* Write data is nearly all of it: 194 of the 209 inputs under the margin.
  The completion queue's two stores add 14 address bits, and the link
  store one enable at +9.6 ps.
* The worst deficit against the 10 ps margin is 30.9 ps; 39 inputs are
  short by 20 to 30 ps and one by 30.9.
* Setup at SS moved as the derivation says: the read data lost 40 ps
  (``sram2reg`` +94.0 ps, the completion records' read data into the
  completion engine), and the inputs gained 40 ps (``reg2sram`` +144.9 ps).
  Every group keeps the 55 ps guard band.
