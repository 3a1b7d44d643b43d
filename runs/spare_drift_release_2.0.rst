Spare cluster drift on the release 2.0 layout (run 50)
======================================================

The tables below are the output of ``make spare-drift`` on the routed layout
of run 50 after its ECO stage, copied unchanged below the command. The
command was::

  make spare-drift THREADS=1 BUILD=build/flow1100 \
    RESULTS=build/flow1100/results/asap7/mizzen_prq/eco \
    SPARE_DRIFT_DIR=build/spare_drift_r50

It read ``eco/6_final.odb`` and the placement list that the spare cell step
wrote, ``base/spare_cells.txt``, and printed (lines folded at 100 characters)::

  spare drift: 33 clusters, largest drift 64.8 um; table in build/spare_drift_r50/spare_drift.rst
  spare drift: units with cells more than 40 um from a cluster of their own: u_cmd (138.3 um, 30 
  cells), u_complete (154.6 um, 368 cells), u_cpl_queue (201.8 um, 339 cells), u_drain (54.5 um, 523 
  cells), u_egress (149.5 um, 227 cells), u_fence (72.6 um, 1301 cells), u_group_tracker (148.0 um, 
  188 cells), u_ingress (128.9 um, 424 cells), u_queue_store (117.0 um, 174 cells), u_record_alloc 
  (139.6 um, 2 cells), u_reg_bridge (86.1 um, 1 cells), u_regs (46.1 um, 718 cells), u_walk_match 
  (100.9 um, 300 cells), u_walker_if (212.6 um, 372 cells)
  spare drift: done

Spare clusters of 6_final.odb, written by flow/spare_drift.tcl (make spare-drift).
Distances are rectilinear, in um, between cell centres.

Clusters: placed at (x, y), now at the mean of their cells; drift between the two; spread is the
farthest cell of the cluster from that mean.

::

  cluster                unit             placed_x placed_y    now_x   now_y   drift  spread   n
  spare_walk_match_0     u_walk_match        175.1    62.3    174.5    69.3     7.5     9.0  23
  spare_walk_match_1     u_walk_match        211.4    31.4    225.6     4.7    41.0     6.5  23
  spare_walk_match_2     u_walk_match        203.8    66.6    230.3    57.1    36.0     5.0  23
  spare_walk_match_3     u_walk_match        178.4   100.3    181.2    93.4     9.8     2.7  23
  spare_walk_match_4     u_walk_match        209.5    85.7    215.9    87.6     8.3     2.9  23
  spare_walk_match_5     u_walk_match        200.9   121.6    213.9   123.5    14.8     2.3  23
  spare_fence_0          u_fence             132.6    34.6    131.7    28.3     7.2     2.1  23
  spare_fence_1          u_fence             133.3    56.9    136.0    67.5    13.3    10.7  23
  spare_fence_2          u_fence             153.7    36.8    161.7    52.2    23.4     3.3  23
  spare_fence_3          u_fence             164.8    29.0    158.0    47.9    25.6     2.4  23
  spare_fence_4          u_fence             193.9    42.2    199.8    38.1    10.1     1.7  23
  spare_group_tracker_0  u_group_tracker     123.5    89.4    147.7    89.2    24.4    27.6  23
  spare_group_tracker_1  u_group_tracker     127.0   121.4    122.8   120.3     5.3     1.8  23
  spare_group_tracker_2  u_group_tracker     144.1   105.2    153.3    90.1    24.3     2.9  23
  spare_group_tracker_3  u_group_tracker     145.3   127.4    157.9   130.8    16.0     2.1  23
  spare_regs_0           u_regs               45.4    12.7     20.6     2.6    34.9    13.5  23
  spare_regs_1           u_regs               49.5    32.0     18.4    26.8    36.3    20.2  23
  spare_regs_2           u_regs               77.0    25.6     92.7    15.2    26.2     3.0  23
  spare_regs_3           u_regs               99.1    26.9     91.2    46.1    27.1     3.5  23
  spare_drain_0          u_drain              24.4    26.9     14.1    31.8    15.2     3.2  23
  spare_drain_1          u_drain              61.8    28.9     63.2    33.9     6.4     2.1  23
  spare_drain_2          u_drain             105.4    31.3    106.4     8.6    23.7    21.6  23
  spare_walker_if_0      u_walker_if         196.8    11.3    200.0     4.5     9.9     8.5  23
  spare_walker_if_1      u_walker_if         205.5    48.8    218.7    44.8    17.1    10.6  23
  spare_queue_store_0    u_queue_store        68.2    60.6     59.3    50.6    18.8     2.9  23
  spare_queue_store_1    u_queue_store       112.8    55.8    121.2    60.2    12.9     4.6  23
  spare_record_alloc_0   u_record_alloc      220.2   110.7    170.4   125.6    64.8     2.8  23
  spare_cpl_queue_0      u_cpl_queue         250.6    53.1    267.0    46.8    22.8     6.3  23
  spare_egress_0         u_egress            239.8    30.8    258.5     4.2    45.3     3.0  23
  spare_ingress_0        u_ingress           145.1    35.5    154.0    44.8    18.2     2.2  23
  spare_cmd_0            u_cmd               121.3     9.5    126.2    14.2     9.6     2.3  23
  spare_complete_0       u_complete          189.5    41.1    187.3    50.5    11.7     3.0  23
  spare_reg_bridge_0     u_reg_bridge         80.4     4.2     83.2     3.1     3.8     3.1  23

Units: for each logic cell the distance to the nearest cluster of its own unit; the farthest
cell (own_far), the 90th percentile (own_p90), the cells farther than 40 um (beyond, count and
share), and the farthest cell from the nearest cluster of any unit on the same clock (any_far).

::

  unit              cells clus  own_far  own_p90   beyond    share  any_far
  u_cmd               799    1    138.3     24.6       30     3.8%     40.5
  u_complete          608    1    154.6    103.9      368    60.5%     64.3
  u_cpl_queue        1969    1    201.8     68.8      339    17.2%     37.2
  u_drain            7709    3     54.5     37.8      523     6.8%     36.9
  u_egress           1355    1    149.5     43.5      227    16.8%     40.2
  u_fence           10554    5     72.6     41.7     1301    12.3%     42.7
  u_group_tracker    9567    4    148.0     27.0      188     2.0%     34.9
  u_ingress           881    1    128.9     50.9      424    48.1%     40.2
  u_queue_store      2428    2    117.0     35.5      174     7.2%     90.6
  u_record_alloc     1691    1    139.6     21.0        2     0.1%     27.2
  u_reg_bridge        268    1     86.1     16.4        1     0.4%     86.1
  u_regs             9195    4     46.1     38.9      718     7.8%     36.9
  u_walk_match      13502    6    100.9     30.1      300     2.2%     36.9
  u_walker_if        3344    2    212.6     41.4      372    11.1%     37.3
