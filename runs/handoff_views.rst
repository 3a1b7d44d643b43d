Hand-off views
==============

The committed hand-off views are those of run 32, the layout of the release
candidate. Each set of views that was committed is checked here, the
earlier set of the release layout of 91bff1c included.

Views of run 32
---------------

Run 32 was built by ``make handoff`` in a checkout of commit 2de50ed, and
``make handoff-views`` copied its views into ``handoff/`` in commit 5cd80c6,
which changed nothing else but the specification and the manifest script.
``MANIFEST`` therefore names 2de50ed. It gives the GDS as ``be725d5d...``,
or ``4e4e5455...`` with the dates of its library and structures set to zero.
The full sign-off run of run 32 read the committed views, and its rebuilt
check found each of the seven equal to the view in the build folder (the
Liberty models entry by entry).

Abstract check
~~~~~~~~~~~~~~

``make lef-check`` on the abstract of run 32, as the sign-off run's fault
check ran it on a clean copy::

  lef check: read build/flow/handoff/mizzen_prq.lef, macro mizzen_prq, 1384 pins
  lef check: 1382 port bits in rtl/mizzen_prq.v, 1382 pins in flow/pin_order.txt
  lef check: ok   SIZE 284.04 BY 142.02 equals the die
  lef check: ok   1382 signal pins, one for each port bit, directions as in the top
  lef check: ok   supply pins VDD (POWER), VSS (GROUND)
  lef check: ok   every signal pin touches the south edge at y 0.0
  lef check: ok   signal pins on M3, M5 only, each on the layer of the pin order
  lef check: ok   1382 pins west to east in the pin order
  lef check: ok   no signal pin on M8 or M9; supply pins on M9
  lef check: obstructions on LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9
  lef check: PASS build/flow/handoff/mizzen_prq.lef

