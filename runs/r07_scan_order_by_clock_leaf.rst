Run 7: scan chains ordered by clock leaf
========================================

Run 6 left 12,156 hold buffers (7.7 % of the cell area). About nine in ten sat
on scan paths, from a flop's ``QN`` to the next flop's ``SI``, which are timed
in the functional mode as well as in shift. The chains are stitched by place
after the first global placement, before any clock tree exists, so two
neighbours in a chain often hang on different leaves and see their skew. A
shift between flops on one leaf meets hold at FF without a delay cell.

Fix
---

After the clock tree, ``scan_reorder.tcl`` walks every chain from its scan
input and reorders its inside so that the flops of one clock net follow each
other. The groups are visited nearest first, and inside a group the flops are
taken nearest first. The first and last flop of every chain and the set of
flops in it stay as stitched, so the chain table written at placement holds.
On this run 7,684 scan inputs moved.

What was seen
-------------

Clock gates split the leaves into about 2,500 groups, so some 3,900 shifts
still cross between groups and most of them still get a hold buffer. The share
fell all the same:

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - hold buffers after the clock tree
     - 9,006 (5.6 %)
     - 5,867 (3.7 %)
   * - hold buffers, final
     - 12,156 (7.7 %)
     - 8,252 (5.4 %)
   * - cells, cell area, final
     - 80,261, 12,978 um2
     - 76,640, 12,692 um2
   * - setup WNS at SS, final
     - +121.9 ps
     - +128.8 ps
   * - hold WNS at FF, final
     - +4.9 ps
     - +7.2 ps
   * - skew at SS / FF, final
     - 50.3 / 53.0 ps
     - 51.7 / 52.6 ps
   * - router violations
     - 0
     - 0

Detailed routing needed more rounds than before (474 violations after the
first, none after the fifth), because the scan nets now run between leaf
clusters rather than along a serpentine.
