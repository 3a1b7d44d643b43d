Run 6: M7 straps between M6 and M8
==================================

The first full sign-off run, on the layout of run 4, failed one DRC rule that
stock blocks do not break::

  FAIL  drc          3 of 4 items passed, 1372 s
        fail rule/M7.W.2: 3 of 'Max. horizontal width of M7 : 640nm' at (141.21, 35.46) in mizzen_prq,
        (141.21, 111.04) in mizzen_prq, (141.21, 56.67) in mizzen_prq; stock blocks have none

Each marker spans the core from x = 2.2 um to 280.2 um and is 0.27 um tall.
The DEF shows where it comes from: the grid connected the M6 straps straight to
the M8 straps, and both run east to west. Where an M6 strap lies under an M8
strap, pdngen laid one via stack along the whole overlap, 818 cuts long, with
an M7 landing of the same length::

  NEW M7 0 + SHAPE STRIPE ( 141210 35457 ) via7_8_278100_288_4_818_340_80

Fix
---

M7 now carries straps of its own, 0.544 um wide, one pair every 25 um under
the M9 pairs, and the grid steps from M6 to M7 to M8 where the straps cross.
Both new connections space their cuts at 0.078 um, as the V6 and V7 spacing
rules need. The router again ended with no violation; the sign-off DRC of the
new grid waits for the next full run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - setup WNS at SS, final
     - +132.8 ps
     - +121.9 ps
   * - hold WNS at FF, final
     - +8.0 ps
     - +4.9 ps
   * - skew at SS / FF, final
     - 57.5 / 50.3 ps
     - 50.3 / 53.0 ps
   * - insertion at SS / FF, final
     - 244.0 / 142.1 ps
     - 247.8 / 145.8 ps
   * - global route overflow
     - 2 edges over the adjusted capacity, all with free tracks
     - 1 edge over the adjusted capacity, with free tracks
   * - router violations
     - 0
     - 0
   * - cells, cell area
     - 79,146, 12,841 um2
     - 80,261, 12,978 um2
   * - hold buffers
     - 11,038 (7.0 %)
     - 12,156 (7.7 %)

The hold buffers kept growing. On this layout 7,436 of them drive a scan input
directly and 3,804 drive another hold buffer, so about nine in ten sit on the
scan chains. Run 7 takes that up.
