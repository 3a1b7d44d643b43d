Runs 27 to 29: SRAM clock taps judged at both corners
=====================================================

The release run of commit 91bff1c (run 21) met the clock skew target with
little margin at FF: the clock check gave 65.7 ps at SS and 74.4 ps at FF
against 80 ps, where run 18 had given 44.1 and 47.4 ps. The skew was set by
SRAM clock pins at both ends of the range, not by the flops.

Cause
-----

Each SRAM clock pin hangs on the register tree through a buffer of its own,
and the tap is chosen so that the pin leads the flops by the macro's 40 ps
of internal clock latency. The tap was chosen from latencies at SS alone,
against the mean of the flops within 30 um of the pin. Two things went
wrong with that:

* Tree delays shrink by about 0.6 from SS to FF, but the 40 ps lead is the
  same at both corners. A lead tuned exactly at SS comes out 15 to 30 ps
  late at FF (``u_queue_store/g_pair[1].g_word[0]`` reached 211.0 ps at FF
  against a flop maximum of 168.7 ps in run 21).
* The flops nearest a pin are not always those that exchange data with the
  macro, so the target itself moved from run to run (the queue store's
  pair 1 aimed at 275 ps on global routes in run 21, 35 ps later than the
  other queue store macros).

Fix
---

Run 27 aims each tap at the mean latency of the flops that drive the
macro's address, data and enables or take its read data, at SS and at FF,
and keeps the tap whose worse error of the two corners is least. Since the
two corners scale differently, the best tap splits the error, about 12 ps
early at SS and 12 ps late at FF.

With the scan order of run 22 added (run 28), the skew rose again to
66.1 ps at SS in the clock check: the group tracker's high table had been
hung on a leaf net 66 um away. Its delay after detailed routing came out
15 ps later than the global-routing estimate, and the long wire slowed the
leaf's own flops. Run 29 leaves leaf nets out of the candidates and weighs
wire length at 2 ps for each 10 um.

Results
-------

The clock check's figures (extracted parasitics, no derates, each SRAM pin
with 40 ps added), all on the RTL of commit 91bff1c:

.. list-table::
   :header-rows: 1

   * - run
     - skew SS
     - skew FF
     - insertion SS
     - insertion FF
     - hold buffers
   * - 21 (release)
     - 65.7 ps
     - 74.4 ps
     - 300.1 ps
     - 211.0 ps
     - 11,575
   * - 27
     - 54.7 ps
     - 46.8 ps
     - 282.5 ps
     - 184.2 ps
     - 10,879
   * - 28
     - 66.1 ps
     - 54.3 ps
     - 294.5 ps
     - 193.7 ps
     - 4,474
   * - 29
     - 45.0 ps
     - 52.8 ps
     - 276.2 ps
     - 189.7 ps
     - 3,733

In run 29 the SRAM pins lie between 26 ps before and 14 ps after the mean
flop arrival at SS, and the flops alone span 237.5 to 276.2 ps, so the
flops now set the skew at SS. The global-routing estimate of a tap's
latency still differs from the extracted one by up to about 20 ps on the
longest wires; the flow has no tuning step after detailed routing.
