Mizzen-PRQ integration notes
============================

Mizzen-PRQ sits between the host bridge of one CXL root port and the IOMMU
core. The die carries eight copies of the block ``mizzen_prq``, one per root
port, and the south edge of every copy abuts the IOMMU core. This document
tells you how to place, clock, reset, power and test each copy, and which
rules the host bridge, the IOMMU core, the register master and software must
keep. The ports, formats and registers are specified in Mizzen-PRQ
interface, and the block itself in Mizzen-PRQ specification.

Runs behind the figures
-----------------------

The releases to integrate are 1.4 at 900 MHz, 2.2 at 1,100 MHz and 3.3, the
derivative with 32 walk entries. Each is a new layout of the RTL with the
fixes of the register crossing and the RX ingress: all three come from run
70 and are signed off by runs 71 (release 1.4), 72 (release 2.2) and 73
(release 3.3), and again with the release bars by run 74. Section Releases 1.4, 2.2 and 3.3: the fixed RTL gives their
figures, each with its source run or a committed view. Releases 1.3 and 3.2
(run 63) and 2.1 (run 67), signed off by the release run 69, carry a
crossing that a register reset can make repeat the last register access
(Mizzen-PRQ design review, row 37), and are not to be integrated.

The sections from Placement to Scan give the rules that hold for every
release. Placement gives release 1.4's outline, and the tables of figures in
the other sections are release 1.0's, from run 32, each row naming its run.
The sections of releases 1.1 to 3.1 name their own runs (37, 41, 50, 54 and
56 to 58) and stay as the record of releases that are replaced.

.. list-table::
   :header-rows: 1

   * - run
     - what it is
     - state
   * - run 70
     - Run 70 in Layout runs: the three layouts of the fixed RTL of commit
       93f5724. ``make layout`` gives level ``mizzen_prq`` (release 1.4),
       ``make grade-layout`` level ``mizzen_prq_1100`` (release 2.2) and
       ``make w32-layout`` level ``mizzen_prq_w32`` (release 3.3), each with
       its ECO stage, and the views come from each level's hand-off build.
       They replace the layouts of runs 63 and 67 (releases 1.3, 2.1 and
       3.2).
     - signed off by runs 71, 72 and 73 (with ``--record``: SIGNOFF PASS,
       30, 31 and 31 passed) and again with ``--release`` by run 74 (31, 32
       and 32 passed)
   * - run 32
     - Run 32 in Layout runs: the layout of commit 5cd80c6 (clock gates in
       the RTL, 16 walk entries), built by ``make handoff`` and judged by a
       full sign-off run. The release run of commit 499a20f built the same
       layout again from a clean clone: its views, SPEF and netlist are
       identical.
     - signed off: the release run of commit 499a20f ended SIGNOFF PASS
       with the release bars (release 1.0). Run 32's own sign-off run had
       failed only in its static drop check, whose list of ``VSS`` bumps
       held a column that lies on no ``VSS`` strap of the narrower die
       (section Power grid).

   * - run 37
     - Run 37 in Layout runs: release 1.1, the ECO of ``make eco1`` on the
       rebuilt layout of release 1.0, with its views built by ``make
       eco1-handoff`` and judged by the sign-off configuration of level
       ``mizzen_prq_eco1``. The release run of commit 7035d5f built the
       same layout again from a clean clone.
     - signed off: the release run of commit 7035d5f ended SIGNOFF PASS
       with the release bars at both levels (release 1.1)
   * - run 54
     - Run 54 in Layout runs: the derivative with 32 walk entries, laid out
       in ``build/w32`` by ``make w32-layout`` from commit 19d9856, with its
       views built by ``make w32-handoff-build``, judged by the sign-off
       configuration of level ``mizzen_prq_w32``
     - signed off: the release run of commit be8c2f7 (run 55) built the
       same layout again from a clean clone and ended SIGNOFF PASS with the
       release bars at all five levels (release 3.0)

The hand-off views in ``handoff/release-1.0`` are those of run 32, so their
clock report and Liberty models give the same figures as the tables below
outside section Release 1.1.

Placement
---------

