Run 19: dense M8 and M9 straps
==============================

The release run of commit c237506 (layout of run 18) left one layout item
open: static drop on VDD of 4.35% (30.4 mV) against 3%, at the
fenced-response register file. The standard cells around that macro read
0.680 V, 20 mV under the supply, so most of the drop lay in the grid above
the macro and not in its own rails. The grid of run 18 had one VDD and one
VSS strap of 1.6 um every 25 um on M8 and on M9, the layers that spread the
current of the bumps (50 um apart per rail). At 0.4 ohm a square that is an
effective 6.3 ohm a square per layer for each rail.

No signal routes on M8 or M9. Run 19 therefore fills them: a 2.0 um strap
(the layers' widest) of each rail every 6.25 um, spaced 1.125 um, over the
1.0 um that wide metal needs. 6.25 um divides the bump pitch, so every bump
site still lands on a strap of its own rail; the VDD straps stand exactly
under the VDD sites, the VSS straps 0.075 um off the VSS sites' centres,
with the sites' source boxes inside them. M7 is left as it was, since it
carries signals and its straps now only bridge 6.25 um between M8 straps.
The run also carries the RTL change of commit 71f4f61 (one-waiter walks pop
in phase A).

A sign-off run of power and drop (``--only ir``) on this layout::

  FAIL  ir           2 of 3 items passed, 1059 s
        fail pending/drop/VDD: nothing fails under the pending row mizzen_prq:ir:drop/VDD: remove the row

The failure is the pending row alone; the drop passes on both rails, and
the row is removed with this run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 19
   * - sign-off drop on VDD
     - 4.35 % (30.4 mV)
     - 1.82 % (12.7 mV)
   * - sign-off drop on VSS
     - under 3 % (passes)
     - 1.57 % (11.0 mV)
   * - worst point
     - u_fence/u_store_hi, 0.6696 V
     - u_fence/u_store_hi, 0.6873 V
   * - worst standard cell
     - 0.6804 V
     - 0.6940 V
   * - flow's worst drop, VDD / VSS
     - 21.2 / 15.6 mV
     - 15.4 / 11.7 mV
   * - setup WNS at SS, final
     - +136.4 ps
     - +106.4 ps
   * - hold WNS, final
     - +5.6 ps
     - +8.7 ps
   * - skew at SS / FF, flow report
     - 44.1 / 47.4 ps
     - 29.2 / 45.0 ps
   * - cells, final
     - 85,210
     - 84,760
   * - hold buffers
     - 5.7 %
     - 5.5 %

The setup slack fell by 30 ps between the two runs, which differ in the
grid and in the walk table's pop logic. The worst path of run 19 was not
read here (the flow's path report lists the scan paths first); the full
sign-off run of the next release gives the slack that counts.
