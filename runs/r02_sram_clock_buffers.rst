Run 2: a buffer per SRAM clock pin
==================================

Each SRAM clock pin was given a ``BUFx4_ASAP7_75t_L`` of its own, set beside
the pin, and the buffer's input was tried on the six tree nets that promised the
target best. The pin was timed on each. The run stopped after the clock tree
stage.

What was seen
-------------

On the placement estimate every pin met its target within a few picoseconds.
After timing repair and legalization the pins were 40 to 90 ps late again::

  u_queue_store/g_pair[1].g_word[0].u_sram.u_macro/clk    latency 304.0   +40 = 344.0   87.6 over the mean
  skew across flops and SRAM clock pins 105.8 ps, insertion 256.4 ps

The expanded clock path showed the cause. The legalizer had moved the buffer
55 um away from its pin, because the rows stop 4 um short of each macro and the
8 um channels between the macro pairs hold none. A ``BUFx4`` then drove 34 fF
through that wire, with a slew of 123 ps at the pin::

  clkbuf_4_2__f_clk/Y (BUFx12f_ASAP7_75t_L)           29.6  1262.4
  macro_clock_buffer_5/Y (BUFx4_ASAP7_75t_L)  123.2   88.4  1350.8
  u_queue_store/g_pair[1].g_word[0].u_sram.u_macro/clk  139.8  45.2  1395.9

Fix
---

The buffers became ``BUFx12f_ASAP7_75t_L`` and are legalized before they are
tuned, so that the choice of tree net is timed with the buffer where it will
stay (run 3).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - skew at SS
     - 151.5 ps
     - 105.8 ps
   * - insertion delay at SS
     - 252.8 ps
     - 256.4 ps
   * - hold buffers
     - 8,375 (5.2 %)
     - 7,932 (4.9 %)
   * - setup at SS after repair
     - +83.6 ps
     - +124.0 ps
