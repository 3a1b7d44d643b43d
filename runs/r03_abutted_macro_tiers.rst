Run 3: abutted macro tiers stop the router
===========================================

With the SRAM clock buffers legalized before tuning, the run went through
global and detailed routing (``make gds``) and stopped in the final report.

What was seen
-------------

The clock tree met its targets on the placement estimate (skew 75.2 ps,
insertion 281.4 ps at SS). Detailed routing left 8 violations, all at
y = 97.0 um, the seam between the upper and lower tiers of the queue store and
of the request records over the completion store::

  violation type: Metal Spacing
    srcs: net:u_queue_store/_0435_ inst:u_queue_store/g_pair\[2\].g_word\[1\].u_sram.u_macro
    bbox = (26.8800, 97.0080) - (26.9530, 97.0560) on Layer M4
  violation type: Short
    srcs: net:u_queue_store/_0435_ net:VSS
    bbox = (26.9280, 97.0560) - (26.9530, 97.0800) on Layer M4
  [WARNING DRT-9910] 8 violations are left after 6 rounds; this layout does not close.

The extraction in the final report then refused the short::

  [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

The top pins of a ``fakeram_256x64`` lie 0.31 um under its upper edge, and
the lower tier abutted the upper one, whose M4 supply pins run along its lower
edge. The router could not reach those pins without touching the supply pins
above them.

Fix
---

The lower tiers stand 1 um off the upper ones (``MACRO_TIER_GAP``), the same
room that the register files already had. The clock tree builder also got a
``-max_skew`` of 0, so that it builds a balanced tree and timing repair leaves
it alone, because repair had spread the flops from 24 ps to 63 ps of skew
(run 4).

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
   * - setup at SS, global route
     - +191.3 ps, TNS 0
   * - hold, global route
     - +10.0 ps
   * - global route overflow
     - none beyond the adjusted capacity's free tracks (5 edges)
   * - router violations
     - 8
   * - hold buffers
     - 9,806 (6.2 %)
   * - skew at SS, CTS and global route
     - 75.2 ps, 96.1 ps
