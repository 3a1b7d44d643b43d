DRC windows checked on run 32
=============================

Sign-off's deck checks a sample of the die's windows in each run: 87 of the
435 windows of run 32's die (29 columns of 9.79 um by 15 rows of 9.47 um).
``--seed`` draws another sample. Each run below read the GDS of run 32 and
found no marker outside the rules that stock blocks break too (sign-off's
``drc_stock_markers``, not judged)::

  signoff run signoff/mizzen_prq.toml --only drc --seed N -j 2 --out build/signoff/drc_seedN \
    -D synthesis=build/flow/synth -D layout=build/flow/results/asap7/mizzen_prq/base \
    -D handoff=build/flow/handoff

``flow/drc_windows.py`` places each window that a run wrote (``drc/window*.gds``)
on that grid, by the centre of the shapes that its clip keeps, and counts the
distinct ones. In three runs it placed two windows, or one, on a grid cell
that another window of the same run had taken, so the count may be a few
low::

  $PYTHON_EXE flow/drc_windows.py --die 284.04 142.02 --windows 435 \
    build/signoff/mizzen_prq build/signoff/drc_seed2 ... build/signoff/drc_seed10

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - new windows
     - markers judged
     - stock markers
   * - full sign-off of run 32 (default draw)
     - 87
     - 87
     - 0
     - 89,171
   * - ``--seed 2``
     - 87
     - 54
     - 0
     - 89,344
   * - ``--seed 3``
     - 87
     - 36
     - 0
     - 90,534
   * - ``--seed 4``
     - 87
     - 22
     - 0
     - 88,098
   * - ``--seed 5``
     - 87
     - 21
     - 0
     - 88,257
   * - ``--seed 6``
     - 87
     - 10
     - 0
     - 88,169
   * - ``--seed 7``
     - 87
     - 11
     - 0
     - 86,180
   * - ``--seed 8``
     - 87
     - 6
     - 0
     - 89,310
   * - ``--seed 9``
     - 87
     - 6
     - 0
     - 87,463
   * - ``--seed 10``
     - 87
     - 5
     - 0
     - 88,878
   * - all
     - 870
     - 258 of 435 (59%)
     - 0
     - --

The other 177 windows have not been checked. Later seeds found fewer and
fewer new windows (5 with ``--seed 10``), so the draws do not seem to cover
the die evenly, and more seeds would add little. The release runs drew the
same 87 windows as run 32's sign-off run. The count is the project's own
reading of the window files; the sign-off report gives only the number of
windows in each run.

Release 1.2 (run 41)
--------------------

The same draws on the GDS of run 41, the release 1.2 ECO, one file for
every draw (sha256 7b86181d2edb...), with sign-off's configuration of level
``mizzen_prq_eco2``::

  signoff run signoff/mizzen_prq_eco2.toml --only drc --seed N -j 2 --out build/signoff/drc2_seedN \
    -D layout=build/flow/results/asap7/mizzen_prq/eco2 ...

  $PYTHON_EXE flow/drc_windows.py --die 284.04 142.02 --windows 435 \
    build/signoff/mizzen_prq_eco2 build/signoff/drc2_seed2 ... build/signoff/drc2_seed10

Every run found no marker outside the rules that stock blocks break too.
The deck draws the same windows for a seed on the same die, so the counts
follow release 1.0's; the tool placed one window more here (259 against
258).

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - new windows
     - markers judged
     - stock markers
   * - full sign-off of run 41 (default draw)
     - 87
     - 87
     - 0
     - 88,886
   * - ``--seed 2``
     - 87
     - 54
     - 0
     - 89,358
   * - ``--seed 3``
     - 87
     - 36
     - 0
     - 90,302
   * - ``--seed 4``
     - 87
     - 22
     - 0
     - 88,654
   * - ``--seed 5``
     - 87
     - 21
     - 0
     - 88,288
   * - ``--seed 6``
     - 87
     - 9
     - 0
     - 88,204
   * - ``--seed 7``
     - 87
     - 12
     - 0
     - 86,192
   * - ``--seed 8``
     - 87
     - 6
     - 0
     - 89,568
   * - ``--seed 9``
     - 87
     - 7
     - 0
     - 87,536
   * - ``--seed 10``
     - 87
     - 5
     - 0
     - 88,967

