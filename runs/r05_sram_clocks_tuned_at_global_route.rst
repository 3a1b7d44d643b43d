Run 5: SRAM clocks tuned again at global route
==============================================

The SRAM clock buffers are now tuned twice: after the clock tree on the
placement estimate, and after global routing on the routed parasitics, where
each tried net is routed incrementally. Hold is repaired once more after the
second tuning. The run went to GDS and to the hand-off views.

What was seen
-------------

Global routing moved most pins by a few picoseconds and the far queue store
and record pins by up to 60 ps. The second tuning brought all 19 pins within
8 ps of their targets (``5_1_macro_clock.rpt``)::

  SRAM clock pin                                      target  before   after  tree net
  u_queue_store/g_pair[0].g_word[0].u_sram.u_macro/clk   228.8   167.8   227.8  clknet_2_1_0_clk
  u_complete/u_record_low.u_macro/clk                    225.5   185.6   226.2  clknet_4_11__f_clk

On the extracted layout every SRAM pin, with its 40 ps of internal latency,
lies between 34 ps before and 9 ps after the mean of the flops, and the skew
across flops and SRAM pins is 57.5 ps at SS and 50.3 ps at FF.

The hold repair after the second tuning added about 600 hold buffers. Hold
buffers now take 7.0 % of the cell area, against 6.6 % in run 4. Most of them
sit on scan paths (``QN`` to ``SI``), which are timed in the functional mode
too. The chains are stitched by place before the clock tree exists, so
neighbours in a chain often hang on different leaves.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - setup WNS at SS, final
     - +124.5 ps
     - +132.8 ps
   * - setup TNS at SS, final
     - 0
     - 0
   * - hold WNS at FF, final
     - +3.2 ps
     - +8.0 ps
   * - skew at SS / FF, final
     - 94.6 / 45.1 ps
     - 57.5 / 50.3 ps
   * - insertion at SS / FF, final
     - 257.8 / 149.8 ps
     - 244.0 / 142.1 ps
   * - global route overflow
     - 13 edges over the adjusted capacity, all with free tracks
     - 2 edges over the adjusted capacity, all with free tracks
   * - router violations
     - 0
     - 0
   * - cells, cell area
     - 78,380, 12,763 um2
     - 79,146, 12,841 um2
   * - hold buffers
     - 10,421 (6.6 %)
     - 11,038 (7.0 %)
   * - SLVT share of cells
     - 1.0 %
     - 0.8 %