The outline of release 1.4 is 285.12 x 142.56 um, and release 2.2's is
284.58 x 142.29 um (section Releases 1.4, 2.2 and 3.3: the fixed RTL, which
also gives release 3.3's). Place every copy unrotated (R0), with its south
edge against the IOMMU core. All 1,382 signal pins sit on that edge, and their
order from west to east follows the IOMMU core's bit order (section Pins).
A mirrored copy would reverse that order along the edge.

The abstract view obstructs every layer from M1 to M9 over the whole
outline. Route nothing across the block, and reach each pin from outside
its south edge. Inside the block, signals use M2 to M7, and M8 and M9 carry
power only. Your supply connects to the block's M9 straps at the bump sites
of section Power grid, and that pattern also fixes where each copy can go.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - scan shift
     - drives
   * - ``clk``
     - 900 MHz (1.111 ns)
     - 100 MHz (10 ns), from the tester
     - every core flop and the 19 SRAM clock pins
   * - ``reg_clk``
     - 250 MHz (4.0 ns)
     - 100 MHz (10 ns), from the tester
     - the register front end and scan chain 15

``clk`` and ``reg_clk`` are asynchronous to each other, and you need no
phase relation between them in either mode. In functional mode ``clk`` must
run at least as fast as ``reg_clk``, or the register rules of a reset no
longer hold (Mizzen-PRQ interface, section Resets). The only paths between them are the register
handshake crossing inside the block, which passes its request, done and
restart levels through two-flop synchronizers and the address and data as
held words.

Every port budget counts from the mean clock arrival at the block's own
registers on the clock of that port (section Port budgets). Your clock tree
must therefore deliver ``clk`` to the block's ``clk`` pin early enough that
your delay to the pin plus the block's insertion delay to the mean of its
flops equals your delay to the IOMMU core and host bridge registers that
exchange data with the block. Balance ``reg_clk`` against the register
master in the same way. Do this at SS and at FF. The block's insertion delay
at FF is far smaller than at SS (Clock figures), so a tree that balances at
one corner alone loses the difference at the other. Any mismatch comes out
of the external delays of section Port budgets, and at FF out of the hold
slack in Port figures too.

The Liberty models carry the block's insertion delay in every arc from
``clk`` and ``reg_clk``, and as ``min_clock_tree_path`` and
``max_clock_tree_path`` on both clock pins. Your timer therefore sees it
without further settings, and a clock tree builder that reads these
attributes can balance the block as one sink.

Each SRAM macro has 40 ps of internal clock latency. The block feeds each
of its 19 SRAM clock pins through a tap buffer on an upper net of its own
tree, with up to two delay buffers behind it, so that with that latency the
pin lines up with the flops that exchange data with the macro. Each tap is
chosen at SS and at FF at once. Tree delays shrink from SS to FF while the
40 ps does not, so the pins come out somewhat early at SS and late at FF.
All of this stays inside the block, which has one ``clk`` pin, so there is
nothing for you to do about the SRAMs. The clock figures count every SRAM
pin with its 40 ps. The block's own targets are 80 ps of skew and 350 ps of
insertion delay (Mizzen-PRQ specification, section Clocking and resets).

.. list-table:: Clock figures, in ps without derates, from the clock report of each run
   :header-rows: 1

   * - clock
     - sinks
     - corner
     - earliest
     - mean
     - latest
     - skew
     - run
   * - ``clk``
     - 18,869 flops
     - SS
     - 255.8
     - 270.6
     - 281.6
     - 25.8
     - run 32
   * - ``clk``
     - 19 SRAM clock pins, at the pin
     - SS
     - 195.0
     - --
     - 231.9
     - --
     - run 32
   * - ``clk``
     - 19 SRAM clock pins, with 40 ps
     - SS
     - 235.0
     - --
     - 271.9
     - --
     - run 32
   * - ``clk``
     - flops and SRAM pins with 40 ps
     - SS
     - 235.0
     - --
     - 281.6
     - 46.6
     - run 32
   * - ``clk``
     - 18,869 flops
     - FF
     - 148.5
     - 157.5
     - 164.0
     - 15.5
     - run 32
   * - ``clk``
     - 19 SRAM clock pins, at the pin
     - FF
     - 123.1
     - --
     - 144.0
     - --
     - run 32
   * - ``clk``
     - 19 SRAM clock pins, with 40 ps
     - FF
     - 163.1
     - --
     - 184.0
     - --
     - run 32
   * - ``clk``
     - flops and SRAM pins with 40 ps
     - FF
     - 148.5
     - --
     - 184.0
     - 35.4
     - run 32
   * - ``reg_clk``
     - 81 flops
     - SS
     - 97.7
     - 99.3
     - 100.7
     - 2.9
     - run 32
   * - ``reg_clk``
     - 81 flops
     - FF
     - 55.1
     - 56.4
     - 57.2
     - 2.1
     - run 32

The clock report takes the late arrival of the rising edge at each sink, and
gives the same figures per unit and per SRAM clock pin. The port budgets
count from the mean arrival at the flops as sign-off takes it, midway
between the early and late derated arrivals. In run 32 that is 261.9 ps at
SS and 153.6 ps at FF on ``clk``, and 96.9 ps and 55.5 ps on ``reg_clk``.

.. list-table:: Clock pin figures, from the Liberty models of each run
   :header-rows: 1

   * - pin
     - capacitance at SS (fF)
     - capacitance at FF (fF)
     - run
   * - ``clk``
     - 10.34
     - 10.80
     - run 32
   * - ``reg_clk``
     - 9.94
     - 10.76
     - run 32

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized on
     - resets
     - held off while it acts
   * - ``rst_n``
     - ``clk``
     - the core: every translation request, walk, completion, held message,
       fence entry, open page request group, queued descriptor and register
       value; the walker credits restart at their reset values
     - ``rx_ready``, ``cmd_ready``, ``tx_valid``, ``walk_req_valid`` and
       ``mem_wr_valid`` are low
   * - ``reg_rst_n``
     - ``reg_clk``
     - the register front end and its side of the crossing; the core side
       of the crossing restarts with it
     - ``reg_ack`` is low

Both resets are active low and may fall and rise at any time with respect
to their clocks. Each passes a two-flop synchronizer on its own clock, at
assertion as well as at release, because no ASAP7 scan flop has an
asynchronous reset. A reset therefore acts only while its clock runs. It
takes effect from the third cycle after it falls and ends in the first
cycle after the synchronized release (Mizzen-PRQ interface, section
Resets). Hold each reset low for at least two cycles of its clock, so that
the first synchronizer stage samples it low at least once away from its
edges.

At power-up, hold both resets low while both clocks run, then release them
in either order. The specification sets no order between them. A register
access that the core side has performed before a core reset completes with
its own result. One that reaches the core side during the reset, or that
the reset cut before it completed, waits. After the reset, such a read
returns the reset value and such a write is applied. After ``reg_rst_n``
the front end takes no request until its restart handshake with the core
side has ended (Mizzen-PRQ interface, section Resets). Until a reset has
passed its synchronizer, the block's outputs on that clock are unknown. The IOMMU core shares ``rst_n`` and the register master
shares ``reg_rst_n``, and each must ignore the block while its own reset is
asserted. The host bridge must do the same while ``rst_n`` is low.

Each reset can be asserted alone. What a core reset discards, and what
software must do afterwards, is given in section Register master and
software.

Port budgets
------------

Most inputs go straight to a flop inside the block and most outputs come
straight from one. ``rx_valid``, ``rx_data`` bits 3:0, ``tx_ready``,
``cmd_valid``, ``mem_wr_ready`` and ``reg_req`` feed handshake logic and
clock-gate enables before any flop, ``walk_rsp_valid`` drives a clock-gate enable
directly, and ``rx_ready`` is its flop gated with the synchronized core
reset. The figures below time these paths as they are. The external
delays below are your part of each path, counted from the mean clock
arrival at the block's registers on the port's clock. The block keeps the
rest of the period less 35 ps of setup uncertainty. The minimum external delay is 0 ps on every port: an input may
change from the mean clock arrival on, and an output need only hold its
value up to that arrival.

Functional mode:

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - clock
     - input delay (ps)
     - output delay (ps)
   * - RX
     - ``rx_valid``, ``rx_data``, ``rx_guest``
     - ``rx_ready``
     - ``clk``
     - 445
     - 445
   * - TX
     - ``tx_ready``
     - ``tx_valid``, ``tx_data``
     - ``clk``
     - 445
     - 445
   * - walker request
     - ``walk_req_credit``
     - ``walk_req_valid``, ``walk_req_data``
     - ``clk``
     - 555
     - 555
   * - walker response
     - ``walk_rsp_valid``, ``walk_rsp_data``
     - ``walk_rsp_credit``
     - ``clk``
     - 555
     - 555
   * - command
     - ``cmd_valid``, ``cmd_data``
     - ``cmd_ready``, ``cmd_done_valid``, ``cmd_done_tag``
     - ``clk``
     - 555
     - 555
   * - memory write
     - ``mem_wr_ready``
     - ``mem_wr_valid``, ``mem_wr_addr``, ``mem_wr_data``, ``mem_wr_strb``
     - ``clk``
     - 500
     - 500
   * - register
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2,000
     - 2,000

In scan shift every port has 3.0 ns in and 3.0 ns out of the 10 ns period,
for the tester and the die's scan routing. ``scan_in[15]``,
``scan_out[15]`` and the register ports count from ``reg_clk``, all other
ports from ``clk``.

Some ports have no budget. ``rst_n`` and ``reg_rst_n`` enter their
synchronizers with a maximum delay of one period of their clock in
functional mode and of 10 ns in shift, and no hold check. In functional
mode the scan ports are bounded to one ``clk`` period in the same way.
``scan_en`` is a constant in each timed mode (0 in functional mode, 1 in
shift), so no path from it is timed.

Every input is assumed to be driven by ``BUFx4_ASAP7_75t_L``, and every
input and output pin carries 4 fF. Drive each input at least that strongly
and load each output with no more, or the block's part of the path grows
beyond what sign-off timed.

The table below gives the worst slack of the block's part of each
interface, from sign-off's timing with extracted parasitics and 5% derates.
Each figure is the least slack among the endpoints whose worst path starts
at one of the interface's inputs, or ends at one of its outputs. The hold
slack is the margin that your clock balance at FF may use. An input may
change that much before the block's mean clock arrival, and an output holds
its value that long after it. The port registers of ``clk`` lie within
13.5 ps of the mean arrival at SS and 9.5 ps at FF, those of ``reg_clk``
within 1.4 ps (run 32, sign-off's clock check).

.. list-table:: Port figures, worst slack in ps, setup at SS and hold at FF, functional mode unless stated
   :header-rows: 1

   * - interface
     - input setup
     - input hold
     - output setup
     - output hold
     - run
   * - RX
     - 279.7
     - 10.9
     - 230.6
     - 50.0
     - run 32
   * - TX
     - 314.7
     - 17.4
     - 469.9
     - 41.6
     - run 32
   * - walker request
     - 298.5
     - 32.6
     - 353.5
     - 44.3
     - run 32
   * - walker response
     - 280.5
     - 15.0
     - 365.5
     - 58.5
     - run 32
   * - command
     - 245.9
     - 18.0
     - 378.8
     - 43.2
     - run 32
   * - memory write
     - 183.8
     - 27.1
     - 328.3
     - 44.0
     - run 32
   * - register
     - 1,736.5
     - 10.6
     - 1,764.5
     - 42.0
     - run 32
   * - every port, scan shift
     - 6,572.8 or more
     - as in functional mode
     - 6,564.6 or more
     - as in functional mode
     - run 32

The Liberty models give your timer the block's part of each port path. Read
back alone, each interface is within its budget in both models, with the
least margin on ``mem_wr_ready``: 215.4 ps at SS and 374.1 ps at FF (run
32). Their margins lie 6 to 33 ps above sign-off's slack on the same inputs
and within 7 ps of it on the outputs (Hand-off views, section Views of run
32). Sign-off's port timing stays the judge of the budgets.

Pins
----

Every signal pin is on the south edge, grouped by interface, with the bits
of each port running from bit 0 upwards. The pins alternate between M3 and
M5, starting with M3 at the west end. They are spread evenly along the edge
from 2 um inside each corner, and each is moved to the nearest routing
track of its layer. A pin is the minimum width of its layer (0.018 um on M3,
0.024 um on M5) and 0.192 um deep from the edge.

The full order, one pin a line with its index, interface and layer, is
``mizzen_prq_pin_order.txt`` in the hand-off folder. It is a copy of the
list that the layout reads, and Mizzen-PRQ interface, section Pin order,
gives the same order by port.

.. list-table:: Pin figures, in um from the block's west edge to the pin centres, from the abstract view of each run
   :header-rows: 1

   * - interface, west to east
     - pins
     - first pin
     - last pin
     - run
   * - memory write
     - 349
     - 2.097
     - 72.621
     - run 32
   * - register
     - 77
     - 72.828
     - 88.236
     - run 32
   * - scan
     - 33
     - 88.425
     - 94.905
     - run 32
   * - command
     - 139
     - 95.100
     - 123.084
     - run 32
   * - clocks and resets (``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``)
     - 4
     - 123.273
     - 123.900
     - run 32
   * - RX
     - 262
     - 124.101
     - 176.988
     - run 32
   * - walker request
     - 130
     - 177.165
     - 203.340
     - run 32
   * - walker response
     - 130
     - 203.517
     - 229.644
     - run 32
   * - TX
     - 258
     - 229.869
     - 281.916
     - run 32

.. list-table:: Pin pitch figures, from the layout log and the abstract view of each run
   :header-rows: 1

   * - pitch
     - um
     - run
   * - mean, along the edge
     - 0.203
     - run 32
   * - between neighbouring pins, after the move to the tracks
     - 0.165 to 0.243
     - run 32
   * - between neighbouring pins on one layer
     - 0.384 to 0.432
     - run 32

Power grid
----------

The grid carries ``VDD`` and ``VSS`` from M9 down to the M1 and M2 rails of
the cell rows. The abstract view gives the M9 straps as the block's supply
pins. Each strap runs north to south over the full core height, from
y = 2.151 um to 139.869 um (abstract view of run 32).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - first ``VSS`` strap (um)
     - first ``VDD`` strap (um)
     - where
   * - M1, M2
     - east to west
     - 0.018
     - 0.54
     - on the cell rows
     - on the cell rows
     - cell rails
   * - M5
     - north to south
     - 0.12
     - 5.4
     - 0.3
     - 0.492
     - whole core
   * - M5
     - north to south
     - 0.12
     - 1.35
     - --
     - --
     - over each macro, 2 um halo, picking up the macro's M4 supply pins
   * - M6
     - east to west
     - 0.288
     - 5.4
     - 0.513
     - 0.897
     - whole core
   * - M7
     - north to south
     - 0.544
     - 12.5
     - 5.0
     - 8.2
     - whole core
   * - M8
     - east to west
     - 2.0
     - 6.25
     - 5.075
     - 8.2
     - whole core
   * - M9
     - north to south
     - 2.0
     - 6.25
     - 5.075
     - 8.2
     - whole core, the supply pins

Strap positions are strap centres, measured from the core's south-west
corner, which is 2.16 um inside the outline in both directions. On M9 the
``VDD`` straps are therefore centred at x = 10.36 + 6.25 *k* um and the
``VSS`` straps at x = 7.235 + 6.25 *k* um from the block's west edge.

Sign-off feeds each supply at bumps that stand in three rows, 50 um apart,
at y = 25, 75 and 125 um from the block's south edge. Along each row a
``VDD`` bump comes every 50 um and a ``VSS`` bump every 50 um, the two
alternating, so each supply has a bump every 50 um both ways, six columns
of ``VDD`` and five of ``VSS``. Each bump's 16 um pad lands on one M9 strap
of its own net, which sign-off feeds at the bump's centre and 6 um north and
south of it.

.. list-table::
   :header-rows: 1

   * - supply
     - bump centres, x from the block's west edge (um)
     - rows, y from the block's south edge (um)
   * - ``VDD``
     - 10.36, 60.36, 110.36, 160.36, 210.36, 260.36
     - 25, 75, 125
   * - ``VSS``
     - 32.16, 82.16, 132.16, 182.16, 232.16
     - 25, 75, 125

The die's bump pattern must meet these points on every copy. A ``VSS`` bump
sits 21.8 um east of each ``VDD`` bump rather than 25 um, because 25 um is
four strap pitches and would land it on a ``VDD`` strap. The die's bump
grid would put a sixth ``VSS`` column at x = 282.16 um. In release 1.0's
outline the core ends at 281.88 um and the last ``VSS`` strap is centred at
275.985 um, so no ``VSS`` wire lies under that point, and a bump there does
not feed the block. In the wider outlines of releases 1.4, 2.2 and 3.3 a
``VSS`` strap lies under it (section Releases 1.4, 2.2 and 3.3: the fixed
RTL). Sign-off counts the ``VSS`` drop of the 900 MHz level and the grade
with the five columns above. Place the eight copies at the same offset from
the die's bump grid, so that their origins lie a multiple of 50 um apart in
both directions (300 um for two copies side by side, since no outline is
wider than 300 um).

The static drop limit of 3% per rail is this level's alone. Sign-off
measures it with ideal supplies at the bumps above, so the drop in your bumps,
package and top-level grid comes on top of it, and the chip's total drop
budget must allow for both.

The SRAMs have abstract power models, with 1.5 mW for each single-port
macro and 1.0 mW for each register file, so the power and drop figures are
estimates.

.. list-table:: Power figures, from sign-off's power and static drop checks of each run
   :header-rows: 1

   * - figure
     - value
     - run
   * - static drop on ``VDD``, limit 3%
     - 1.79% (12.5 mV), worst at the fenced-response register file
       ``u_fence/u_store_hi``
     - run 32
   * - static drop on ``VSS``, limit 3%
     - 1.51% (10.5 mV), at the same macro, from the static drop check run
       again alone with the five ``VSS`` columns
     - run 32
   * - power of one copy, workload run at TT
     - 84.5 mW
     - run 32

Scan
----

Every flop is a scan flop on one of 16 chains. Chains 0 to 14 run on
``clk`` and chain 15 on ``reg_clk``, and no chain crosses a clock domain.
Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. Shift with
``scan_en`` high and both clocks at 100 MHz from the tester. ``scan_en``
also opens every clock gate and holds the chip enable of every SRAM low, so
shifting never writes a memory. The SRAM contents are not reached by the
chains, and the block has no memory self-test. ``scan_en`` must be low in
functional mode. Because ``scan_en`` is a constant in both timed modes,
allow it to settle after each change before the next clock edge. The block
gives no figure for that settling time.

Each flop feeds the next from its inverted output, and a chain also passes
the inverters that placement repair puts on some scan nets, so the polarity
of each chain changes with the layout. The chains are cut from the placed
flops by location after the first global placement, and regrouped by clock
leaf after the clock tree is built, so their order changes with every
layout. The final netlist of the hand-off is the one to trace them from.

.. list-table:: Scan figures, from the scan stitch and the scan shift check of each run
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - scan_out against scan_in
     - run
   * - 0
     - ``clk``
     - 1,257
     - inverted
     - run 32
   * - 1 to 14
     - ``clk``
     - 1,258
     - not inverted
     - run 32
   * - 15
     - ``reg_clk``
     - 81
     - inverted
     - run 32
   * - all 16, scan shift check on the final layout
     - --
     - 18,950 in all
     - 256 random bits through each chain, none wrong
     - run 32

Outstanding limits
------------------

Each limit below is the size of a store in the block, which does not count
its senders' traffic against it. The senders must keep the limits.

.. list-table::
   :header-rows: 1

   * - limit
     - kept by
     - outstanding from
     - until
     - when broken
   * - 256 translation requests
     - host bridge
     - the RX beat
     - the translation completion on TX
     - RX stops for want of a request record, and an invalidation
       completion behind it can deadlock the fence (section Host bridge)
   * - 16 invalidations
     - IOMMU core
     - the command transfer, which can come many cycles before the fence
       accepts the invalidation
     - the ``cmd_done_valid`` pulse that returns its tag on ``cmd_done_tag``
     - the next invalidation waits for a free fence entry at the command
       port, with every command behind it
   * - 256 page requests
     - software, through the outstanding page request allocation that it
       gives each device behind the root port
     - the RX beat
     - the page group response of its group on TX
     - the block's own answer to a lost group may find no free row of the
       open-group table (Mizzen-PRQ interface, section Page requests and
       groups)

Host bridge
-----------

The host bridge forwards one CXL.io TLP per RX beat, with the guest of the
TLP on ``rx_guest``. It forwards translation requests, PRI page request
messages and ATS invalidation completion messages, in the beat format of
Mizzen-PRQ interface, section RX beat format. It takes translation
completions, page group responses and invalidation requests from TX in the
format of section TX beat format, and routes each to the requester ID in
bits 23:8, with the guest in bits 7:4.

The host bridge must keep these rules:

* It follows PCIe ordering, so a posted TLP (a page request or an
  invalidation completion) is never stuck behind a translation request that
  it holds back. The block takes invalidation completions beside its
  request buffer, whatever the state of its walks, records and
  fenced-response store, so they wait only while ``rx_ready`` is low. An
  invalidation completion held in the host bridge behind a translation
  request that cannot be forwarded, because the translation limit is
  reached, deadlocks the block when the fence holds completions of those
  requests.
* It keeps the translation limit of section Outstanding limits. The block
  has one request record per outstanding translation request.
* It holds ``rx_valid`` and the beat until ``rx_ready`` is high, and takes
  a TX beat in any cycle in which it raises ``tx_ready``. The sustained rate
  of one request and one completion per two cycles needs ``tx_ready`` high
  in at least every second cycle.

IOMMU core
----------

The IOMMU core drives the walker and command ports and receives the memory
writes. It must keep these rules:

* It invalidates its own walk caches before it issues an ATS invalidation
  on the command port, so that every walk requested after the block accepts
  the invalidation reads the new page table.
* It keeps the invalidation limit of section Outstanding limits, counting
  the ``cmd_done_valid`` pulses.
* It answers every walk request exactly once, with the walk ID of the
  request, and returns one ``walk_req_credit`` pulse per request that it
  takes. The block starts with 8 walk request credits and the walker with 4
  walk response credits.
* It takes every ``mem_wr_valid`` beat in order. An MSI write is the next
  write on the port after the last descriptor write of its queue's turn.

The walker credits on both sides restart with ``rst_n``, which the IOMMU
core shares, so no credit survives a core reset on one side only.

Devices
-------

The fence relies on the ATS behaviour of the devices. A device discards the
result of any translation request that it issued before an invalidation
request arrived, when the result overlaps the invalidated range, and it
answers the invalidation without waiting for those results. A device that
holds its invalidation completion until its earlier translation requests
have completed deadlocks with the fence, because the block holds the
completion of such a request until the invalidation completion arrives.
The message model shows this case (variant ``message_device_waits`` in
Mizzen-PRQ specification, section Model checking).

Register master and software
----------------------------

The register master is reset by ``reg_rst_n`` together with the register
front end. An access that a register reset cuts is performed at most once
and is never acknowledged (Mizzen-PRQ interface, section Resets). The
master must not start an access while ``reg_rst_n`` is low.

The registers are 32 bits wide. ``reg_addr`` carries byte address bits
11:2 of a 4 KB space, and the registers lie from 0x000 to 0x7E4. Mizzen-PRQ
interface, section Registers, gives every field.

.. list-table::
   :header-rows: 1

   * - byte address
     - registers
     - use
   * - 0x000
     - ``ID``
     - reads 0x4D505251
   * - 0x008 to 0x014
     - ``RX_UNKNOWN``, ``RSP_DROPPED``, ``CMD_UNKNOWN``, ``ITAG_UNKNOWN``
     - saturating counts of unknown RX beats, dropped page group responses,
       unknown commands and invalidation completions with an unmatched ITAG
       bit
   * - 0x400 + 0x40 *q*
     - ``Q_BASE_LO``, ``Q_BASE_HI``, ``Q_SIZE``, ``Q_HEAD``, ``Q_TAIL``,
       ``Q_CONTROL``, ``Q_STATUS``, ``Q_MSI_ADDR_LO``, ``Q_MSI_ADDR_HI``,
       ``Q_MSI_DATA``
     - ring, enable, overflow and MSI of page request queue *q* (0 to 15,
       equal to the guest)

A core reset (``rst_n``) discards every outstanding translation request,
walk, completion, held message, fence entry, open page request group,
queued descriptor and register value. After a core reset, software must:

1. program the queue registers again and enable the queues,
2. treat every invalidation that had not returned its tag as lost, and
3. disable and re-enable ATS and PRI on every device behind the root port,
   which clears the device's translation cache and its outstanding page
   requests.

The host bridge's count of outstanding translation requests restarts with
``rst_n``. Translation requests that the host bridge forwarded before the
reset get no completion.

Hand-off views
--------------

The ``handoff/`` folder of the repository holds the views of each release
in a folder of its own, from ``release-1.0`` for run 32 to ``release-3.3``
for run 70. The files and their use are the same in every folder, and each
``MANIFEST`` names the commit whose layout the views come from. The rest of
this section speaks of release 1.0, whose views are those of run 32.
``MANIFEST`` names commit 2de50ed, from which that layout was built. Commit 5cd80c6,
which added the views, changed nothing else but the specification and the
manifest script, so the design and the flow are the same in both. The
sign-off run of run 32 found each committed view equal to the one in the
build folder of that layout.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mizzen_prq.lef``
     - abstract view: the outline, every signal pin on the south edge, the
       supply pins on M9 and obstructions on every layer
   * - ``mizzen_prq_ss.lib``
     - timing model at SS (0.63 V, 100 C), for setup and hold at the top
   * - ``mizzen_prq_ff.lib``
     - timing model at FF (0.77 V, 0 C), for hold at the top
   * - ``mizzen_prq_func.sdc``, ``mizzen_prq_shift.sdc``
     - the constraints of each mode as timed on the routed layout
   * - ``mizzen_prq_pin_order.txt``
     - the south edge pin order from west to east, with each pin's layer
   * - ``mizzen_prq_clock.rpt``
     - insertion delay and skew of each clock per flop group and per SRAM
       clock pin, at SS and FF
   * - ``MANIFEST``
     - name, size and SHA-256 of ``mizzen_prq.gds``, ``mizzen_prq.spef``
       and the final netlist ``mizzen_prq.v``, which are too large to commit

``make handoff`` rebuilds every view, the GDS, SPEF and netlist included,
from a checkout of the commit that ``MANIFEST`` names. Compare their hashes
with ``MANIFEST`` to tell that a copy belongs to these views. The timing
models rest on SRAM models that have a typical view only, so every path
that touches a macro is an estimate.

Releases 1.4, 2.2 and 3.3: the fixed RTL
----------------------------------------

Releases 1.4, 2.2 and 3.3 are the releases to integrate. Release 1.4 runs
at 900 MHz with 16 walk entries, release 2.2 is the 1,100 MHz grade, and
release 3.3 is the derivative with 32 walk entries for root ports whose
devices keep many translations in flight. They replace releases 1.3, 2.1
and 3.2, whose register crossing a register reset can make repeat the last
access, and releases 1.2, 2.0 and 3.0, which carry the two defects that the
fixed RTL removes; none of these is to be integrated. Each is a new layout
(run 70, RTL of commit 93f5724) with views of its own, so take all of a
release's views together and mix none of them with another release's. Their
abstracts equal those of releases 1.3, 2.1 and 3.2, outline and pins.
Functions, ports, formats, registers, clock and mode names and scan are as
in the sections above. Release 3.3 keeps release 3.0's walker limits, walk
IDs 0 to 31 and 32 walks outstanding per root port (section Release 3.0:
derivative with 32 walk entries, Walker limits).

What changes for you
~~~~~~~~~~~~~~~~~~~~

The RTL of every level is a copy of ``rtl/`` with two fixes, and their
rules are given once, in Mizzen-PRQ interface. Mizzen-PRQ design review,
rows 11, 36 and 37, gives the failing cases.

.. list-table::
   :header-rows: 1

   * - case
     - releases 1.2, 2.0 and 3.0
     - releases 1.4, 2.2 and 3.3
     - rule
   * - core reset while a register access is acknowledged
     - the core side can perform that access again after the reset, and
       the next read returns its data
     - an access performed before the reset is never performed again
     - Mizzen-PRQ interface, section Resets
   * - register reset
     - the front end restarts once the core side looks idle, which relies
       on ``clk`` being fast enough against ``reg_clk``
     - the front end restarts after a handshake with the core side, while
       ``clk`` is at least as fast as ``reg_clk``, and an access that the
       reset cuts is never acknowledged, nor one whose ``reg_req`` falls
       before its acknowledge
     - Mizzen-PRQ interface, section Resets
   * - invalidation completions on RX
     - share a two-beat buffer with the requests, so with one offered every
       second cycle a third of the request slots stay empty
     - pass beside a buffer of four requests, and ``rx_ready`` is high
       while fewer than four requests wait
     - Mizzen-PRQ interface, section Rate

Releases 1.3, 2.1 and 3.2 follow the same rules, except that a register
reset after an odd number of accesses can make their core side perform the
last access again.

The physical views change too:

* Releases 1.4 and 2.2 each have an outline and pin positions of their
  own, and release 3.3 has release 3.0's (section Placement and pins
  below).
* The insertion delay, the mean clock arrival from which the port budgets
  count and the port arcs are each release's own, so balance the top again
  for each (sections Clocks and Port budgets below).
* ``reg_clk`` drives 88 flops, 2 of them spare, against 81 in release 1.0
  (clock reports), so scan chain 15 holds 88 flops. The ``clk`` chains hold
  1,274 or 1,275 flops in releases 1.4 and 2.2 and 1,585 or 1,586 in
  release 3.3 (scan stitch of run 70).

Placement and pins
~~~~~~~~~~~~~~~~~~

The outlines of releases 1.4 and 2.2 are derived again as the smallest 2:1
die at 52% starting utilization of the level's synthesized cells, its spare
cells and the 17 macros. Release 1.4's comes out 1.08 um wider and 0.54 um
taller than release 1.0's, and release 2.2's, from a smaller synthesis,
0.54 um wider and 0.27 um taller. The derivative's synthesis sits in
release 3.0's die at 52.1%, within the 52.5% that its outline check allows,
and release 3.3's abstract equals release 3.0's, pins and all. The outline
files hold run 63's synthesis, and run 70 kept them: its synthesis of the
RTL of commit 93f5724 gives 63,293, 61,320 and 74,298 cells.

.. list-table:: Outline figures, from each release's abstract and the outline files of run 63's synthesis
   :header-rows: 1

   * - release
     - outline (um)
     - area (um2)
     - cells at synthesis
     - starting utilization
     - source
   * - 1.4
     - 285.12 x 142.56
     - 40,647
     - 63,235
     - 51.9%
     - ``handoff/release-1.4/mizzen_prq.lef``, ``flow/outline.mk``
   * - 2.2
     - 284.58 x 142.29
     - 40,493
     - 61,348
     - 51.8%
     - ``handoff/release-2.2/mizzen_prq.lef``, ``flow/outline_1100.mk``
   * - 3.3
     - 299.16 x 149.58
     - 44,748
     - 74,499
     - 52.1%
     - ``handoff/release-3.3/mizzen_prq.lef``, ``flow/outline_w32.mk``

The pins keep release 1.0's order, edge and layers and are spread by the
rule of section Pins over the longer edge, so each interface moves east by
the offsets below. ``python3 flow/pin_offsets.py --order
flow/pin_order.txt`` gave them from release 1.0's abstract and each new
one. Take each pin's exact position from the release's own LEF.

.. list-table:: Pin offset figures against release 1.0, in um, from the committed abstracts
   :header-rows: 1

   * - interface, west to east
     - pins
     - 1.4, first pin
     - 1.4, last pin
     - 2.2, first pin
     - 2.2, last pin
     - 3.3, first pin
     - 3.3, last pin
   * - memory write
     - 349
     - 0.000
     - +0.252
     - 0.000
     - +0.144
     - 0.000
     - +3.816
   * - register
     - 77
     - +0.288
     - +0.336
     - +0.144
     - +0.144
     - +3.840
     - +4.656
   * - scan
     - 33
     - +0.324
     - +0.360
     - +0.180
     - +0.180
     - +4.680
     - +5.004
   * - command
     - 139
     - +0.384
     - +0.480
     - +0.192
     - +0.240
     - +5.040
     - +6.528
   * - clocks and resets
     - 4
     - +0.468
     - +0.432
     - +0.252
     - +0.240
     - +6.552
     - +6.576
   * - RX
     - 262
     - +0.468
     - +0.672
     - +0.216
     - +0.336
     - +6.588
     - +9.456
   * - walker request
     - 130
     - +0.684
     - +0.768
     - +0.360
     - +0.384
     - +9.468
     - +10.848
   * - walker response
     - 130
     - +0.792
     - +0.912
     - +0.396
     - +0.432
     - +10.872
     - +12.288
   * - TX
     - 258
     - +0.864
     - +1.104
     - +0.432
     - +0.576
     - +12.312
     - +15.120

Every outline leaves one copy in each 300 um of the die's 50 um bump grid,
and the M9 straps keep the pitch and offsets of section Power grid. In
release 1.4 the straps run from y = 2.151 to 140.409 um and the core ends
at x = 282.96 um, and in release 2.2 they run to y = 140.139 um and the
core ends at x = 282.42 um. In both a ``VSS`` strap is centred at
x = 282.235 um (abstract), so the grid's sixth ``VSS`` column at
x = 282.16 um lands on it and feeds the block, as in release 3.3.
Sign-off's bump list of these two levels keeps the five ``VSS`` columns of
section Power grid, so their drop figures leave that column out. Power and
drop rest on the abstract SRAM models and are estimates.

.. list-table:: Power figures, from sign-off's power and static drop checks in runs 71 to 73
   :header-rows: 1

   * - release
     - power at TT with the workload
     - static drop on ``VDD`` and ``VSS``, limit 3%
   * - 1.4
     - 85.08 mW (estimate, run 71)
     - VDD 1.77%, VSS 1.50%
   * - 2.2
     - 98.23 mW (estimate, run 72)
     - VDD 2.09%, VSS 1.77%
   * - 3.3
     - 86.62 mW (estimate, run 73)
     - VDD 1.79%, VSS 1.53%

Clocks
~~~~~~

``clk`` runs at 900 MHz in releases 1.4 and 3.3 and at 1,100 MHz (909 ps)
in release 2.2. ``reg_clk`` runs at 250 MHz, and both run at 100 MHz in
scan shift. Balance the block as section Clocks describes, at SS and at
FF, from the release's own clock report and Liberty models.

Inside the block each SRAM clock pin is led from a table set at SS, and
there is nothing for you to do about the SRAMs. Releases 1.4 and 2.2 lead
the request records by 70 ps, the completion and queue stores by 65 ps, the
fenced-response store by 60 ps, the waiter links by 55 ps and the
open-group table by 50 ps. Release 3.3 keeps release 3.0's table (request
records 70 ps, queue store 80 ps, open-group table 45 ps, the others
55 ps). Release 2.2 lets one tree net feed six taps instead of four, and
its request record taps lead by 73.1 and 72.6 ps. In release 1.4 they lead
by 55.5 and 53.0 ps, inside the 25 ps. Release 3.3's taps are within 11.7
and 13.0 ps of its table, and its skew at SS is 72.7 ps, so no tap ECO
follows it as release 3.1 followed release 3.0.