After ten draws 259 of the 435 windows (60%) have been checked, and the
last three draws added 6, 7 and 5. The other 176 windows have not been
checked.

Release 2.0 (run 50)
--------------------

The grade's GDS of run 50 (sha256 52b9c3e90779...), drawn by its release
sign-off run and by the deck alone with further seeds, each at two threads
beside other work::

  signoff run signoff/mizzen_prq_1100.toml --only drc --seed N -j 2 --out <folder>

  $PYTHON_EXE flow/drc_windows.py --die 284.04 142.02 --windows 435 \
    build/signoff/mizzen_prq_1100 <seed 2 folder> ... <seed 15 folder>

Every draw passed, with no marker outside the rules that stock blocks break
too. The die is release 1.0's, but the windows fall otherwise than on
releases 1.0 and 1.2, so the counts differ from theirs.

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - new windows
     - markers judged
     - stock markers
   * - release sign-off of run 50
     - 87
     - 87
     - 0
     - 87,415
   * - ``--seed 2``
     - 87
     - 55
     - 0
     - 86,663
   * - ``--seed 3``
     - 86
     - 36
     - 0
     - 88,358
   * - ``--seed 4``
     - 84
     - 21
     - 0
     - 87,045
   * - ``--seed 5``
     - 86
     - 21
     - 0
     - 89,372
   * - ``--seed 6``
     - 87
     - 14
     - 0
     - 85,712
   * - ``--seed 7``
     - 87
     - 13
     - 0
     - 84,923
   * - ``--seed 8``
     - 87
     - 6
     - 0
     - 87,740
   * - ``--seed 9``
     - 86
     - 4
     - 0
     - 85,273
   * - ``--seed 10``
     - 87
     - 4
     - 0
     - 86,987
   * - ``--seed 11``
     - 87
     - 5
     - 0
     - 84,333
   * - ``--seed 12``
     - 86
     - 2
     - 0
     - 84,167
   * - ``--seed 13``
     - 87
     - 2
     - 0
     - 90,532
   * - ``--seed 14``
     - 87
     - 3
     - 0
     - 88,382
   * - ``--seed 15``
     - 85
     - 2
     - 0
     - 88,586

Seed 5 ran at the end of the session of run 50; seeds 6 to 15 ran after the
release run of 9b8b545 (run 51), seven and then three at once at two threads
each, on that run's rebuilt GDS, whose hash with the dates zeroed is release
2.0's. The release run's own sign-off of the grade drew the same 87 windows
as run 50's. After fifteen draws 275 of the 435 windows (63%) have been
checked with no judged marker. The last draws added 6, 4, 4, 5, 2, 2, 3 and
2 windows, so the count has nearly stopped growing. With the layout's DEF
and the SRAMs' LEF views the script tells where the unchecked windows lie::

  $PYTHON_EXE flow/drc_windows.py --die 284.04 142.02 --windows 435 \
    build/signoff/mizzen_prq_1100 <seed 2 folder> ... <seed 15 folder> \
    --layout build/flow1100/results/asap7/mizzen_prq/eco/6_final.def \
    --macro-lef /opt/orfs/flow/platforms/asap7/lef/fake*.lef

  drc windows: 275 of 435 windows checked (63% of the die), grid 29 x 15 of 9.79 x 9.47 um
  drc windows: 17 macros; of the 160 unchecked windows 57 lie over nine tenths on macros, 81 partly, 22 on none; 31 of the checked windows touch a macro
  drc windows: map mmmmmmmmmmm#.######.####mmmmm
  drc windows: map mMmMMMmMMmm#.###########MMmMm
  drc windows: map mMmMMMmMMmm#############MMmMm
  drc windows: map mMmMMMmMMmm#####...#####MMmMm
  drc windows: map mmmmmmmmmmm#####..#######mmmm
  drc windows: map mMmMMMmMMmm#####.########MmMm
  drc windows: map mMmMMMmMMmm#############mMmMm
  drc windows: map mMmMMMmMm################MmMm
  drc windows: map mMmMMMmMm###############mMmMm
  drc windows: map ########m####################
  drc windows: map .##########################..
  drc windows: map .##########################..
  drc windows: map .##########################.#
  drc windows: map .##########################.#
  drc windows: map ################.##########..

