Runs 35 and 36: the first layouts of the release 1.1 ECO
========================================================

Runs 35 and 36 are the first two layouts of the recovery ECO (``make
eco1``), made on the rebuilt database of release 1.0. Both swap the same
60,653 cells to RVT, chosen in one session at SS with 90 ps of setup slack
to keep. They differ in the hold margin to which the hold buffers to remove
are chosen: 10 ps in run 35 and 14 ps in run 36.

Run 35: buffers chosen to the repair margin
-------------------------------------------

With the removals chosen to 10 ps on the release parasitics, 2,518 of the
3,623 hold buffers went. The routed layout's final report read hold at FF
down to +6.0 ps, on input paths of the RX and command interfaces::

  rx_data[14] (input)   u_ingress/slot0[83]$_DFF_P_/D   6.02
  rx_data[14] (input)   u_ingress/slot1[83]$_DFF_P_/D   6.02
  cmd_data[19] (input)  u_cmd/head_data[19]$_DFF_P_/D   8.50

The sessions that choose the lists price each net that loses a buffer by
estimate, since its parasitics in the release SPEF no longer fit. Routed and
extracted, those nets came out up to 4 ps faster. Run 36 chooses the lists
to 14 ps.

Run 36: sign-off of the ECO
---------------------------

With 14 ps, 1,864 hold buffers went, and the flow's final report read hold
at +10.9 ps at FF. The ECO's sign-off configuration ran in full::

  PASS  frozen       8 of 8 items passed
  PASS  slack        36 of 36 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  faults       4 of 4 items passed
  FAIL  goals        5 of 7 items passed
          fail leakage_power_mw: 2.2276 (at most 1.2)
          fail power_mw: 84.041 (at most 83.5)
  SIGNOFF FAIL mizzen_prq_eco1 (not signed off): 30 passed; failed: goals

The two goals had been set before the power of release 1.0 was read by
group. The macros' Liberty alone leaks 2.19 mW at TT, so a leakage target of
1.2 mW for the block could not be met by any change to the standard cells
(run record *Power by group on the release 1.0 layout*). The targets were
set again from that table (specification, section Release 1.1 recovery):
at most 84.1 mW and 2.25 mW.

Sign-off's hold slack passed, but ``make paths`` on sign-off's own
parasitics found the scan path ``u_fence/done_tag_q[1]`` to
``u_ingress/slot1[42]$_DFF_P_/SI`` at +9.4 ps at FF, where release 1.0 has
+18.1 ps. That is under the 10 ps repair margin and worse than the release,
which the guard band does not allow. The flow's own extraction read the same
path at +10.9 ps, 1.5 ps better than sign-off's.

Fix
---

The ECO now times its routed layout again, in the four sessions, on the
flow's extraction (``eco/eco_run.sh``). Every hold endpoint that is under
12 ps there, and worse than in release 1.0, gets a margin of its own, large
enough to cover what it lost, and the lists are chosen again from the
release database. In run 37 two endpoints were raised, the one above to
16.5 ps and ``u_cmd/head_data[55]$_DFF_P_/D`` to 15.5 ps, and the second
round left none under 12 ps.

.. list-table::
   :header-rows: 1

   * - run
     - hold margin of the lists
     - hold buffers removed
     - flow setup / hold
     - sign-off hold at FF
   * - 35
     - 10 ps
     - 2,518
     - +86.7 / +6.0 ps
     - not run
   * - 36
     - 14 ps
     - 1,864
     - +86.8 / +10.9 ps
     - +9.4 ps, worse than the release on one path
   * - 37
     - 14 ps, two endpoints 15.5 and 16.5 ps
     - 1,862
     - +86.8 / +12.2 ps
     - +11.1 ps, SIGNOFF PASS

A margin of 16 ps for every endpoint was also tried on a separate variant.
It removed only 1,564 buffers, which leaves 2,059 and misses the target of
at most 2,000, so the margin is raised only where a routed path needs it.