.. list-table:: Clock figures, in ps without derates, SRAM pins counted with their 40 ps
   :header-rows: 1

   * - figure
     - release 1.4
     - release 2.2
     - release 3.3
     - source
   * - ``clk`` sinks
     - 19,055 flops, 64 spare flops, 19 SRAM clock pins
     - 19,055 flops, 64 spare flops, 19 SRAM clock pins
     - 23,711 flops, 72 spare flops, 19 SRAM clock pins
     - clock report
   * - ``clk`` skew at SS and FF, limit 80
     - 46.0 and 25.0
     - 50.7 and 22.5
     - 72.7 and 28.6
     - clock report
   * - ``clk`` insertion at SS, earliest to latest, limit 350
     - 246.4 to 292.4
     - 236.6 to 287.3
     - 237.2 to 309.9
     - clock report
   * - ``clk`` insertion at FF, earliest to latest
     - 152.8 to 177.8
     - 151.0 to 173.5
     - 160.0 to 188.6
     - clock report
   * - largest skew within one flop group, SS
     - 20.2
     - 24.4
     - 29.9
     - clock report
   * - SRAM taps against their table at SS, limit 25
     - -17.0 to +11.4
     - -10.4 to +7.8
     - -11.7 to +13.0
     - clock report
   * - ``reg_clk`` skew and insertion at SS
     - 1.6 and 99.1
     - 3.6 and 104.0
     - 2.3 and 101.2
     - clock report
   * - ``reg_clk`` skew and insertion at FF
     - 1.6 and 56.6
     - 1.6 and 58.6
     - 1.6 and 57.9
     - clock report
   * - mean ``clk`` arrival at SS and FF, from which the port budgets count
     - 238.7 and 145.7
     - 234.7 and 142.2
     - 252.2 and 153.0
     - first line of the Liberty models
   * - mean ``reg_clk`` arrival at SS and FF
     - 68.4 and 42.6
     - 66.6 and 42.3
     - 69.3 and 43.6
     - first line of the Liberty models