The map's top row is the die's north edge: ``#`` is a checked window, ``M``
an unchecked one over nine tenths on SRAMs, ``m`` one partly on them and
``.`` one with no SRAM. None of the 57 windows that lie mostly on the SRAMs
was drawn in fifteen draws, and 138 of the 160 unchecked windows touch the
SRAM banks in the north-west and north-east; 22 lie in the standard-cell
rows, most along the die's east and west edges. Why the draws miss the SRAM banks was
not found; the SRAMs are black boxes to the deck, taken as their LEF pins.
With a LEF list that holds no macro of the layout (the technology LEF
alone) the script ends ``drc windows: FAIL no instance of the given macros``
and exits 1, as it must.

Release 3.0 (run 54)
--------------------

The derivative's GDS of run 54 (sha256 with the dates zeroed
097d777994b3..., as in release 3.0's manifest and as release run 55 rebuilt
it), drawn by its sign-off run and by the deck alone with further seeds,
three or six at once at two threads each::

  signoff run signoff/mizzen_prq_w32.toml --only drc --seed N -j 2 --out build/signoff/w32_drc_seedN \
    -D synthesis=build/w32/synth -D layout=build/w32/results/asap7/mizzen_prq/eco \
    -D handoff=build/w32/handoff-eco -D start=build/flow/results/asap7/mizzen_prq/base \
    -D views=build/flow/macro_views

  $PYTHON_EXE flow/drc_windows.py --die 299.16 149.58 --windows 450 \
    build/signoff/mizzen_prq_w32 build/signoff/w32_drc_seed2 ... build/signoff/w32_drc_seed13

The larger die has 450 windows (30 columns by 15 rows of 9.97 um), and each
draw checks 90 of them. Every draw passed, with no marker outside the rules
that stock blocks break too. Release run 55's sign-off of the derivative
drew the same 90 windows as run 54's, with the same 102,853 stock markers.

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - new windows
     - markers judged
     - stock markers
   * - sign-off of run 54 (and of release run 55)
     - 90
     - 90
     - 0
     - 102,853
   * - ``--seed 2``
     - 90
     - 59
     - 0
     - 100,498
   * - ``--seed 3``
     - 90
     - 43
     - 0
     - 105,366
   * - ``--seed 4``
     - 87
     - 27
     - 0
     - 98,548
   * - ``--seed 5``
     - 90
     - 18
     - 0
     - 105,237
   * - ``--seed 6``
     - 90
     - 17
     - 0
     - 99,139
   * - ``--seed 7``
     - 90
     - 15
     - 0
     - 98,335
   * - ``--seed 8``
     - 90
     - 8
     - 0
     - 103,630
   * - ``--seed 9``
     - 90
     - 2
     - 0
     - 103,087
   * - ``--seed 10``
     - 90
     - 4
     - 0
     - 104,598
   * - ``--seed 11``
     - 90
     - 5
     - 0
     - 102,529
   * - ``--seed 12``
     - 89
     - 1
     - 0
     - 99,504
   * - ``--seed 13``
     - 90
     - 2
     - 0
     - 102,855

