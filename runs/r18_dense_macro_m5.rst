Runs 17 and 18: static drop at the macros
=========================================

Run 17 took the macro straps of run 16 out again and kept the M7 straps every
12.5 um and the new bumps. The flow's own grid analysis in the final report
put its worst drop at 23.2 mV on VDD and 24.0 mV on VSS, against 27.6 mV and
29.4 mV in run 15. Its full sign-off run is ``build/signoff/full`` at the time
of writing; the drop was measured on run 18 instead.

Run 18 gives the macro grid M5 straps of its own every 1.35 um and nothing
else. They pick up each macro's thin M4 supply rails along their whole length
and join the core's M6 straps, which do cross the macros, so no island forms.
The flow's analysis fell to 21.2 mV on VDD and 15.6 mV on VSS. A sign-off run
of power and drop alone (``--only power,ir``) on this layout gave::

  PASS  power        4 of 4 items passed, 728 s      power_mw=89.278
  OPEN  ir           1 of 2 items passed, 1046 s
        fail drop/VDD: 4.3454 % (at most 3), 30.4 mV at u_fence/u_store_hi.u_macro (89.79, 87.072)

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 16
     - run 18
   * - sign-off drop on VDD
     - 5.8 %
     - 22.3 %
     - 4.3 %
   * - sign-off drop on VSS
     - 6.2 %
     - 16.0 %
     - under 3 % (passes)
   * - flow's worst drop, VDD / VSS
     - 27.6 / 29.4 mV
     - 304 / 273 mV
     - 21.2 / 15.6 mV
   * - setup WNS at SS, final
     - +109.3 ps
     - +132.0 ps
     - +136.4 ps
   * - hold WNS, final
     - +6.9 ps
     - +3.4 ps
     - +5.6 ps
   * - skew at SS / FF, the project's clock check
     - 76.3 / 55.9 ps
     - 45.5 / 42.4 ps
     - 46.9 / 46.4 ps
   * - hold buffers
     - 6.5 %
     - 5.7 %
     - 5.7 %

The VDD miss stays at the fenced-response register file, the macro with the
narrowest body (8.9 um), where the core M6 straps cross few of its rails. Not
tried for lack of time: M6 straps of the macro grid that run the whole macro
width and reach the core M7 straps, wider M6 straps, or a bump row closer to
that macro. The full sign-off run of this layout was not made.
