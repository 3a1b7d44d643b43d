Run 1: SRAM clock pins hung straight on the leaves
==================================================

The first clock tree run took the 19 SRAM clock pins off ``clk`` before
``clock_tree_synthesis`` and then connected each pin directly to a net of the
register tree, chosen among those whose driver lay within 60 um of the pin. It
stopped after the clock tree stage (``make cts``).

What was seen
-------------

Only leaf nets lay that close, so every pin landed on a leaf. The macros' clock
pins carry 25 fF and sit deep in the 8 um channels between the macro pairs,
where no rows remain, so each leaf also took a long wire. That slowed the pin
and the flops on the same leaf::

  u_queue_store/g_pair[0].g_word[0].u_sram.u_macro/clk   target 223.7  latency 348.5  clknet_leaf_8_clk
  u_queue_store             314 flops   min 244.5   mean 279.7   max 348.5
  skew across flops and SRAM clock pins 151.5 ps, insertion 252.8 ps

The late SRAM clocks turned the 50 ps hold requirement of the macro inputs into
misses of up to 90 ps at FF before repair::

  u_group_tracker/enq_desc[53]$_DFFE_PP_/QN -> u_queue_store/g_pair[0].g_word[0].u_sram.u_macro/wd_in[53]  -90.42

Fix
---

Each SRAM clock pin gets a buffer of its own, so that its load and wire stay
off the tree, and the buffer's input is tried on several tree nets at any
distance, ranked by the latency of their drivers (run 2).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
   * - skew at SS, flops and SRAM pins with 40 ps counted
     - 151.5 ps
   * - insertion delay at SS
     - 252.8 ps
   * - hold before repair at FF
     - WNS -90.4 ps, TNS -22,755 ps
   * - hold buffers inserted
     - 10,149 (8,375 left, 5.2 % of cell area)
   * - setup at SS after repair
     - +83.6 ps