The clock report is ``mizzen_prq_clock.rpt`` in each release's folder. It
gives every flop group and SRAM clock pin, and the tap table with each
tap's lead.

Port budgets
~~~~~~~~~~~~

The external delays are those of section Port budgets, in picoseconds, at
both clocks: 445 ps on RX and TX, 555 ps on the walker and command ports,
500 ps on the memory write port and 2,000 ps on the register port, with
3.0 ns in and out in scan shift. After 35 ps of uncertainty the block
keeps 631 ps on RX and TX, 521 ps on the walker and command ports and
576 ps on the write port at 900 MHz, and 429, 319 and 374 ps at 1,100 MHz.
The table gives the worst arc of each interface in the SS model and the
margin left of the budget after it and the path outside the block (``make
liberty-budget``, run by each level's hand-off build on its views, which
equal the committed ones).

.. list-table:: Port figures, worst arc and margin in ps at SS, from each release's Liberty model
   :header-rows: 1

   * - interface
     - release 1.4: pin, arc, margin
     - release 2.2: pin, arc, margin
     - release 3.3: pin, arc, margin
   * - RX in
     - ``rx_data[3]``, 219.2, 173.1
     - ``rx_data[1]``, 82.6, 111.7
     - ``rx_data[3]``, 194.8, 184.0
   * - RX out
     - ``rx_ready``, 604.0, 265.7
     - ``rx_ready``, 449.1, 214.6
     - ``rx_ready``, 565.0, 318.2
   * - TX in
     - ``tx_ready``, 92.1, 300.2
     - ``tx_ready``, 71.7, 122.6
     - ``tx_ready``, 137.6, 241.2
   * - TX out
     - ``tx_data[17]``, 401.2, 468.5
     - ``tx_valid``, 429.3, 234.4
     - ``tx_valid``, 476.6, 406.6
   * - walker in
     - ``walk_rsp_valid``, -63.6, 345.9
     - ``walk_rsp_valid``, -30.6, 114.9
     - ``walk_rsp_valid``, -69.7, 338.5
   * - walker out
     - ``walk_req_data[96]``, 454.5, 305.2
     - ``walk_req_data[33]``, 411.1, 142.6
     - ``walk_req_data[55]``, 432.3, 340.9
   * - command in
     - ``cmd_valid``, 6.0, 276.3
     - ``cmd_data[100]``, -20.7, 105.0
     - ``cmd_data[66]``, -25.5, 294.3
   * - command out
     - ``cmd_ready``, 386.7, 373.0
     - ``cmd_done_valid``, 360.0, 193.7
     - ``cmd_done_tag[3]``, 416.7, 356.5
   * - write port in
     - ``mem_wr_ready``, 125.9, 211.4
     - ``mem_wr_ready``, 36.3, 103.0
     - ``mem_wr_ready``, 108.2, 215.6
   * - write port out
     - ``mem_wr_valid``, 520.3, 294.4
     - ``mem_wr_valid``, 430.9, 177.8
     - ``mem_wr_valid``, 473.1, 355.1
   * - register in
     - ``reg_req``, 158.7, 1,737.9
     - ``reg_req``, 131.8, 1,766.6
     - ``reg_req``, 126.0, 1,769.7
   * - register out
     - ``reg_ack``, 243.6, 1,789.8
     - ``reg_rdata[18]``, 268.3, 1,763.3
     - ``reg_rdata[10]``, 212.4, 1,821.9

