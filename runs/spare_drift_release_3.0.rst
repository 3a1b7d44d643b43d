Spare cluster drift on the release 3.0 layout (run 54)
======================================================

The tables below are the output of ``make spare-drift`` on the routed layout
of run 54 after its ECO stage, copied unchanged below the command. The
command was::

  make w32-spare-drift THREADS=2 \
    SPARE_DRIFT_LAYOUT=build/w32/results/asap7/mizzen_prq/eco/6_final.odb

It read ``eco/6_final.odb`` and the placement list that the derivative's
spare cell steps wrote, ``base/spare_cells.txt``. In the derivative the
clusters are placed after the first placement and moved again to their
units' shares after the timed placement (``flow/spare_recentre.tcl``), which
rewrites that list, so the drift counts from the second place. On run 53's
layout, without the second move, the largest drift was 213.3 um
(``spare_walker_if_2``), and the walker interface's and record allocator's
clusters lay 139 to 213 um from their places. The command printed (lines
folded at 100 characters)::

  spare drift: 37 clusters, largest drift 12.7 um; table in build/w32/spare_drift/spare_drift.rst
  spare drift: units with cells more than 40 um from a cluster of their own: u_cmd (123.6 um, 102 cell
  s), u_complete (138.0 um, 374 cells), u_cpl_queue (143.1 um, 235 cells), u_drain (52.1 um, 316 cells
  ), u_egress (136.7 um, 2 cells), u_fence (96.4 um, 1148 cells), u_group_tracker (130.6 um, 316 cells
  ), u_ingress (180.1 um, 549 cells), u_queue_store (139.2 um, 453 cells), u_record_alloc (78.1 um, 3 
  cells), u_reg_bridge (107.0 um, 3 cells), u_regs (43.1 um, 1 cells), u_walk_match (123.3 um, 193 cel
  ls), u_walker_if (194.6 um, 552 cells)
  spare drift: done

Spare clusters of 6_final.odb, written by flow/spare_drift.tcl (make spare-drift).
Distances are rectilinear, in um, between cell centres.

Clusters: placed at (x, y), now at the mean of their cells; drift between the two; spread is the
farthest cell of the cluster from that mean.

