Run 22: scan chains walked through inverters
============================================

The release layout of commit 91bff1c held 11,575 hold buffers, and 8,926 of
them sat on scan shifts (Hold buffers of the release run of 91bff1c by path
class). ``flow/scan_reorder.tcl`` is meant to put the flops of one clock net
next to each other in every chain after the tree is built, because a shift
within one net meets hold without a buffer. Its walk along a chain followed
buffers only. Placement repair puts inverter pairs on many scan nets, so the
walk stopped at the first of them, and most flops kept their placed order
across clock nets.

Fix
---

The walk now follows buffers and inverters, as the scan check does, and the
buffers and inverters left driving nothing after the rewiring are removed
(130 in this run). Every chain is now regrouped over its full length: 18,528
scan inputs moved, against 5,425 in run 21. The first and last flop of every
chain and the flops of each chain stay as stitched after placement. Chain
polarity changes where an inverter pair leaves a chain, which the scan check
reads from the layout.

Runs 22 to 26 started from the placed database of run 21 (``make cts
global-route THREADS=3``), which these changes do not touch. The same command
with the scripts of 91bff1c gave exactly run 21's figures at global route
(11,575 hold buffers, setup +84.1 ps), so the differences below come from the
changes.

What was seen
-------------

Shifts that cross from one clock net to another fell from 9,766 to 2,417 of
21,246, and the buffers on scan shifts from 8,926 to 1,904. The scan nets
grew from 46.7 mm to 52.3 mm between flops (Manhattan), and the routed wire
from 893.6 mm to 901.4 mm; global routing left one edge over its adjusted
capacity with free tracks, as before.

Both tables are ``make hold-classes`` on ``5_1_grt.odb`` with
``HOLD_SPEF=global_routing``, for run 21 and run 22.

.. list-table::
   :header-rows: 1

   * - class
     - run 21 buffers
     - share of cells
     - share of area
     - run 22 buffers
     - share of cells
     - share of area
     - worst slack FF / SS, run 22
   * - scan shift
     - 8,926
     - 10.27 %
     - 4.85 %
     - 1,904
     - 2.40 %
     - 1.07 %
     - +12.9 / +32.0 ps
   * - SRAM read data
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - --
   * - SRAM write data and address
     - 208
     - 0.24 %
     - 0.12 %
     - 27
     - 0.03 %
     - 0.02 %
     - +24.3 / +97.1 ps
   * - input ports
     - 1,745
     - 2.01 %
     - 1.05 %
     - 1,612
     - 2.03 %
     - 1.02 %
     - +10.8 / +34.3 ps
   * - output ports
     - 122
     - 0.14 %
     - 0.06 %
     - 126
     - 0.16 %
     - 0.07 %
     - +34.5 / +75.0 ps
   * - register to register
     - 574
     - 0.66 %
     - 0.33 %
     - 594
     - 0.75 %
     - 0.35 %
     - +15.5 / +49.4 ps
   * - clk to reg_clk crossing, untraced
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - --
   * - all hold buffers
     - 11,575
     - 13.32 %
     - 6.41 %
     - 4,263
     - 5.38 %
     - 2.53 %
     - FF binds for every buffer

.. list-table::
   :header-rows: 1

   * - figure at global route
     - run 21
     - run 22
   * - setup WNS at SS
     - +84.1 ps
     - +69.3 ps
   * - hold WNS at FF / SS
     - +10.0 / +26.9 ps
     - +10.0 / +20.6 ps
   * - hold buffers after the tree, after global route
     - 8,533, 11,575
     - 2,891, 4,263
   * - cells, cell area
     - 86,510, 14,685 um2
     - 78,854, 14,049 um2
   * - skew at SS / FF (flow's report on routed estimates)
     - 81.1 / 91.4 ps
     - 81.2 / 85.2 ps

The shift simulation passed on the new layout (``make scan-shift
SCAN_LAYOUT=.../5_1_grt.odb``: 16 chains, 21,262 flops, no wrong bit). Setup
moved with the repair's path through placement and stays above +60 ps.

Also tried
----------

*Clock groups in order of latency* (runs 23 and 24). The groups of a chain
were visited nearest first with a later clock at FF counted as extra distance
(10 um and 3 um per ps), so that a shift between groups runs from a later to
an earlier clock. Scan buffers fell a little further, to 1,650 and 1,701, but
input ports rose to 1,908 and 1,812 and register paths to 670 and 631, so the
totals (4,301 and 4,355) stayed within the spread of the repair. The first
also left setup at +53.6 ps. The weighting was not kept.

*A smaller hold margin* (runs 25 and 26). ``HOLD_SLACK_MARGIN`` of 8 ps gave
4,432 hold buffers and 5 ps gave 4,067, against 4,263 at 10 ps. Extraction
moved near-margin paths of run 21 by up to -6.4 ps after global route, so a
margin under 7 ps would fail sign-off on such a path. The margin stays at 10
ps.

Proposed
--------

These were estimated on run 22 and not made, because they change scripts
outside the scan order:

.. list-table::
   :header-rows: 1

   * - change
     - where
     - estimate
   * - take out hold buffers whose paths keep 10 ps at SS and FF in both modes
       after the last repair at global route (taps tuned again, reference
       register moved)
     - global-route completion
     - about 1,300 of 4,263: all 126 at output ports, about 390 register,
       430 input port and 370 scan buffers
   * - clock the input capture registers about 20 ps early at FF, within the
       port skew that sign-off allows
     - clock tree completion
     - input port buffers from about 1,180 needed to about 460
   * - allow the delay cells ``HB1xp67`` to ``HB4xp67`` in repair (the
       platform's ``*xp*`` pattern bars them); ``HB4xp67`` gives about 30 ps
       at FF for the area of a ``BUFx4`` (16 ps)
     - the list of barred cells
     - input ports from about 1,180 buffers needed to about 670 cells, since
       chains of three or four buffers become one or two
   * - keep the clock groups whole in a chain after the tree, so that each
       net is entered once
     - scan order
     - shifts across nets from 2,417 to about 1,640, about 600 fewer buffers;
       it changes which flops a chain holds
   * - tune the SRAM clock taps at FF as well, or once before the first repair
       at global route
     - SRAM clock taps
     - the 27 to 208 buffers on SRAM inputs, most of them left behind by the
       second tuning

Not run
-------

Detailed routing, extraction and sign-off were not run on this layout, and
the hold slack there is not known. Run 7 needed more rounds of detailed
routing once the scan nets ran between clock groups, and this run moves more
of them.