Every interface is within its budget in both models. The least margin at
SS is on RX in at 900 MHz (173.1 ps in release 1.4, 184.0 ps in release
3.3) and on the write port's ready in release 2.2 (103.0 ps). In the FF
models the least margins are 373.4, 204.0 and 374.7 ps. The worst RX input
is a bit of the kind field (``rx_data[3]`` in releases 1.4 and 3.3,
``rx_data[1]`` in release 2.2), which steers the request buffer's entry
clock gates and count within its cycle. Sign-off's port timing stays the
judge of the budgets: its slack, constrained and sdc checks passed in runs
71, 72 and 73.

Hand-off views
~~~~~~~~~~~~~~

The views are in ``handoff/release-1.4``, ``handoff/release-2.2`` and
``handoff/release-3.3``, with the files of section Hand-off views. Each
timing model is written with the SRAMs' 40 ps internal clock latency, the
constraints time ``clk`` at the release's own period, and the pin order file
equals release 1.0's. Each ``MANIFEST`` names commit 93f5724, whose RTL
and layout scripts run 70 built all three from, and the views were
committed in 3c56993.
``make release-1.4-check``, ``make release-2.2-check`` and ``make
release-3.3-check`` compare a rebuilt GDS (dates zeroed), SPEF and netlist
with the manifest, and each level's sign-off compares the committed views
with the ones it built: the rebuilt check and the three manifest checks
passed in runs 71, 72 and 73.