After thirteen draws 291 of the 450 windows (65%) have been checked with no
judged marker. The last six draws added 8, 2, 4, 5, 1 and 2 windows, so
the count has nearly stopped growing, but the two draws in a row without a
new window that this record aims at were not reached. Seeds 2 to 4 ran
beside the last sign-off of release run 55, seeds 5 to 7 after it and seeds
8 to 13 after CI (seeds 4 and 12 placed two windows, or one, on a grid cell
that another of their windows had taken, so their counts may be low). With
the layout's DEF and the SRAMs' LEF views::

  drc windows: 291 of 450 windows checked (65% of the die), grid 30 x 15 of 9.97 x 9.97 um
  drc windows: 17 macros; of the 159 unchecked windows 43 lie over nine tenths on macros, 91 partly, 25 on none; 21 of the checked windows touch a macro
  drc windows: map mmmmmmmmmmm#...##########mmmmm
  drc windows: map mmmMMMmMMmm#...##########MMmmm
  drc windows: map mmmMMMmMMmm##..##########MMmmm
  drc windows: map mmmMMMmMMmm###.#########mMMmmm
  drc windows: map mmmMMMmMmmm###############Mmmm
  drc windows: map mmmMMMmMMmm##############mMmmm
  drc windows: map mmmMMMmMMmm###############Mmmm
  drc windows: map mmmMMMmM#m################Mmmm
  drc windows: map mm#mm#m##################mmmmm
  drc windows: map ########.#####################
  drc windows: map .###################.#######..
  drc windows: map .###########################..
  drc windows: map .########################.###.
  drc windows: map .############################.
  drc windows: map ###############.#.###########.

As on release 2.0, no window that lies mostly on the SRAMs was drawn, and
the SRAM banks in the north-west and north-east hold 134 of the 159
unchecked windows; 25 lie in the standard-cell rows, most along the die's
west and east edges and in the centre column's north end.

Release 3.1
-----------

Release 3.1's GDS (run 56, hashed in ``handoff/release-3.1/MANIFEST``) was
drawn by run 58's sign-off and by the deck alone with seeds 2 to 10, three
at once at two threads each::

  signoff run signoff/mizzen_prq_w32_eco.toml --only drc --seed N -j 2 --out build/signoff/w32eco_drc_seedN \
    -D synthesis=build/w32/synth -D start=build/w32/results/asap7/mizzen_prq/eco \
    -D layout=build/w32/results/asap7/mizzen_prq/taps -D handoff=build/w32/handoff-taps \
    -D taps=build/w32/taps -D views=build/flow/macro_views

The ECO's target here is the windows that hold a net it rerouted.
``flow/drc_windows.py --changed`` takes the nets whose routing differs
between release 3.0's final DEF and release 3.1's and lists the windows
their wires cross. It fails when no net differs (given one DEF twice, it
printed ``drc windows: FAIL no net is routed differently``)::

  $PYTHON_EXE flow/drc_windows.py --die 299.16 149.58 --windows 450 \
    build/signoff/mizzen_prq_w32_eco build/signoff/w32eco_drc_seed2 ... build/signoff/w32eco_drc_seed10 \
    --changed build/w32/results/asap7/mizzen_prq/eco/6_final.def build/w32/results/asap7/mizzen_prq/taps/6_final.def \
    --layout build/w32/results/asap7/mizzen_prq/taps/6_final.def --macro-lef ...

Every draw passed, with no marker outside the rules that stock blocks break
too (98,356 to 105,375 stock markers a draw).

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - new windows
     - markers judged
   * - sign-off of run 58
     - 90
     - 90
     - 0
   * - ``--seed 2`` to ``--seed 10``
     - 90 each (87 distinct for seed 4)
     - 59, 43, 27, 18, 17, 15, 8, 2, 4
     - 0

::

  drc windows: 283 of 450 windows checked (63% of the die), grid 30 x 15 of 9.97 x 9.97 um
  drc windows: 140 nets rerouted, crossing 237 windows; 162 checked, 75 not
  drc windows: 20 of the 75 unchecked windows of rerouted nets lie over nine tenths on macros

The rerouted nets are many because the ECO changed the loads of the tree's
trunk nets (``clknet_0_clk`` and ``clknet_1_1__f_clk``), which span the die,
besides the tap branches, the spare gate's clock and the nets of the 21
delay cells. Of the 75 windows of rerouted nets that no draw checked, 20
lie over nine tenths on the SRAMs and 50 partly on them. The deck's draw
has never picked a window mostly on a macro, and the last draws added 8, 2
and 4 windows, so further seeds were not run. Five unchecked windows of
rerouted nets touch no macro: columns 8, 18, 20, 22 and 23, rows 5, 14, 4,
13 and 6.
