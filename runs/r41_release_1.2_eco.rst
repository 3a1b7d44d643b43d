Run 41: the release 1.2 ECO, delay cells before the short SRAM inputs
======================================================================

Run 41 is ``make eco2`` on the rebuilt release 1.1 (its GDS, SPEF and
netlist hash as release 1.1's manifest lists them, ``make
release-1.1-check``), with the SRAMs' derived timing views (Mizzen-PRQ
specification, sections SRAM timing views and Release 1.2 timing ECO). Its
start is run 40's reading of release 1.1: 209 SRAM inputs under the 10 ps
hold margin at FF, 129 under 0, worst -20.9 ps (run record *Run 40: release
1.1 under the derived SRAM views*).

What the ECO did
----------------

* Lists, on the router's timer, one session for each mode at SS and FF, on
  the release's parasitics: 242 load pins short of 14 ps at FF (the timer
  reads the SRAM inputs a little worse than sign-off, and 14 ps is the
  list margin). Four rounds: 517, 529, 533 and then 534 delay cells, since
  a first cell at FF gave 10.6 to 17 ps and the cells of a round are
  priced by estimate. Every pin is an SRAM input: 225 write data, 16
  address and one enable; 70 pins got one cell, 77 two, 71 three, 23 four
  and one five.
* By macro: the completion queue's stores 132 and 168 cells (58 pins each,
  address included), the link store 66, the group tracker's tables 26 and
  47, the queue store's eight macros 83 in all, the fenced-response store
  10 and the request records 2.
* Placement: the cells were legalized with every cell of the release held;
  no release cell moved (the script compares every place). Of the cells, 313
  stand within 10 um (Manhattan) of the pin that their chain feeds, 36 at
  10 to 20 um, 106 at 20 to 30 um, 49 at 30 to 50 um and 30 farther, the
  farthest at 86.6 um, all in the rows at the mouths of the
  macro channels.
* Global route (incremental, the changed nets): one gcell edge over its
  capacity by one track, at (131.7, 85.5) um in the group tracker, none in
  a macro channel. Detailed route: 0 violations.
* Routed check, first round: ``u_cpl_queue/u_store_hi.u_macro/wd_in[1]``
  at +10.7 ps at FF on the flow's extraction, under the 12 ps routed
  margin; its margin rose to 16.5 ps and the lists were chosen again (534
  cells). Second round: every hold path at or above 12.1 ps at FF, setup
  +83.6 ps at SS on the flow's timer (the release had +84.1 ps there; the
  worst path is an SRAM read, which the derived views made 40 ps later).

Sign-off
--------

``signoff run signoff/mizzen_prq_eco2.toml`` (level ``mizzen_prq_eco2``),
first without and then with ``--record``: SIGNOFF PASS, 31 passed,
antenna and levels not applicable. Frozen: 534 cells added, none removed,
resized or moved, 763 nets rerouted. Faults 4 of 4; the ECO chosen on the
kit's views (``tests/faults/eco2_kit_views.patch``) added no cell and
sign-off's hold failed at -20.9 ps, as it must.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 under the derived views (run 40)
     - release 1.2 (run 41)
   * - worst setup at SS (sign-off)
     - +94.0 ps (``sram2reg``)
     - +91.1 ps (``sram2reg``)
   * - worst hold at FF (sign-off)
     - -20.9 ps (``reg2sram``)
     - +9.2 ps (``reg2sram``)
   * - SRAM inputs under 0 and under 10 ps at FF
     - 129 and 209
     - 0 and 1
   * - power at TT with the workload (estimate)
     - 84.04 mW
     - 84.11 mW
   * - leakage at TT, macros included
     - 2.228 mW
     - 2.228 mW
   * - standard cell area
     - 12,346 um2
     - 12,385 um2
   * - hold buffers, share of cell area
     - 1,761, 1.28%
     - 2,295, 1.59%
   * - static drop VDD
     - 1.79%
     - 1.79%

Paths that moved (``make paths``; ``runs/paths_run40.rst`` and
``runs/paths_run41.rst``):

* ``reg2sram`` hold at FF, -20.9 to +9.2 ps. The worst is now
  ``u_group_tracker/enq_desc[30]`` into ``wd_in[30]`` of
  ``u_queue_store/g_pair[2].g_word[0]``, through one delay cell,
  ``hold_eco2_497``. The flow's extraction read it at 12.1 ps or more;
  sign-off's reads it 2.9 ps lower, the only SRAM input under 10 ps in
  sign-off.
* ``reg2sram`` setup at SS, +144.9 to +101.7 ps: ``u_cpl_queue/store_count[0]``
  into ``addr_in[3]`` of ``u_cpl_queue/u_store_lo`` now passes three delay
  cells, ``hold_eco2_210`` to ``212``, 118 ps at SS, the last driving the
  wire up the channel (53 ps).
* ``sram2reg`` setup at SS, +94.0 to +91.1 ps: the read data wire
  ``rd_out[23]`` of ``u_complete/u_record_low`` into
  ``u_walk_match/_16476_`` took 2.5 ps more after the router moved it
  beside the new wires.
* ``reg2sram`` hold at SS rose from +63.1 to +112.3 ps with the cells.
  Every other group moved by under 1 ps.

SRAM timing of release 1.2 by group and macro: ``make macro-timing`` on
this sign-off run. One input remains under 10 ps at FF (+9.2 ps, above), and
none under 0.
