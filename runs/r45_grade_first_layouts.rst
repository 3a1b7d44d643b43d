Runs 45 to 47: the first layouts of the 1,100 MHz grade
=======================================================

Runs 45 to 47 are ``make grade-final`` from the locked RTL, each a whole flow
from synthesis (or from the floorplan where only the settings changed) to
the final report, in ``build/flow1100`` at six threads. Each took about five
minutes. Synthesis ran at the grade's clock (909 ps) with the SRAMs' derived
views at high effort: 61,041 cells, 18,950 of them flops, 9,892.7 um2 of
cells by LEF size (the outline's figure), 5.1% of them SLVT. Medium effort
gave a worse estimate (-211 ps against -106 ps on ideal clocks), so high
effort was kept. The outline came out at release 1.0's size, 284.04 x
142.02 um, 51.9% with the spare cells and macros.

The figures below are the flow's own, at its last stage (extracted
parasitics). Run 45 was also timed by sign-off (``signoff run
signoff/mizzen_prq_1100.toml --only timing``) and by ``make macro-timing`` on
sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS
     - hold WNS (FF)
     - skew SS / FF
     - cells
     - hold buffers
     - SLVT
   * - 45
     - release 1.0's settings at 909 ps, no spare cells, taps tuned at SS
       and FF alike
     - +45.4 ps (``sram2reg``)
     - +1.2 ps (``reg2sram``)
     - 43.4 / 27.1 ps
     - 71,409
     - 3,988, 2.7%
     - 1.4%
   * - 46
     - spare cells; SRAM tap table, leads set at SS
     - +45.1 ps (``in2reg``)
     - +1.0 ps (``reg2sram``)
     - 46.7 / 32.1 ps
     - 72,369
     - 4,075, 2.7%
     - 1.8%
   * - 47
     - hold repaired to 20 ps, setup to 50 ps
     - +60.3 ps (``in2reg``)
     - +16.7 ps (``reg2sram``)
     - 56.0 / 25.1 ps
     - 87,812
     - 18,294, 10.1%
     - 9.0%

Run 45
------

Sign-off passed setup in every group and failed hold at FF by 0.5 ps on one
SRAM write data input (``u_cpl_queue/u_store_lo.u_macro/wd_in[60]``), with
33 SRAM inputs under 10 ps. Setup by group in sign-off: input to register
+52.1, register to register +69.3, SRAM read data +49.3, SRAM inputs +79.3
and SRAM to SRAM +190.9 ps. Every group read equal to or better than the
flow's own timing (+51.9, +55.5, +45.4, +66.2 and +186.1 ps), so the flow's
timing needs no margin against sign-off's on this layout.

The worst path is the one the measurement of release 1.0 named (run record
*Runs 43 and 44: release 1.0 and 1.2 under the grade's constraints*): the
request record's read data into the walk table's park-list gate, 14 cells,
of which the SRAM's 283.8 ps read is the largest. The taps led every SRAM by
about 54 ps at SS and 25 ps at FF, since they were tuned to the worse error
of both corners. The records' inputs had setup to spare (+155 ps) and short
input hold at FF (+6 to +9 ps), so the records take a larger lead.

Run 46
------

The spare cells were placed after the first global placement, and the SRAM
taps were set from the tap table at SS alone. The first attempt stopped at
the clock tree: the table's variables were set inside the procedure that
sources it, so the tuning could not read them. With the table's variables
made global, the run finished. The records' read path rose to +50.3 ps, and
the input to register group (``mem_wr_ready`` into the drain's first gate)
became the worst at +45.1 ps. Hold stayed at +1.0 ps on an SRAM input: the
repair at global route held 10 ps, and routing took up to 9 ps of it.

Run 47
------

Repairing hold to 20 ps instead of 10 ps took the hold buffers from 4,075 to
18,294, 10.1% of the cell area, over the specification's 10%: over 9,000
register paths lie between 10 and 20 ps at FF, and each got a buffer. The
run was set aside. Its setup repair to 50 ps kept every group above +60 ps
at an SLVT share of 9.0%, so that setting was kept for run 48.
