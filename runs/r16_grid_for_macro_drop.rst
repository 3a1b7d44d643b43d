Run 16: grid over the macros for static drop
============================================

Once the bench's workload passed, the sign-off run on the layout of run 13
measured power and static drop for the first time. Power was 89.3 mW, and the
drop failed on both rails, each time at a macro::

  fail drop/VDD: 5.7867 % (at most 3), 40.5 mV at u_fence/u_store_hi.u_macro (89.79, 87.072)
  fail drop/VSS: 6.1574 % (at most 3), 43.1 mV at u_complete/u_record_low.u_macro (282.16, 122.928)

The average drop was 9.7 mV (1.4 %), so the cells' rails were not the problem.
The currents that sign-off wrote for VDD show how the register file was fed:
its whole current left through two M5 straps at x = 89.05 um and 105.25 um,
just outside its halo, then ran 4 to 5 um along the 0.288 um M6 straps, at
about 2 mA, to the M7 straps at x = 85.36 um and 110.36 um. The core straps stop
at each macro's halo, and the macro grid had no straps of its own, so every
macro was fed from its edges alone. The bumps also left the east edge short:
the die had grown to 292.68 um with the later RTL, and the last VSS bump stood
60 um from it.

Fix
---

- The macro grid has straps of its own over every macro, on M5 every 2.7 um
  and on M6 every 5.4 um, joined to the macros' M4 supply pins and up to M7.
- The M7 straps stand every 12.5 um instead of 25 um, so that no current runs
  more than about 6 um along M6.
- The bumps stand in rows at y = 25, 75 and 125 um for both supplies, VDD at
  x = 10.36 + 50i um and VSS at x = 32.16 + 50i um, six columns each, so that
  each supply keeps a bump every 50 um both ways and VSS reaches x = 282.16 um.

.. list-table::
   :header-rows: 1

   * - figure, final
     - run 15
     - run 16
   * - setup WNS at SS
     - +147.3 ps
     - +132.0 ps
   * - hold WNS
     - +7.5 ps
     - +3.4 ps
   * - skew at SS / FF, the project's clock check
     - 67.8 / 43.8 ps
     - 45.5 / 42.4 ps
   * - hold buffers
     - 10,508 (5.8 %)
     - 10,258 (5.7 %)
   * - router violations
     - 0
     - 0

What was seen
-------------

The macro straps made the drop far worse, 22.3 % on VDD and 16.0 % on VSS,
both at the same register file::

  fail drop/VDD: 22.344 % (at most 3), 156 mV at u_fence/u_store_hi.u_macro (89.79, 87.072)
  fail drop/VSS: 15.977 % (at most 3), 112 mV at u_fence/u_store_hi.u_macro (89.79, 87.072)

The flow's own grid analysis in the final report had shown it before sign-off
ran: its worst drop rose from 27.6 mV in run 15 to 304 mV. In the DEF, pdngen
had cut the macro grid's M6 straps to the 2.8 um between its two M5 straps
over the register file (x = 89.44 um to 92.26 um), so they reached none of the
M7 straps at 85.36 um and 97.86 um. The macro grid became an island, fed only
along two 0.12 um M5 straps, 25 um long, from core M6 straps beyond the macro.

Run 17 takes the macro straps out again and keeps the M7 pitch of 12.5 um and
the new bumps.
