Power by group on the release 2.0 layout (run 50)
=================================================

The routed layout of run 50, the 1,100 MHz grade after its ECO stage, was
priced by group with the activity of its own sign-off workload run and
sign-off's typical parasitics. The spare clusters' 759 cells (flops, clock
gates, tie cells and open logic) form a group of their own. The command was::

  make power-groups THREADS=1 BUILD=build/flow1100 FUNC_SDC=constraints/func_1100.sdc \
    POWER_LAYOUT=build/flow1100/results/asap7/mizzen_prq/eco/6_final.odb \
    POWER_SPEF=build/signoff/mizzen_prq_1100/parasitics/TT.spef \
    POWER_ACTIVITY=build/signoff/mizzen_prq_1100/activity/activity.tcl \
    POWER_LIMITS=signoff/mizzen_prq_1100.limits.toml \
    POWER_SIGNOFF_TABLE=build/signoff/mizzen_prq_1100/power/instances.tsv \
    POWER_REPORT=build/power_r50/power_groups.rpt

It took 13 s and ended with ``power groups: PASS``. The activity file
annotated every pin (305,527), and with sign-off's own parasitics the total
equals sign-off's table (73.443 mW with the macros at Liberty, 97.943 mW with
the specification's macro figures).

Excerpt of the report (power at TT in mW)::

  Power at TT in mW, with the simulated activity and the given parasitics
  --------------------------------------------------------------------------------------------------------
  group                                 cells   area um2  internal switching   leakage     total  share
  --------------------------------------------------------------------------------------------------------
  clock network                          1374     337.24     2.230     3.382     0.009     5.620   7.7%
  clock gates                             610     168.98     0.310     0.022     0.002     0.334   0.5%
  flops                                 18950    6935.31     5.682     0.178     0.056     5.916   8.1%
  hold buffers                           3966     327.73     0.103     0.027     0.006     0.135   0.2%
  spare cells                             759      88.05     0.134     0.021     0.001     0.156   0.2%
  other logic                           47444    4781.67     0.848     1.636     0.148     2.631   3.6%
  standard cells                        73103   12638.98     9.306     5.265     0.221    14.793  20.1%
  taps, fill, decaps                   108974   12088.23     0.000     0.000     0.000     0.000   0.0%
  macros, Liberty                          17    9996.28    56.303     0.156     2.191    58.650  79.9%
  --------------------------------------------------------------------------------------------------------
  total, macros at Liberty             182094   34723.49    65.609     5.422     2.413    73.443
  macros, specification                    17    9996.28         -         -         -    24.500
  total, macros at specification       182094   34723.49         -         -         -    39.293
  --------------------------------------------------------------------------------------------------------
  Area is that of the cells' outlines. Shares are of the total with macros at Liberty.

The spare cells draw 0.156 mW: 0.134 mW internal, 0.021 mW switching and
0.001 mW leakage. Their logic cells' inputs are tied and their outputs open,
so what they draw apart from leakage is the clock of their 66 flops and 33
gates, about 0.16% of the block's 97.94 mW. The clock buffers that the tree
builder added to reach the 33 gates are counted in the clock network and
are not split out. Leakage of the group at SS is 6.08 uW of 1,490 uW for the
standard cells.
