Runs 13 to 15: SRAM clock taps load the tree
============================================

Run 13 took the RTL with the later fixes, which brought 21,236 registers
(18,199 before), and reached GDS with every sign-off check of the layout
passing. Its skew was the closest yet to the limit: 69.5 ps at SS in the flow's
report, and 76.3 ps in the project's clock check, against 80 ps.

Cause
-----

The tree itself was balanced to 26 ps (``CTS-0901``). The flops then spread to
68 ps after the SRAM clock buffers were hung on it. Taking those buffers off
the database of run 13 again, with nothing else changed, showed their share::

  with the 19 SRAM clock buffers on the tree   flops 268.2 to 336.1 ps at SS
  with their inputs disconnected               flops 255.9 to 284.2 ps at SS

Each buffer stands beside its macro, and the net that feeds it is often a
trunk net far away, so each tap adds up to 100 um of wire to a trunk, and
three nets carried three taps each. Every flop behind such a trunk comes later.

Run 14: buffers at the tap
--------------------------

The buffer was moved beside the driver of the net that it taps, so that the
trunk would see one input and the buffer would drive the long wire. The run
was stopped after the clock tree: a ``BUFx12f`` driving up to 150 um and a
25 fF pin is slow, and no tried net brought the far queue store pins close to
their targets::

  u_queue_store/g_pair[0].g_word[0].u_sram.u_macro/clk   target 239.7   after 316.9
  skew across flops and SRAM clock pins 97.1 ps at SS, 140.0 ps at FF

Run 15: fewer taps per net
--------------------------

The buffers stand beside their macros again. The tuning now leaves out a net
that already feeds two buffers, and weighs a shorter wire on the tree at 1 ps
for every 10 um when it chooses between the nets it has tried.

.. list-table::
   :header-rows: 1

   * - figure, final
     - run 13
     - run 15
   * - skew at SS / FF, flow's report
     - 69.5 / 56.6 ps
     - 63.6 / 45.7 ps
   * - skew at SS / FF, the project's clock check
     - 76.3 / 55.9 ps
     - 67.8 / 43.8 ps
   * - latest flop or pin at SS, the project's clock check
     - 315.6 ps
     - 311.1 ps
   * - setup WNS at SS
     - +109.3 ps
     - +147.3 ps
   * - hold WNS
     - +6.9 ps
     - +7.5 ps
   * - hold buffers
     - 11,743 (6.5 %)
     - 10,508 (5.8 %)
   * - router violations
     - 0
     - 0

The taps still spread the flops: the tree's own 26 ps becomes 59 ps at
SS. Building the SRAM branch into the tree itself, so that its load is known
when the tree is balanced, is the next step if the skew has to come down
further.
