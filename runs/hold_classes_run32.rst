Hold buffers of run 32 by path class
====================================

Run 32 is the layout of the release candidate: the clock gates in the RTL,
16 walk entries, the scan chains walked through inverters (run 22) and the
SRAM clock taps of runs 27 to 32. It has 3,623 hold buffers, 5.0% of the
72,175 cells and 2.43% of the cell area, for 18,950 flops. The table comes
from the same command as the record of the release run of 91bff1c, on the
final database and SPEF of run 32::

  make hold-classes THREADS=1 \
    HOLD_LAYOUT=build/flow/results/asap7/mizzen_prq/base/6_final.odb \
    HOLD_SPEF=build/flow/results/asap7/mizzen_prq/base/6_final.spef

::

  class                           buffers  area um2  of cells  of area      SS      FF  shift SS  shift FF  least slack now at
  scan shift                         1873     149.1     2.60%    1.19%   +36.4   +11.8     +36.4     +11.8  FF 1873
  SRAM read data                        0       0.0     0.00%    0.00%      --      --        --        --  --
  SRAM write data and address           3       0.3     0.00%    0.00%   +92.8   +24.0        --        --  FF 3
  input ports                        1501     133.3     2.08%    1.07%   +36.0   +10.2        --        --  FF 1501
  output ports                          0       0.0     0.00%    0.00%      --      --        --        --  --
  register to register                246      20.4     0.34%    0.16%   +34.5   +11.2        --        --  FF 246
  clk to reg_clk crossing               0       0.0     0.00%    0.00%      --      --        --        --  --
  untraced                              0       0.0     0.00%    0.00%      --      --        --        --  --
  all hold buffers                   3623     303.0     5.02%    2.43%
  cells 72175, cell area 12491.4 um2; slack in ps is the worst hold path through the class's buffers; parasitics 6_final.spef
  
  class, without its hold buffers       buffers      SS      FF  met without them
  scan shift                               1873   -23.5   -24.8              1441
  SRAM write data and address                 3   +63.8    +8.0                 3
  input ports                              1501   -31.7   -25.7                78
  register to register                      246    +3.8    -4.2               227
  estimate: the worst path through each buffer, less the hold buffers' own delays on it; 'met' counts buffers whose path meets hold without them in every session

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - release of 91bff1c (run 21)
     - run 32
   * - scan shift
     - 8,926
     - 1,873
   * - SRAM read data
     - 0
     - 0
   * - SRAM write data and address
     - 208
     - 3
   * - input ports
     - 1,744
     - 1,501
   * - output ports
     - 122
     - 0
   * - register to register
     - 575
     - 246
   * - all, share of cells and of cell area
     - 11,575, 13.3% and 6.41%
     - 3,623, 5.0% and 2.43%

The scan class fell with the chain order of run 22, which walks each chain
through the inverters that placement repair put on scan nets, so that the
flops of one clock leaf follow each other. The SRAM class fell with the taps
of runs 27 to 32, which aim each SRAM clock pin at the flops that exchange
data with it at both corners. The input ports keep most of theirs: their
minimum input delay is 0 from the mean clock arrival, which the
specification does not allow to be relaxed, and their capturing flops sit
up to 30 ps after the mean at FF. FF binds every class.

The last table estimates, for each buffer, whether its path would meet hold
without the hold buffers on it. 1,441 of the scan buffers and 227 of the
register-to-register ones would: they were inserted against an earlier
state of the tree and taps, and the repair does not remove a buffer that is
no longer needed. Removing them after the last repair was not tried here,
since the target (under 10% of cell area) is met.
