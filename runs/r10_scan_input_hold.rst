Runs 10 and 11: hold on the scan inputs
=======================================

The port budgets count from the register nearest the mean clock arrival, and
the flow chose that register once, when it read the constraints again after the
clock tree. Sign-off chooses it on the extracted layout. On the first full
sign-off run the ten worst hold paths at every corner ran from a ``scan_in``
port to the first flop of its chain, with 0.4 ps left at TT (run 8).

Run 10
------

The constraints are now read again after global routing, before the last
repair, and in the final report, so that the flow times the ports as sign-off
does. The final report then showed what had been hidden, a hold miss at FF on
the port of chain 11::

  scan_in[11] (input)  u_walker_if/response[12]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   -1.26
  scan_in[12] (input)  u_walker_if/response[52]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)    3.27
  scan_in[9] (input)   u_walker_if/queue[1110]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)     4.45

These paths hold an input buffer and nothing else, and their first flops sit
in the walker interface, clocked 26 ps after the mean at FF. Global routing had
them at +10 ps; the reference register moved again in routing and extraction.

Run 11
------

The repair after global routing now gives the 16 scan inputs a minimum input
delay of -20 ps, so that their hold is repaired with 20 ps more in hand, and
reads the constraints again afterwards. Only these ports are treated so: every
other input reaches its flop through logic.

.. list-table::
   :header-rows: 1

   * - figure, final
     - run 9
     - run 10
     - run 11
   * - hold WNS, flow's own timing
     - +7.2 ps (reference from the clock tree)
     - -1.3 ps (reference renewed)
     - +8.2 ps (reference renewed)
   * - setup WNS at SS
     - +128.8 ps
     - +124.8 ps
     - +128.0 ps
   * - hold buffers
     - 8,252 (5.4 %)
     - 8,220 (5.4 %)
     - 8,236 (5.4 %)
   * - skew at SS / FF
     - 51.7 / 52.6 ps
     - --
     - 54.6 / 50.6 ps (clock check)