Release 1.1
-----------

This section is the record of release 1.1, which release 1.4 replaces and
which is not to be integrated.

Release 1.1 is release 1.0 after an ECO that recovers power and area. It
changes no function, pin or clock, and you can take its views in place of
release 1.0's without changing the top's floorplan, clocks or constraints.
Its views are in ``handoff/release-1.1`` and release 1.0's in
``handoff/release-1.0``. The figures below come from run 37 (Mizzen-PRQ
run record *Runs 35 and 36: the first layouts of the release 1.1 ECO* and
the runs' table), against release 1.0's from run 32.

What the ECO changed:

* 58,795 cells changed threshold flavour, from LVT or SLVT to RVT, every
  flop among them. No cell moved, and the clock buffers, clock gates and
  SRAM clock taps kept their cells.
* 1,862 of the 3,623 hold buffers were removed, and the nets they broke
  were routed again, 3,549 nets in all.

Release 1.1 figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 32)
     - release 1.1 (run 37)
   * - power at TT with the workload (sign-off, estimate)
     - 84.45 mW
     - 84.04 mW
   * - leakage at TT, macros included (sign-off)
     - 2.32 mW
     - 2.23 mW
   * - standard cells' leakage at SS (``make power-groups``)
     - 1,050 uW
     - 327 uW
   * - hold buffers
     - 3,623, 2.43% of cell area
     - 1,761, 1.28% of cell area
   * - standard cell area
     - 12,491 um2
     - 12,346 um2
   * - clk skew at SS and FF (clock report)
     - 46.6 and 35.4 ps
     - 46.4 and 35.6 ps
   * - clk insertion at SS and FF (clock report)
     - 281.6 and 184.0 ps
     - 281.4 and 184.0 ps
   * - ``reg_clk`` skew and insertion at SS (clock report)
     - 2.9 and 100.7 ps
     - 2.8 and 100.4 ps
   * - static drop, VDD and VSS
     - 1.79% and 1.51%
     - 1.79% and 1.51%

The abstract keeps the outline, every pin and the pin order. It differs
from release 1.0's only in two obstruction layers, ``RVTN`` and ``RVTP``,
over the whole block, which the RVT cells bring (``make eco1-handoff``
compares the two).

The port arcs of the timing models are slower, because the flops that launch
and capture at the ports are RVT now. Every interface stays within its
budget. The worst arc of each interface at SS (``make liberty-budget``; the
margin is what is left of the budget after the model's arc and the path
outside the block that the budget allows):

.. list-table::
   :header-rows: 1

   * - interface
     - worst pin
     - release 1.0 arc, margin
     - release 1.1 arc, margin
   * - RX in
     - ``rx_valid``
     - 112.3 ps, 286.2 ps
     - 152.6 ps, 246.1 ps
   * - RX out
     - ``rx_ready``
     - 626.3 ps, 237.2 ps
     - 704.4 ps, 158.9 ps
   * - TX in
     - ``tx_ready``
     - 66.9 ps, 331.6 ps
     - 104.9 ps, 293.8 ps
   * - TX out
     - ``tx_data[28]``
     - 398.6 ps, 464.9 ps
     - 455.8 ps, 407.5 ps
   * - walker out
     - ``walk_req_data[47]``
     - 402.4 ps, 351.1 ps
     - 460.8 ps, 292.5 ps
   * - command out
     - ``cmd_done_tag[1]``, ``cmd_ready``
     - 379.2 ps, 374.3 ps
     - 429.4 ps, 323.9 ps
   * - write port in
     - ``mem_wr_ready``
     - 128.1 ps, 215.4 ps
     - 203.1 ps, 140.6 ps
   * - write port out
     - ``mem_wr_valid``
     - 481.3 ps, 327.2 ps
     - 563.1 ps, 245.2 ps
   * - register port out
     - ``reg_rdata[21]``
     - 266.7 ps, 1,766.9 ps
     - 338.8 ps, 1,694.6 ps

At FF the arcs grew by 10 to 26 ps. On the kit's SRAM views, the block's
own hold is better than in release 1.0: every path group keeps at least
11.1 ps at FF on sign-off's parasitics, where release 1.0 had 7.8 ps into
the SRAM inputs. Those views leave out the SRAMs' internal clock latency;
with it, both releases miss hold into the SRAM inputs at FF (section
Release 1.2).

Release 1.2
-----------

This section is the record of release 1.2, which release 1.4 replaces and
which is not to be integrated once release 1.4 is signed off.

Release 1.2 is release 1.1 after an ECO that adds delay before the SRAM inputs whose hold failed once the SRAMs
were timed with their 40 ps internal clock latency. It changes no function,
pin, clock or cell of release 1.1, and you can take its views in place of
release 1.1's without changing the top's floorplan, clocks or constraints.
Its views are in ``handoff/release-1.2``. The figures come from run 41
(Mizzen-PRQ run record *Run 41: the release 1.2 ECO*), against release 1.1
timed the same way in run 40.

The block's timing now includes the SRAMs' internal latency. Releases 1.0
and 1.1 were signed off with the kit's SRAM views, which time each macro at
its clock pin: clock to read data 218 ps, setup and hold 50 ps. Release 1.2
is signed off with views in which each arc carries the 40 ps between the
pin and the array (258 ps, 10 ps and 90 ps; Mizzen-PRQ specification,
section SRAM timing views). Timed so, release 1.1 had 129 SRAM inputs under
0 ps of hold at FF, the worst at -20.9 ps. Release 1.0, at +7.8 ps on the
kit's views, would read about 40 ps less; it was not timed again.
If your top times the block flat, time it with such views as well.

What the ECO changed:

* 534 delay cells (``BUFx2_ASAP7_75t_R``, named ``hold_eco2_N``) stand
  before 242 SRAM inputs, in the rows at the mouths of the macro channels.
  No cell of release 1.1 moved, changed size or was removed.
* 763 nets were routed again: the nets that lost an SRAM input to a delay
  cell, the new nets, and neighbours that the router moved.

