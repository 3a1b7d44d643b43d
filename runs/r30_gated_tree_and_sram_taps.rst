Runs 30 to 33: the gated tree and the SRAM clock branch
=======================================================

Run 30 is the first layout with the clock gates in the RTL and 16 walk
entries, on the outline derived again from its synthesis (284.04 x
142.02 um). It reached GDS with setup +171.3 ps and hold +6.8 ps, but the
clock check gave 77.2 ps of skew at SS against 80 ps, and the flops alone
spread over 61 ps (243.1 to 304.2 ps).

Cause
-----

The tree itself was balanced: timed right after ``clock_tree_synthesis``
on placed parasitics, the flops spread over 21.0 ps. Timing again after
each step of the clock stage's hook showed where the spread came from::

  after the tree                      flops 267.8 to 288.8 ps   spread 21.0 ps
  SRAM clock buffers placed           flops 267.8 to 288.8 ps   spread 21.0 ps
  SRAM clock taps tuned               flops 288.0 to 348.6 ps   spread 60.6 ps
  scan chains ordered, repaired       flops 287.9 to 350.1 ps   spread 62.2 ps

Each SRAM clock buffer stood beside its macro and hung on an upper tree net
through a wire of up to 120 um. Since run 29 only upper nets are tapped, and
each such wire slows every flop below its net: the latest flops, the fence's
hold vectors, sat behind ``clknet_3_2_0_clk``, which fed taps of the queue
store and the fence.

Fix
---

Run 31 gives each SRAM clock pin two buffers: one beside the macro that
drives the pin, and a tap buffer that the tuning places beside the driver of
the net it taps, so that the tree sees one buffer input and no long wire.
The flops then kept their spread (25.6 ps after tuning), but a tap's choice
of net alone came in coarse steps: the clock check gave 74.4 ps at SS, with
the queue store's pins up to 55 ps early against the flops. Run 32 adds up
to two delay buffers behind each tap buffer, which gives steps of about
18 ps at SS, and lets the tuning on global routes change their count where
the tap buffers can no longer move.

Results
-------

The clock check's figures (extracted parasitics, each SRAM pin with 40 ps
added):

.. list-table::
   :header-rows: 1

   * - run
     - skew SS
     - skew FF
     - insertion SS
     - insertion FF
     - flops at SS
     - hold buffers
   * - 30
     - 77.2 ps
     - 62.9 ps
     - 305.0 ps
     - 205.7 ps
     - 243.1 to 304.2 ps
     - 4,931
   * - 31
     - 74.4 ps
     - 52.9 ps
     - 286.1 ps
     - 197.1 ps
     - 252.1 to 278.4 ps
     - 3,602
   * - 32
     - 46.6 ps
     - 35.4 ps
     - 281.6 ps
     - 184.0 ps
     - see the clock report
     - 3,623
   * - 33
     - 47.0 ps
     - 26.8 ps
     - 277.3 ps
     - 172.3 ps
     - see its clock report
     - 3,676

Run 33 repeats run 32 with nothing changed but the placement density (0.60
for 0.62), which moves every cell. Its skew at SS is within 0.4 ps of run
32's; at FF it is 8.6 ps lower. At FF the skew is set by SRAM pins that arrive
15 to 27 ps after the mean flop, as the tuning intends (late at FF, early at
SS), and the tap net and delay count chosen for each pin move it in steps of
about 10 ps at FF between the two layouts. Insertion at SS differs by 4.3 ps
and at FF by 11.7 ps.

Run 32 is the layout of the release candidate; its clock report is kept in
the hand-off folder.
