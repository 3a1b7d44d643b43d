Hold buffers of the release run of 91bff1c by path class
=========================================================

The release run of commit 91bff1c (run 21) left 11,575 hold buffers, the
instances named ``hold*``. They are 13.3% of the 86,895 cells and 6.41% of
the cell area, for 21,262 flops. The table comes from this command, run on a
copy of that run's results::

  make hold-classes THREADS=3 \
    HOLD_LAYOUT=build/flow/results/asap7/mizzen_prq/base/6_final.odb \
    HOLD_SPEF=build/flow/results/asap7/mizzen_prq/base/6_final.spef

``flow/hold_classes.tcl`` traces each buffer's chain back through buffers and
inverters to its driver and forward to its loads, and takes the first class
that fits: a load at a scan flop's ``SI`` (scan shift), a macro output as
driver (SRAM read data), a macro input as load (SRAM write data and address),
an input port, an output port, then flop to flop in one clock or across
``clk`` and ``reg_clk``. Every chain of this layout started and ended at a
flop, a macro or a port, so none needed the timing path to place it. Four
sessions time it: the func and shift modes, each at SS and at FF, with one
corner's libraries, the extracted SPEF and the mode's constraints read on the
built tree. A slack is the worst hold path through any buffer of the class.
A buffer that cannot be traced would be listed as untraced without stopping
the report, while a missing layout or a name pattern that matches nothing
stops it (``make hold-classes-fails`` shows both).

::

  class                           buffers  area um2  of cells  of area      SS      FF  shift SS  shift FF  least slack now at
  scan shift                         8926     713.0    10.27%    4.85%   +29.3   +11.8     +29.3     +11.8  FF 8926
  SRAM read data                        0       0.0     0.00%    0.00%      --      --        --        --  --
  SRAM write data and address         208      17.7     0.24%    0.12%  +143.9   +40.4        --        --  FF 208
  input ports                        1744     154.1     2.01%    1.05%   +34.6   +10.3        --        --  FF 1744
  output ports                        122       9.3     0.14%    0.06%   +69.3   +29.1        --        --  FF 122
  register to register                575      48.7     0.66%    0.33%   +45.8   +17.8        --        --  FF 575
  clk to reg_clk crossing               0       0.0     0.00%    0.00%      --      --        --        --  --
  untraced                              0       0.0     0.00%    0.00%      --      --        --        --  --
  all hold buffers                  11575     942.8    13.32%    6.41%

  class, without its hold buffers       buffers      SS      FF  met without them
  scan shift                               8926   -24.4   -25.2              6733
  SRAM write data and address               208   +54.4    -8.3               170
  input ports                              1744   -36.6   -29.8                73
  output ports                              122   +42.0   +15.5               122
  register to register                      575    +3.2   -14.5               544

The second table is an estimate: the slack of the worst path through each
buffer less the hold buffers' own delays on it. 'Met' counts the buffers whose
path meets hold without them in every session, though not always with the
repair's 10 ps margin.

Binding corner
--------------

The flow repairs both corners in one session, so which corner asked for a
buffer cannot be told afterwards. The binding corner is therefore taken as the
one with the least slack now, which is FF for all 11,575. The shift mode gives
exactly the functional figures for the scan class. The ``SI`` hold check of
``SDFHx1`` has an entry without a condition, so the functional mode, with
``scan_en`` held at 0, still times every shift path, and the flow repairs
shift hold through it. No crossing buffer exists, because hold between
``clk`` and ``reg_clk`` is a false path in both modes.

Causes
------

*Scan shift.* The chains are stitched by place before the tree, and
``flow/scan_reorder.tcl`` regroups them by clock net after it. Its walk along
a chain followed buffers only, while placement repair had put inverter pairs
on many scan nets, so the walk stopped there. On the placed layout it reached
6,389 of the 21,262 flops, and no flop at all in chains 12 to 14. The rest kept
the placed order, and the log shows 5,425 scan inputs moved. In the routed
layout 9,766 of the 21,246 shifts run from one clock net to another, and they
carry 9,109 of the scan buffers; the 11,480 shifts within one net carry 254. A
shift between two clock gates at FF::

  134.9   u_egress/side_items[2][112]/CLK   (leaf 82, clockgate$_20)
   29.7   clock to QN
   12.5   hold14729/Y
  156.4   u_egress/side_items[3][112]/CLK   (leaf 83, clockgate$_30)
  -11.8   clock reconvergence pessimism, 10.0 uncertainty, 5.1 hold time
   17.3   slack; about +5 without the buffer, under the 10 ps margin

*Input ports.* The minimum input delay is 0 from the register nearest the
mean clock arrival, the least that the specification's port budgets allow. The
480 capture flops are clocked 0 to 30 ps after that register at FF (17 ps on
average), most of them behind a clock gate. The port path has no common clock
to credit, so the 5% early and late derates count on the whole latency of
about 150 ps. ``cmd_data[5]`` needs three ``BUFx4``::

  137.5   reference register's clock, input delay 0
   16.9   port and input buffer
   42.7   hold11626, hold11627, hold11628
  168.2   u_cmd/skid_data[5]/CLK, behind u_cmd/clockgate$_1
   10.0   uncertainty, 4.5 hold time
   15.3   slack; about -27 without the buffers

*SRAM data.* The macros have one typical view, read at both corners, with
flat tables: 50 ps setup and 50 ps hold on every input and 218 ps from clock
to output, derated by 0.90 and 1.10 in the constraints. The read data thus
leaves at least 196 ps after the clock at both corners and needs no buffer.
The clock taps are tuned at SS to lead the flops by the 40 ps of internal
latency. At FF the tree shrinks to a mean of 149 ps while the lead is not
scaled. Against the flops' mean plus 40 ps, ``6_clock.rpt`` puts the 19 pins
between 22 ps early and 43 ps late at SS, and between 11 and 60 ps late at FF.
Hold into the macros therefore binds at FF (-8.3 ps against
+54.4 ps at SS without buffers). Most of these 208 buffers now sit on paths
with 40 to 75 ps of slack at FF. They were placed for the tap positions after
the tree, the taps were tuned again after global routing, and repair never
takes a buffer out.

*Register to register and output ports.* These are copies from flop to flop
across clock gates (``u_drain/stage_tail`` to ``buffer_tail``, 26.6 ps apart
at FF) and port registers that launch early. Of the 122 output buffers, 115
were added at global route, and all of them now sit on paths that meet hold
without them (+15.5 ps at FF).

*Margin.* Repair aims for ``HOLD_SLACK_MARGIN`` (10 ps) on top of the
specification's 10 ps hold uncertainty. Global routing ended at +10.0 ps, the
extracted layout at +8.5 ps and sign-off at +8.3 ps (FF). Of the 4,066
buffers whose worst path had less than 20 ps at global route, extraction moved
that slack by -6.4 ps at worst, and by more than -2 ps for 80 of them. Of the scan buffers, 6,733 sit
on paths that would meet 0 ps without them, but only about 730 would meet the
10 ps margin, so the margin keeps most of them in place once the shifts cross
clock nets.

The fixes are recorded as run 22.