Release 1.2 figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 37; run 40 with the derived views)
     - release 1.2 (run 41)
   * - worst hold at FF into the SRAM inputs (sign-off, derived views)
     - -20.9 ps, 129 inputs under 0
     - +9.2 ps, none under 0
   * - worst setup at SS of any path group (sign-off, derived views)
     - +94.0 ps
     - +91.1 ps
   * - power at TT with the workload (sign-off, estimate)
     - 84.04 mW
     - 84.11 mW
   * - leakage at TT, macros included (sign-off)
     - 2.23 mW
     - 2.23 mW
   * - hold buffers
     - 1,761, 1.28% of cell area
     - 2,295, 1.59% of cell area
   * - standard cell area
     - 12,346 um2
     - 12,385 um2
   * - clk skew at SS and FF (clock report)
     - 46.4 and 35.6 ps
     - 45.7 and 35.7 ps
   * - clk insertion at SS and FF (clock report)
     - 281.4 and 184.0 ps
     - 281.5 and 184.0 ps
   * - static drop, VDD
     - 1.79%
     - 1.79%

The abstract equals release 1.1's (``make eco2-handoff`` compares the two).
No port path passes an SRAM, so the port arcs of the timing models are
release 1.1's within 1.1 ps, and every interface keeps its margin
(``make liberty-budget``: RX out 157.8 ps, write port in 140.6 ps at SS,
the smallest).

Release 2.0 (1,100 MHz grade)
-----------------------------

This section is the record of release 2.0, which release 2.2 replaces and
which is not to be integrated once release 2.2 is signed off.

Release 2.0 is the block at 1,100 MHz. Release 1.0's RTL is synthesized and
laid out again with ``clk`` at 0.909 ns (Mizzen-PRQ specification, section
1,100 MHz grade). Its function, ports, pin order, registers, resets and scan
are release 1.0's. It was signed off (commit 6f94683, release run 51).
Release 2.0 is a new layout with views of its own, so take all of its views
together and mix none of them with an earlier release's.

Placement and pins
~~~~~~~~~~~~~~~~~~

The outline is 284.04 x 142.02 um (40,339 um2), exactly release 1.0's, and
you place each copy as in section Placement: unrotated, with its south edge
against the IOMMU core. The grade's outline is derived again from its own
synthesis at 52% starting utilization, and it comes out at release 1.0's
die. The pins keep release 1.0's order, edge and layers and are placed by
the same rule, so every pin lies where release 1.0's does. The offset of
each pin against release 1.0 is 0 um, and the pin figures of section Pins
hold for release 2.0 unchanged.

.. list-table::
   :header-rows: 1

   * - interface, west to east
     - pins
     - offset against release 1.0 (um)
   * - memory write
     - 349
     - 0
   * - register
     - 77
     - 0
   * - scan
     - 33
     - 0
   * - command
     - 139
     - 0
   * - clocks and resets
     - 4
     - 0
   * - RX
     - 262
     - 0
   * - walker request
     - 130
     - 0
   * - walker response
     - 130
     - 0
   * - TX
     - 258
     - 0

The power grid, its M9 supply straps and the bump sites of section Power
grid are release 1.0's as well, so a top floorplan made for release 1.0 or
1.2 needs no change of position, pin access or bumps.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - scan shift
   * - ``clk``
     - 1,100 MHz (909 ps)
     - 100 MHz (10 ns), from the tester
   * - ``reg_clk``
     - 250 MHz (4.0 ns)
     - 100 MHz (10 ns), from the tester

``clk`` and ``reg_clk`` stay asynchronous to each other. Balance ``clk``
and ``reg_clk`` against the block's registers as section Clocks describes,
at SS and at FF. Release 2.0's insertion delay comes from its own clock
tree and is given in its clock report and Liberty models, so balance the top
again for this release rather than reuse release 1.0's figures.

Inside the block each SRAM clock pin leads the flops that exchange data
with its macro by a lead set at SS for each macro, from 50 ps for the
open-group table to 70 ps for the request records. The lead at FF follows
from the tree. The clock report lists the table, and there is nothing for
you to do about the SRAMs.

Port budgets
~~~~~~~~~~~~

The external delays are those of section Port budgets, in picoseconds, and
the minimum external delay is still 0 ps on every port. Your part of each
path is therefore unchanged, and the block keeps what the shorter period
leaves:

.. list-table::
   :header-rows: 1

   * - interface
     - period (ps)
     - your part (ps)
     - block's part (ps)
     - block's part after 35 ps uncertainty (ps)
   * - RX, TX
     - 909
     - 445
     - 464
     - 429
   * - walker, command
     - 909
     - 555
     - 354
     - 319
   * - memory write
     - 909
     - 500
     - 409
     - 374
   * - register
     - 4,000
     - 2,000
     - 2,000
     - 1,965

In scan shift every port still has 3.0 ns in and 3.0 ns out of the 10 ns
period. ``rst_n`` and, in the functional mode, the scan ports are bounded
to one ``clk`` period (909 ps), and ``reg_rst_n`` to one ``reg_clk`` period
(4.0 ns). The drive and load of every port are as in section Port budgets.

Power
~~~~~

