Run 38: smaller drives in the release 1.1 ECO, not taken
========================================================

The recovery of run 37 swaps cells to RVT but keeps every cell's drive.
Run 38 tried, on a separate flow variant, to take logic cells one drive
down as well (``AND2x4`` to ``AND2x2``, ``BUFx10`` to ``BUFx6f`` and so on)
where the cell's worst setup path at SS kept 150 ps, 60 ps more than the
swap's target. A smaller drive keeps the cell's origin, so no cell moves,
but its pins stand elsewhere and its nets had to be routed again. Flops kept
their drive, because their clock pins are the tree's sinks. Paths that then
fell under the target gave the drive back first and the flavour second.

Result
------

2,888 cells went a drive down, and 30 of them gave it back for a slew or
capacitance limit. The recovery then settled in three routed rounds, with
seven endpoints on margins of their own.

.. list-table::
   :header-rows: 1

   * - figure
     - run 37, drives kept
     - run 38, smaller drives
   * - hold buffers removed
     - 1,862
     - 1,629
   * - hold buffers left
     - 1,761
     - 1,994
   * - standard cell area (flow)
     - 12,329.0 um2
     - 12,301.7 um2
   * - setup at SS (flow)
     - +86.8 ps
     - +81.6 ps
   * - hold at FF (flow)
     - +12.2 ps
     - +10.9 ps
   * - endpoints under 12 ps and worse than release 1.0
     - none
     - 4, with no removed buffer on their paths

The smaller cells load their drivers less, so the drivers got faster, and
the hold paths that start behind them lost slack. Those were mostly the
input buffers of the RX and command ports, whose hold buffers then had to
stay. The smaller drives saved 27 um2 of cell area in all, with the 233
hold buffers that they kept back counted in, but they left 1,994 hold
buffers against the target of at most 2,000, took 5 ps of setup, and put
four endpoints under the routed margin with no removed buffer on their
paths, where keeping buffers back could not help.

Decision
--------

The smaller drives are not taken, and release 1.1 keeps every cell's
drive. A later ECO that wants them must choose them together with the hold
buffers: a cell whose smaller input capacitance speeds up a hold path
should keep its drive. The check that found the four endpoints was also
made stricter: ``eco/hold_watch.py`` now raises the margin of every
endpoint that stays under the routed margin, so that such an endpoint ends
the recovery with a failure after four rounds instead of passing.
