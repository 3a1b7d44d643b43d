Run 8: hold margin of 15 ps, stopped after the clock tree
========================================================

The first full sign-off run (layout of run 4) passed hold with almost nothing
to spare, and its worst corner was the typical one, which the flow does not
repair::

  hold_slack_func_TT_ns 0.000439
  hold_slack_func_SS_ns 0.000612
  hold_slack_func_FF_ns 0.001417

The ten worst hold paths at every corner start at ``scan_in`` ports and end at
the first flop of a chain. The port's input delay counts from the register
nearest the mean clock arrival, and the first flops of chains 9 and 10 are
clocked 27 ps after it at TT.

This run raised ``HOLD_SLACK_MARGIN`` from 10 ps to 15 ps. It was stopped at
global route, because the clock tree stage alone showed the price:

.. list-table::
   :header-rows: 1

   * - figure, after the clock tree
     - run 7 (10 ps)
     - run 8 (15 ps)
   * - hold buffers
     - 5,867 (3.7 %)
     - 12,639 (7.6 %)
   * - cells
     - 74,044
     - 80,971

Thousands of paths lie between 10 and 15 ps of hold slack, and with the usual
growth through routing the share would have come close to the 10 % limit. The
margin went back to 10 ps (run 9, a repeat of run 7's settings). The port
paths pass sign-off as they are, and the typical corner stays the one to watch.