Power rises with the clock. One copy takes 97.9 mW at TT with the
workload, and the worst static drop is 2.10% on VDD and 1.77% on VSS (at the fence's store) against the block's limit
of 3% per rail. Both rest on the abstract SRAM models and are estimates.
See the release record, Mizzen-PRQ releases, for these figures and the run
that gave them. The drop limit is this level's alone, as in section Power
grid, and the drop outside the block comes on top of it.

Hand-off views
~~~~~~~~~~~~~~

The views of release 2.0 will be in ``handoff/release-2.0``, built from
the grade's routed layout in its own build folder. They carry the same
files as the other releases, and each is the grade's own:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mizzen_prq.lef``
     - abstract view: the outline, every signal pin on the south edge in
       release 1.0's positions, the supply pins on M9 and obstructions on
       every layer
   * - ``mizzen_prq_ss.lib``
     - timing model at SS (0.63 V, 100 C), built with the SRAMs' 40 ps
       internal clock latency
   * - ``mizzen_prq_ff.lib``
     - timing model at FF (0.77 V, 0 C), built with the same latency
   * - ``mizzen_prq_func.sdc``, ``mizzen_prq_shift.sdc``
     - the constraints of each mode as timed on the routed layout, ``clk``
       at 909 ps in the functional mode
   * - ``mizzen_prq_pin_order.txt``
     - the south edge pin order from west to east with each pin's layer,
       the same as release 1.0's
   * - ``mizzen_prq_clock.rpt``
     - insertion delay and skew of each clock per flop group and per SRAM
       clock pin, at SS and FF, with the grade's tap table
   * - ``MANIFEST``
     - name, size and SHA-256 of ``mizzen_prq.gds``, ``mizzen_prq.spef``
       and the final netlist ``mizzen_prq.v``, with the commit of the
       layout

Release 3.0: derivative with 32 walk entries
--------------------------------------------

This section is the record of release 3.0, which release 3.3 replaces and
which is not to be integrated once release 3.3 is signed off.

Release 3.0 is a derivative of the block for root ports whose devices keep
many distinct translations in flight. It is release 1.0's RTL with
``WALK_ENTRIES`` at 32 (Mizzen-PRQ specification, section Walk table size),
synthesized and laid out in a build of its own. Its ports, formats,
registers, clocks and resets are release 1.0's, and so are the rules for the
host bridge, the IOMMU core and software, with the walker limits below in
addition.

It was signed off (commit 4e32bd8, release run 55). Release 3.0 is a new
layout with views of its own (``handoff/release-3.0``), in a larger outline
with the pins at new positions, so take all of its views together and mix
none of them with an earlier release's.

Placement and pins
~~~~~~~~~~~~~~~~~~

The outline is 299.16 x 149.58 um (44,748 um2), derived from the
derivative's own synthesis at 52% starting utilization. It is 15.12 um wider
and 7.56 um taller than release 1.0's and still fits one copy in each 300 um
of the die's 50 um bump grid, so the eight copies keep their 2,400 um of
the IOMMU core's edge and the bump sites of section Power grid. Place each
copy as in section Placement: unrotated, with its south edge against the
IOMMU core.

The pins keep release 1.0's order, edge and layers (M3 and M5) and are
spread by the same rule over the longer edge, so each interface moves east
by the offsets below. The table came from ``make w32-pin-offsets``, which
then compared release 3.0's abstract with release 1.0's. Take each pin's exact
position from ``handoff/release-3.0/mizzen_prq.lef``.

.. list-table::
   :header-rows: 1

   * - interface, west to east
     - pins
     - first pin, x (um)
     - last pin, x (um)
     - offset of the first pin against release 1.0 (um)
     - offset of the last pin against release 1.0 (um)
   * - memory write
     - 349
     - 2.097
     - 76.437
     - 0.000
     - +3.816
   * - register
     - 77
     - 76.668
     - 92.892
     - +3.840
     - +4.656
   * - scan
     - 33
     - 93.105
     - 99.909
     - +4.680
     - +5.004
   * - command
     - 139
     - 100.140
     - 129.612
     - +5.040
     - +6.528
   * - clocks and resets
     - 4
     - 129.825
     - 130.476
     - +6.552
     - +6.576
   * - RX
     - 262
     - 130.689
     - 186.444
     - +6.588
     - +9.456
   * - walker request
     - 130
     - 186.633
     - 214.188
     - +9.468
     - +10.848
   * - walker response
     - 130
     - 214.389
     - 241.932
     - +10.872
     - +12.288
   * - TX
     - 258
     - 242.181
     - 297.036
     - +12.312
     - +15.120

Bumps and power
~~~~~~~~~~~~~~~

The power grid is release 1.0's, stretched over the larger core, and the
bump sites stay on the same 50 um grid. On the wider core the sixth VSS bump
column (x 282.16 um) lands on a VSS strap of the block and feeds it, so the
derivative has 54 VDD and 54 VSS feed points against 54 and 45 in release
1.0. The VDD strip east of the last VDD column (x 260.36 um) is 36.6 um wide
against 21.5 um in release 1.0.

Sign-off of run 54 gives one copy 86.28 mW at TT with the workload, 2.2 mW
more than release 1.2, and a worst static drop of 1.79% on VDD (12.5 mV, at
the fence's store) and 1.54% on VSS (10.8 mV), against the block's limit of
3% per rail. In the widened VDD strip the worst drop is 7.6 mV (1.09%), at
the request records. Both rest on the abstract SRAM models and are
estimates, and the drop outside the block comes on top of them, as in
section Power grid.

Clocks, port budgets and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks are release 1.0's (``clk`` at 900 MHz, ``reg_clk`` at 250 MHz,
both at 100 MHz in scan shift), and so are the port budgets of section Port
budgets: 445 ps of your part on RX and TX, 555 ps on the walker and command
ports, 500 ps on the memory write port and 2,000 ps on the register port,
with 3.0 ns in and out in scan shift. Balance the top again for this
release, from its own clock report and Liberty models: its insertion delay
at the registers is its own.

Inside the block each SRAM clock pin leads the flops that exchange data
with it by a lead set at SS from a table: 70 ps for the request records,
80 ps for the queue store, 55 ps for the other stores and 45 ps for the
open-group table. The clock report lists the table and the leads as built.

The 16 scan chains keep their ports and the rules of section Scan: chains
0 to 14 on ``clk`` and chain 15 on ``reg_clk``, none crossing a domain. With
the 4,656 added flops and the 74 spare flops, the ``clk`` chains are a
quarter longer than release 1.0's, so a full shift takes a quarter more
tester cycles:

.. list-table:: Release 3.0 scan figures, from the scan stitch of run 54
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 14
     - ``clk``
     - 1,573 (chains 13 and 14: 1,574)
   * - 15
     - ``reg_clk``
     - 83
   * - all 16
     - --
     - 23,680 in all, 74 of them spare flops

Walker limits
~~~~~~~~~~~~~

Every walk entry of the block has its own walk ID. An entry is taken by
the miss that requests its walk and freed when the completion of the walk's
last waiter is built. A walk request credit returns when the walker takes
the request, not when it answers it, so the 8 credits of section Handshakes
of Mizzen-PRQ interface do not bound the walks that the walker holds. Only
the walk entries do. The walker of each root port must therefore handle
these limits:

.. list-table::
   :header-rows: 1

   * - limit
     - releases 1.0 to 2.0
     - release 3.0
   * - walk IDs on ``walk_req_data[5:0]``
     - 0 to 15
     - 0 to 31 (bit 4 toggles, bit 5 stays 0)
   * - walks outstanding at once, per root port
     - 16
     - 32

A walker that tracks 16 walks per port is overrun by release 3.0. The
translate run of the bench holds all 32 entries busy with 32 walks at the
walker at once (Mizzen-PRQ run record "Seed sweep of release 3.0"). With
eight copies on the die, the IOMMU core can have 256 walks of the block
outstanding.

Release 3.1: derivative with its SRAM clock taps after routing
--------------------------------------------------------------

This section is the record of release 3.1, which was never released and is
not to be integrated, since release 3.3 replaces the layout that its ECO
changed.

Release 3.1 is release 3.0 after an ECO on its routed database that brings
the SRAM clock taps back to their table (level ``mizzen_prq_w32_eco``). Its
ECO runs only at commit 286b517. The RTL, ports, formats, registers, clocks, resets and walker
limits are release 3.0's, and so are the outline, the pins and their order,
the bump list and the power grid.

What changes for you against release 3.0:

.. list-table::
   :header-rows: 1

   * - view
     - change
   * - abstract (``mizzen_prq.lef``) and pin order
     - none; equal to release 3.0's
   * - Liberty at SS and FF
     - the mean clock arrival at the registers, from which the port
       budgets count, is 261.7 ps at SS and 160.5 ps at FF (release 3.0:
       258.9 and 158.3 ps); arcs move by as much
   * - SDC by mode
     - the same budgets, taken from another reference register near the
       new mean
   * - clock report
     - ``clk`` skew 59.2 ps at SS and 31.2 ps at FF (release 3.0: 80.0 and
       33.7 ps), insertion up to 318.6 and 200.5 ps, every SRAM tap within
       5.1 ps of its table
   * - GDS, netlist, SPEF
     - 21 delay cells more; 24 clock buffers resized, 5 moved and 1
       removed, 4 clock inputs taken one stage earlier in the tree

Balance the top again from release 3.1's own clock report and Liberty
models, and take all of its views together from ``handoff/release-3.1``.
Power (86.30 mW at TT with the workload) and static drop (1.79%) are
release 3.0's within 0.03 mW and 0.01 points.

Open items
----------

These items concern releases 1.4, 2.2 and 3.3 (run 70, signed off by runs
71, 72 and 73):

* With invalidation completions offered in a quarter of the cycles at
  random, the bench's rate run ``icpl_rate_random`` on the fixed RTL
  measures about 2.003 cycles per request, one lost request slot in 600,
  above the rate of one request every two cycles. A run of invalidation
  completions can outlast the four buffered requests while ``rx_ready`` is
  high only in the cycle after one of them leaves the buffer (Mizzen-PRQ
  interface, section Rate). Mizzen-PRQ
  releases, section Open items, says why the buffer stays at four.
* The cell count at synthesis is 63,293 for release 1.4 (run 70), against
  about 50,000 in the first estimate.
* The register rules of a reset hold while ``clk`` runs at least as fast
  as ``reg_clk`` (section Clocks). A random probe of the crossing alone
  returned another access's data with ``clk`` at 20 and 40 ns.
* The ECO stage of releases 1.4 and 2.2 holds routed endpoints to 8 ps, not
  to the 10 ps repair margin, and release 2.2 ends at +9.2 ps of hold at FF
  on the flow's timing, after the constraints' 10 ps of hold uncertainty.
* Mutant 4 (the fence's invalidation ready) survives at both sizes, and
  so does the control mutant of the restart handshake (the front end not
  waiting for the restart acknowledge to fall): within the clock limit it
  only lets the first access after a register reset be taken a few
  ``reg_clk`` cycles earlier (Mizzen-PRQ releases, section Open items).
  DRC beyond sign-off's own draw was not run on releases 1.4, 2.2 and 3.3.

The items below are the record of releases 1.0 to 1.2. The layout of run 32
is release 1.0, signed off by the release run of
commit 499a20f, which built it again with identical views. Release 1.1 is
the layout of run 37 (section Release 1.1), and release 1.2 that of run 41
(section Release 1.2). These items stay open for all three (Mizzen-PRQ
README, section Open):

* One mutant of the fence survives, in the cycle in which an invalidation
  is accepted beside a completion check. No port-level check tells it from
  the design.
* The bench does not exercise the compare of walk entry 0's head and tail
  with ones in its bits.
* The bench's turn-order check of the queue rings takes the start of a
  turn from its first descriptor write, less 24 cycles. A write port that
  holds that write back for longer can make it flag a second turn that the
  rule allows. No run has shown this.
* The cell count is well above the first estimate: 62,857 cells at
  synthesis (run 32) against about 50,000.
* Power and static drop rest on abstract SRAM models and are estimates.
  Sign-off's design rule deck checks a sample of 87 of the die's 435
  windows in each run. Ten draws on the layout of run 32 checked 258 of
  them and found no marker; the other 177 were not checked (Mizzen-PRQ
  run record "DRC windows checked on run 32"). Ten draws on release 1.2
  checked 259 and found none.
