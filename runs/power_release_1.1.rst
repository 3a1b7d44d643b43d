Power by group on the release 1.1 layout (run 37)
=================================================

The routed layout of run 37, the release 1.1 ECO, was priced as release 1.0
was (run record *Power by group on the release 1.0 layout*), with the
activity of its own sign-off workload run. The command was::

  make power-groups THREADS=4 \
    POWER_LAYOUT=build/flow/results/asap7/mizzen_prq/eco1/6_final.odb \
    POWER_SPEF=build/flow/results/asap7/mizzen_prq/eco1/6_final.spef \
    POWER_ACTIVITY=build/signoff/mizzen_prq_eco1/activity/activity.tcl \
    POWER_REPORT=build/power/power_groups_eco1.rpt \
    POWER_SIGNOFF_TABLE=build/signoff/mizzen_prq_eco1/power/instances.tsv

It took 9 s and ended with ``power groups: PASS``. The activity file
annotated every pin. The total, 59.670 mW with the macros at their Liberty,
lies 0.22% above sign-off's own table (59.541 mW), as for release 1.0, and
the gap again comes from the flow's extraction against sign-off's.

Before and after
----------------

Power at TT in mW with the workload's activity, and leakage in uW:

.. list-table::
   :header-rows: 1

   * - group
     - cells 1.0
     - cells 1.1
     - total 1.0
     - total 1.1
     - leakage TT 1.0
     - leakage TT 1.1
     - leakage SS 1.0
     - leakage SS 1.1
   * - clock network
     - 1,344
     - 1,344
     - 4.418
     - 4.396
     - 8.6
     - 8.6
     - 80.7
     - 80.7
   * - clock gates
     - 610
     - 610
     - 0.281
     - 0.281
     - 2.1
     - 2.1
     - 20.0
     - 20.0
   * - flops
     - 18,950
     - 18,950
     - 4.870
     - 4.628
     - 55.2
     - 5.6
     - 521.4
     - 76.1
   * - hold buffers
     - 3,623
     - 1,761
     - 0.091
     - 0.056
     - 5.7
     - 0.3
     - 29.8
     - 2.4
   * - other logic
     - 47,648
     - 47,648
     - 2.029
     - 1.910
     - 56.8
     - 19.7
     - 398.3
     - 147.4
   * - standard cells
     - 72,175
     - 70,313
     - 11.688
     - 11.271
     - 128.4
     - 36.3
     - 1,050.1
     - 326.5
   * - macros (Liberty)
     - 17
     - 17
     - 48.400
     - 48.400
     - 2,191.3
     - 2,191.3
     - 2,191.3
     - 2,191.3

Every flop and 38,084 of the 47,648 other logic cells are RVT now; 9,256
stay LVT and 308 SLVT, on the paths that the setup guard band needs. The
clock network and the clock gates are unchanged, as the ECO requires. Their
small change in total (4.418 to 4.396 mW) comes from the lighter clock pins
of the RVT flops.

The standard cells' leakage fell by 72% at TT and by 69% at SS, their
power by 0.42 mW, and sign-off's figure for the block from 84.45 to
84.04 mW. The block's power is still the macros' and the clock's, which the
ECO does not touch. The SS leakage uses the timer's default signal
probabilities, since no activity is read there. Glitch power is left out,
and the macro figures rest on abstract models.
