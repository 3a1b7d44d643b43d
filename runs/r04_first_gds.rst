Run 4: first routed GDS, SRAM clocks early at global route
==========================================================

With the 1 um gap between the macro tiers the design routed with no router
violations and streamed to GDS. This layout went to the first full sign-off
run (``build/signoff/full``).

What was seen
-------------

Setup and hold met at every stage. Skew did not: it was 63.4 ps after the
clock tree but 95.7 ps at global route and 94.6 ps on the extracted layout,
all at SS. Two queue store macros had become 65 ps early::

  u_queue_store/g_pair[0].g_word[0].u_sram.u_macro/clk    171.0   +40 = 211.0   -64.5 against the mean
  u_queue_store/g_pair[0].g_word[1].u_sram.u_macro/clk    170.4   +40 = 210.4   -65.0 against the mean
  skew across flops and SRAM clock pins 95.7 ps, insertion 275.5 ps

Their buffers stand far from the root and were fed from nets near the top of
the tree (``clknet_1_0_0_clk``, ``clknet_1_1_0_clk``) over trunks of about
100 um. The placement estimate priced those trunks as M5 wire; on global routes
they run on M6 and M7 and come out 55 ps faster.

Fix
---

The SRAM clock pins are tuned a second time after global routing, on the
routed parasitics, with an incremental route for every net that is tried, and
hold is repaired again afterwards (run 5).

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - clock tree
     - global route
     - final
   * - setup WNS at SS
     - +105.8 ps
     - +126.4 ps
     - +116.2 ps
     - +124.5 ps
   * - setup TNS
     - 0
     - 0
     - 0
     - 0
   * - hold WNS, worst corner
     - --
     - +10.0 ps
     - +10.0 ps
     - +3.2 ps
   * - skew at SS / FF
     - --
     - 63.4 / 66.3 ps
     - 95.7 / 54.1 ps
     - 94.6 / 45.1 ps
   * - insertion at SS
     - --
     - 276.3 ps
     - 275.5 ps
     - 257.8 ps
   * - hold buffers
     - --
     - 8,806 (5.5 %)
     - 10,421 (6.6 %)
     - 10,421 (6.6 %)
   * - overflow
     - --
     - --
     - 13 edges over the adjusted capacity, all with free tracks
     - --
   * - router violations
     - --
     - --
     - --
     - 0