With two neighbouring pins swapped in the same abstract (the sign-off
run's fault ``lef_swapped_pins``), the check failed::

  lef check: FAIL 2 pins off their layer (M3 and M5 as the pin order gives), first rx_data[1] on M3
  lef check: FAIL pin order differs at position 604: rx_data[1] where the order has rx_data[0]
  lef check: FAIL 2 faults in build/flow/handoff/mizzen_prq.lef

The supply pins are 44 ``VDD`` and 44 ``VSS`` straps on M9, 2.0 um wide,
from y = 2.151 um to 139.869 um. The last ``VSS`` strap is centred at
x = 275.985 um, which is why the bump column at x = 282.16 um no longer
feeds the block.

Port budgets in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` read each model of run 32 back alone (``make
liberty-budget``). Every interface is within its budget at both corners. At
SS, with the mean clock arrival at the registers of 232.5 ps on ``clk`` and
68.6 ps on ``reg_clk``::

  interface     clock   side ports timed unused  worst pin             model ps   need ps budget ps margin ps
  rx            clk     in     261   155    106  rx_valid                 112.3     344.8     631.0     286.2
  rx            clk     out      1     1      0  rx_ready                 626.3     393.8     631.0     237.2
  tx            clk     in       1     1      0  tx_ready                  66.9     299.4     631.0     331.6
  tx            clk     out    257   129    128  tx_data[28]              398.6     166.1     631.0     464.9
  walker        clk     in     130    72     58  walk_rsp_valid           -24.6     207.9     521.0     313.1
  walker        clk     out    130   101     29  walk_req_data[47]        402.4     169.9     521.0     351.1
  command       clk     in     129   125      4  cmd_data[88]              11.3     243.8     521.0     277.2
  command       clk     out     10    10      0  cmd_done_tag[1]          379.2     146.7     521.0     374.3
  memory_write  clk     in       1     1      0  mem_wr_ready             128.1     360.6     576.0     215.4
  memory_write  clk     out    348   348      0  mem_wr_valid             481.3     248.8     576.0     327.2
  register      reg_clk in      44    44      0  reg_req                  132.0     200.6    1965.0    1764.4
  register      reg_clk out     33    33      0  reg_rdata[21]            266.7     198.1    1965.0    1766.9

At FF (140.8 ps and 43.0 ps of mean arrival) the least margin is 374.1 ps,
again on ``mem_wr_ready``. The 325 unused ports are the inputs that the
netlist never reads and the outputs that it ties to a constant, which have
no arc.

Sign-off's own timing of run 32 (SS, functional mode, extracted parasitics
and 5% derates) gives these slacks for the worst pins of the read-back. It
counts from its own mean clock arrival, 261.9 ps on ``clk`` and 96.9 ps on
``reg_clk``, with derates, and the read-back counts from the model's mean
without them:

.. list-table::
   :header-rows: 1

   * - pin
     - sign-off slack
     - model margin
   * - ``rx_valid``
     - 279.7 ps
     - 286.2 ps
   * - ``tx_ready``
     - 314.7 ps
     - 331.6 ps
   * - ``walk_rsp_valid``
     - 280.5 ps
     - 313.1 ps
   * - ``cmd_data[88]``
     - 245.9 ps
     - 277.2 ps
   * - ``mem_wr_ready``
     - 183.8 ps
     - 215.4 ps
   * - ``reg_req``
     - 1736.5 ps
     - 1764.4 ps
   * - ``rx_ready``
     - 230.6 ps
     - 237.2 ps
   * - ``tx_data[28]``
     - 469.9 ps
     - 464.9 ps
   * - ``walk_req_data[47]``
     - 356.1 ps
     - 351.1 ps
   * - ``cmd_done_tag[1]``
     - 378.8 ps
     - 374.3 ps
   * - ``mem_wr_valid``
     - 328.3 ps
     - 327.2 ps
   * - ``reg_rdata[21]``
     - 1764.5 ps
     - 1766.9 ps

On inputs the model's margin is 6.5 to 32.6 ps larger than sign-off's slack,
and on outputs the two lie within 6.6 ps of each other, either way round.
Sign-off's port check stays the judge of the budgets.

Not checked
~~~~~~~~~~~

* Hold is not compared in the read-back. Sign-off's hold at FF on the layout
  stands.
* The clocks, resets and scan ports have no port budget and are only listed.
* ``make lef-check-fails`` and ``make liberty-budget-fails`` were not run
  again on these views. Neither check has changed since the views of
  91bff1c, on which both were run (below).
* The GDS was written once for run 32, so the repeat of its hash with the
  dates set to zero was not tried on it.

Views of the release layout of 91bff1c
--------------------------------------

The release run of commit 91bff1c built the hand-off views into its build
folder, but none was kept in the repository. Its results, logs, reports and
objects were copied into an empty build folder, and ``make handoff
THREADS=2`` was run there twice with ``-o`` on ``6_final.gds``, so that no
earlier stage ran again. Each run took under a minute, checks included.
``make handoff-views LAYOUT_COMMIT=91bff1c`` then filled ``handoff/``.

Views
~~~~~

The views now carry the project's own first line in place of the writer's.
Below that line, the LEF, both Liberty models and both SDC files are
identical to the release run's, and the clock report and pin order are
identical as a whole. The two runs here gave identical files (``cmp``), and
sign-off's rebuilt check passed on them::

  PASS  rebuilt      7 of 7 items passed, 2 s

None of the committed views holds a date or an absolute path. The SDC
files name the libraries that they were written with by file name only.

Two writes of the GDS by ``make gds`` on the copy, a few seconds apart, gave
different SHA-256 hashes (``955e394b...`` and ``ac9485ac...``, against
``944bb5f1...`` in the release run). The files differ in 360 bytes, all of
them dates in the BGNLIB and BGNSTR records. With those dates set to zero,
all three hash to ``443637b3...``, which ``handoff/MANIFEST`` gives beside
the plain hash.

Abstract check
~~~~~~~~~~~~~~

``make lef-check`` on the abstract of the release layout::

  lef check: ok   SIZE 292.68 BY 146.34 equals the die
  lef check: ok   1382 signal pins, one for each port bit, directions as in the top
  lef check: ok   supply pins VDD (POWER), VSS (GROUND)
  lef check: ok   every signal pin touches the south edge at y 0.0
  lef check: ok   signal pins on M3, M5 only, each on the layer of the pin order
  lef check: ok   1382 pins west to east in the pin order
  lef check: ok   no signal pin on M8 or M9; supply pins on M9
  lef check: obstructions on LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9
  lef check: PASS build/flow/handoff/mizzen_prq.lef

The pin script places each pin on the layer that the pin order gives, and
the order alternates M3 and M5, so the check holds the pins to both. The
abstract obstructs every layer over the whole die, M8 and M9 included, which
suits the straps there. ``make lef-check-fails`` rejected each of its three
bad abstracts on its own fault::

  lef check: FAIL pin order differs at position 604: rx_data[1] where the order has rx_data[0]
  lef check: FAIL 1 pins off their layer (M3 and M5 as the pin order gives), first rx_valid on M4
  lef check: FAIL build/flow/handoff_checks/lef_unparsed_line.lef: line 14: unparsed line:     TAPER DEFAULT ;

Port budgets in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make liberty-budget`` read each model back alone. Every interface is
within its budget at both corners. At SS, with the mean clock arrival at
the registers of 222.2 ps on ``clk`` and 68.8 ps on ``reg_clk``::

  interface     clock   side ports timed unused  worst pin             model ps   need ps budget ps margin ps
  rx            clk     in     261   155    106  rx_valid                 159.8     382.0     631.0     249.0
  rx            clk     out      1     1      0  rx_ready                 626.1     403.9     631.0     227.1
  tx            clk     in       1     1      0  tx_ready                 157.5     379.7     631.0     251.3
  tx            clk     out    257   129    128  tx_data[68]              394.4     172.2     631.0     458.8
  walker        clk     in     130    72     58  walk_rsp_valid           -58.4     163.8     521.0     357.2
  walker        clk     out    130   101     29  walk_req_data[76]        401.2     179.0     521.0     342.0
  command       clk     in     129   125      4  cmd_data[53]              57.1     279.3     521.0     241.7
  command       clk     out     10    10      0  cmd_ready                373.9     151.7     521.0     369.3
  memory_write  clk     in       1     1      0  mem_wr_ready             130.1     352.3     576.0     223.7
  memory_write  clk     out    348   348      0  mem_wr_valid             434.6     212.4     576.0     363.6
  register      reg_clk in      44    44      0  reg_req                  131.1     199.9    1965.0    1765.1
  register      reg_clk out     33    33      0  reg_rdata[25]            248.0     179.2    1965.0    1785.8

At FF (135.8 ps and 43.8 ps of mean arrival) the least margin is 359.6 ps,
on ``mem_wr_ready``. The 325 unused ports are inputs that the netlist never
reads and outputs that it ties low, and the check confirmed each of them in
the final netlist. ``make liberty-budget-fails`` rejected a model whose
``rx_valid`` lost its arcs and one whose ``rx_valid`` needs 900 ps of setup
(1132.8 ps against 631.0 ps).

The models' margins are not sign-off's port slack. A flat session on the
release layout (SS libraries, SPEF, ``constraints/func.sdc``) gave these
slacks for the same pins, 22 to 39 ps less than the model read-back:

.. list-table::
   :header-rows: 1

   * - pin
     - flat slack
     - model margin
   * - ``rx_valid``
     - 211.5 ps
     - 249.0 ps
   * - ``cmd_data[53]``
     - 203.1 ps
     - 241.7 ps
   * - ``mem_wr_ready``
     - 186.0 ps
     - 223.7 ps
   * - ``walk_rsp_valid``
     - 318.2 ps
     - 357.2 ps
   * - ``reg_req``
     - 1743.1 ps
     - 1765.1 ps
   * - ``rx_ready``
     - 192.2 ps
     - 227.1 ps
   * - ``cmd_ready``
     - 347.0 ps
     - 369.3 ps
   * - ``walk_req_data[76]``
     - 318.3 ps
     - 342.0 ps

The flat run counts the external delay from one register near the mean,
with that register's clock derated late for inputs and early for outputs
(the input reference arrives at 281.4 ps, with the clock port's own driver).
The read-back counts from the mean without derates, so its margins are that much
larger. Sign-off's port check stays the judge of the budgets.

With ideal clocks, the router's timer put the model's clock tree path on its
clock pin as a negative latency (158 ps to the earliest sink and 255 ps to
the latest at SS), which made the inputs look 158 ps tighter and the outputs
255 ps looser. The read-back therefore propagates the clocks, so that the
model's pin sees the clock at its port.

Not checked
~~~~~~~~~~~

* Hold is not compared in the read-back. Sign-off's hold at FF on the flat
  layout stands.
* The clocks, resets and scan ports have no port budget and are only listed.
* The SPEF and the netlist were copied from the release run, not rebuilt,
  so their repeat was not tested.