::

  cluster                unit             placed_x placed_y    now_x   now_y   drift  spread   n
  spare_walk_match_0     u_walk_match        181.8    74.3    180.2    74.2     1.7     4.7  23
  spare_walk_match_1     u_walk_match        175.7    93.4    175.7   106.0    12.7    39.6  23
  spare_walk_match_2     u_walk_match        168.0   119.0    168.1   119.2     0.3     2.1  23
  spare_walk_match_3     u_walk_match        189.0   121.6    189.8   121.3     1.1     3.9  23
  spare_walk_match_4     u_walk_match        226.0    42.2    224.1    42.2     1.9     5.0  23
  spare_walk_match_5     u_walk_match        220.7    70.5    219.6    70.6     1.2     3.9  23
  spare_walk_match_6     u_walk_match        205.5   111.0    205.8   111.6     1.0     4.0  23
  spare_walk_match_7     u_walk_match        218.2   107.8    219.0   107.7     0.9     3.4  23
  spare_walk_match_8     u_walk_match        233.2   110.1    233.4   110.1     0.3     2.7  23
  spare_fence_0          u_fence             135.4    22.7    134.2    22.0     1.9     4.9  23
  spare_fence_1          u_fence             140.6    46.2    141.7    46.0     1.4     3.4  23
  spare_fence_2          u_fence             160.2    42.2    159.7    40.6     2.1     5.6  23
  spare_fence_3          u_fence             173.5    37.3    173.0    37.1     0.7     2.1  23
  spare_fence_4          u_fence             200.8    47.6    201.5    47.9     1.0     2.6  23
  spare_group_tracker_0  u_group_tracker     119.7    57.4    120.3    54.5     3.5     9.6  23
  spare_group_tracker_1  u_group_tracker     120.9    92.5    121.5    92.9     1.0     2.2  23
  spare_group_tracker_2  u_group_tracker     131.4    79.1    130.4    78.8     1.3     2.2  23
  spare_group_tracker_3  u_group_tracker     140.7    77.4    141.2    77.6     0.8     3.7  23
  spare_regs_0           u_regs               21.9    24.7     17.0    24.6     5.1    11.6  23
  spare_regs_1           u_regs               46.0    21.0     45.8    15.3     5.9    15.3  23
  spare_regs_2           u_regs               69.2    26.9     70.0    22.8     4.9    14.7  23
  spare_regs_3           u_regs               90.6    25.5     91.1    26.1     1.1     2.8  23
  spare_drain_0          u_drain              26.8    33.2     26.0    32.8     1.1     2.2  23
  spare_drain_1          u_drain              60.2    37.5     60.7    37.8     0.8     2.4  23
  spare_drain_2          u_drain              96.1    30.6     96.5    30.0     0.9     3.2  23
  spare_walker_if_0      u_walker_if         187.4    25.6    185.8    25.7     1.8     4.8  23
  spare_walker_if_1      u_walker_if         247.7     9.0    247.8     7.8     1.3     4.3  23
  spare_walker_if_2      u_walker_if         245.4    24.6    250.6    24.3     5.5    13.6  23
  spare_queue_store_0    u_queue_store        91.1    54.5     91.1    54.1     0.3     1.7  23
  spare_queue_store_1    u_queue_store        89.1    66.8     89.8    66.5     1.0     1.8  23
  spare_record_alloc_0   u_record_alloc      156.3   134.8    155.4   134.9     0.9     2.4  23
  spare_cpl_queue_0      u_cpl_queue         271.2    51.9    272.1    51.7     1.1     2.3  23
  spare_egress_0         u_egress            257.9    36.1    258.2    33.1     3.4    11.6  23
  spare_ingress_0        u_ingress           152.8    50.5    152.9    50.7     0.3     1.8  23
  spare_cmd_0            u_cmd               128.0    13.7    128.1    14.3     0.7     2.8  23
  spare_complete_0       u_complete          196.2    79.8    197.2    79.9     1.1     3.5  23
  spare_reg_bridge_0     u_reg_bridge         83.5     5.8     89.9     5.7     6.4    16.8  23

Units: for each logic cell the distance to the nearest cluster of its own unit; the farthest
cell (own_far), the 90th percentile (own_p90), the cells farther than 40 um (beyond, count and
share), and the farthest cell from the nearest cluster of any unit on the same clock (any_far).

::

  unit              cells clus  own_far  own_p90   beyond    share  any_far
  u_cmd               875    1    123.6     41.6      102    11.7%     35.0
  u_complete          659    1    138.0     81.8      374    56.8%     71.5
  u_cpl_queue        2261    1    143.1     50.5      235    10.4%     48.3
  u_drain            7569    3     52.1     33.4      316     4.2%     38.5
  u_egress           1469    1    136.7     22.9        2     0.1%     29.2
  u_fence           11006    5     96.4     40.9     1148    10.4%     37.9
  u_group_tracker   10037    4    130.6     29.5      316     3.1%     60.2
  u_ingress           937    1    180.1     59.2      549    58.6%     42.2
  u_queue_store      2712    2    139.2     60.4      453    16.7%    108.3
  u_record_alloc     1713    1     78.1     13.9        3     0.2%     29.9
  u_reg_bridge        265    1    107.0     20.8        3     1.1%    107.0
  u_regs             9194    4     43.1     25.8        1     0.0%     31.6
  u_walk_match      22787    9    123.3     29.5      193     0.8%     45.0
  u_walker_if        5911    3    194.6     39.6      552     9.3%     45.6

Every cluster now sits within 12.7 um of its place, at its unit's cells.
The units whose cells lie more than 40 um from any cluster of their own are
those spread over the die with one cluster, or with fewer clusters than
parts: the request records' unit (``u_complete``) has cells beside both
records and the waiter links, and the ingress feeds both the walk match and
the fence. The cluster count stays at the block's rule of one for every
started 2,500 cells (37 clusters). Held or added clusters for those units
were not tried, so a metal change there needs the nearest cluster of another
unit on the same clock (``any_far``) or a longer wire.
