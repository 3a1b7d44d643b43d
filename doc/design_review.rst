Mizzen-PRQ design review
========================

The plan was reviewed against the requirements before design work started.
Each row gives a case that failed in the plan, its severity, the fix that the
design now has (or the reason why there is none) and the test or run that
covers it. The first twelve rows are the findings of the review. The next
six are cases that were worked through the fixed plan and changed the
contract again. Row 19 was found by reading release 1.1's timing against
the clock plan. Rows 20 to 26 were found when the plan of the 1,100 MHz
grade was read against the requirements, release 1.0's recorded paths,
clock report and constraints, the kit's macro views and the grade's draft
limits (Mizzen-PRQ specification, section 1,100 MHz grade). Rows 27 to 31
were found when the plan of the derivative with 32 walk entries (release
3.0) was read against the size table, the integration notes, the RTL, the
bench and the recorded paths. Rows 32 to 35 were found when the plan of the
ECO on the derivative's SRAM clock taps (release 3.1) was read against the
requirements and the plan, in the clock and hold arithmetic, the frozen
table, the bench copy and the six-level release run. Row 36 was shown on
the released RTL by a simulation of short core resets at every point of a
register access. Row 37 was shown with a model of the synchronizer wrapper
that passes each change after two or three edges, as a real synchronizer
does. Bench runs are named as in the testbench, and ``make
model`` runs the two Murphi models described in Mizzen-PRQ specification,
section Model checking.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 36 20

   * - #
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - 1
     - The open-group table is read and then written for every page request
       and every response. Single-page groups at one request per two cycles
       need two accesses per cycle, so responses starve or RX falls to one
       request per four cycles. Row state lives only in the SRAM and reads
       as open at random after reset.
     - high
     - Row state (free, open, closed, owed) is held in 256 x 2 flops cleared
       by reset. The SRAM sees one access per page request in phase A and
       one read per response in phase B.
     - pages, workload, and the four-state run with a page request in the
       first cycle after reset
   * - 2
     - One single-port pair per queue takes half a write and half a read per
       cycle at full rate, so a backlog after a ``mem_wr_ready`` stall never
       clears and 128 stall cycles overflow a 64-entry queue.
     - medium
     - Even slots sit in one pair and odd slots in another, and a 32-byte
       beat reads both pairs in one cycle, so a queue drains at four times
       its arrival rate.
     - stalls
   * - 3
     - A dropped page request was answered with Response Failure, which
       turns off the device's page requests. A group that lost its first
       pages could later open a fresh row and be answered Success with
       pages never filed.
     - high
     - The block answers a lost group with Success, so the device asks
       again. Every later request of a lost group is dropped.
     - pages
   * - 4
     - With the fenced-response store full during a long invalidation, the
       completion engine stalls, walk entries never free, misses fill a
       finite park, ``rx_ready`` falls and the invalidation completion waits
       behind a request on RX.
     - high
     - Misses wait on a park list of 256 record numbers in flops, one per
       request record, and retry from their record. Nothing on RX waits for
       a walk entry, a record, a fenced slot or an owed answer.
     - ``make model`` (message model, deadlock), fence
   * - 5
     - An owed page group answer that matched a pending invalidation needed a
       fenced slot from the RX path. With the store full, RX stops and the
       invalidation completion never arrives.
     - high
     - Owed answers wait in the group tracker's row state, never on RX.
     - pages, fence
   * - 6
     - A page group response carries no address, so the fence cannot match
       it by range and it reaches the device while an overlapping
       invalidation is pending.
     - medium
     - A page group response matches a pending invalidation by PASID alone.
     - fence
   * - 7
     - Nothing tells the IOMMU core that an invalidation has completed, so
       with 16 pending it never issues the seventeenth and software waits
       for ever.
     - high
     - ``cmd_done_valid`` and ``cmd_done_tag`` return the command tag when
       the device's invalidation completion arrives.
     - fence
   * - 8
     - A core reset with 200 translations outstanding leaves the host bridge
       counting them against its 256, so a second reset stops translation
       traffic, and held answers are lost.
     - medium
     - The specification states what a core reset discards. The host
       bridge's count and the walker credits restart with ``rst_n``, and
       software re-enables ATS and PRI afterwards.
     - core_reset
   * - 9
     - A register reset in mid-handshake leaves a high ``reg_req`` either
       ignored, so the master hangs, or served twice, so a write repeats.
     - medium
     - The register master shares ``reg_rst_n``. After the reset the front
       end takes no request until its restart handshake with the core side
       has ended (row 36).
     - reg_reset
   * - 10
     - The completion store takes half a write and half a read per cycle and
       is bypassed only when empty, so after a TX stall of S cycles every
       later completion waits S cycles more.
     - medium
     - The plan's fix (new completions pass stored ones) starved stored
       completions and the invalidation requests behind them (row 17), so
       the store stays strictly in order. It carries translation
       completions alone and reads in every cycle with room, and page group
       responses and invalidation requests leave beside it, so a backlog
       clears while completions arrive at the full rate and the 7-cycle
       bound returns.
     - stalls, workload
   * - 11
     - Invalidation completions took request slots, so a workload with them
       measured a request interval above 2.0 cycles. Taking them without a
       slot left two causes in the RTL: ``rx_ready`` was registered from the
       count of a two-beat skid buffer, and the stage looked only at the two
       oldest beats. With an invalidation completion offered in every second
       cycle, one request slot in three stayed empty.
     - medium
     - Invalidation completions and beats of unknown kind bypass the request
       buffer. Each reaches the fence, or ``RX_UNKNOWN``, in the cycle after
       its RX transfer, and touches no memory. The buffer holds four
       requests. With invalidation completions offered in a quarter of the
       cycles at random, a run of them can still outlast the four buffered
       requests, and one slot in 600 stays empty (open).
     - workload; icpl_rate, with invalidation completions in every second
       cycle in each phase (passes); icpl_rate_random, in a quarter of the
       cycles at random (fails at 2.003 cycles per request, a listed miss
       outside sign-off's twelve runs)
   * - 12
     - The two register files have separate read and write clocks, so there
       are 19 SRAM clock pins, not 17. A pin balanced like a flop loses
       40 ps of the 80 ps skew, and the write inputs of each register file
       miss hold at FF by about 33 ps.
     - medium
     - All 19 clock pins are clocked 40 ps ahead of the flops beside them,
       and the hold budget at FF covers the SRAM inputs.
     - the skew report per macro, sign-off hold at FF
   * - 13
     - A completion C is held by invalidation A. Invalidation B, accepted
       later, holds C too and its request queues behind C, so C waits for
       B's completion and B's request waits for C.
     - high
     - B's request follows only the messages that passed the fence before
       it, never held ones, and an invalidation never holds a message held
       before it was accepted.
     - ``make model`` (variant ``message_later_holds`` gives the deadlock),
       fence
   * - 14
     - A walk for page 1 reads a two-page translation. Software changes page
       0 and invalidates it. The walk's page lies outside the range, so it
       is not marked, and a request that the device issues after the
       invalidation joins it. The device caches the old translation of page
       0 after the invalidation has completed.
     - high
     - Every walk of the PASID is marked, whatever its page, and a
       completion matches by the aligned range of its translation size.
     - ``make model`` (variant ``message_marks_by_page`` gives the stale
       translation), fence
   * - 15
     - A retried parked miss and a new request are looked up in the same
       phase, so both can take one free walk entry, or both append to one
       list tail and one link is lost.
     - high
     - The retry takes the phase A lookup slot and RX waits one slot. A
       join's link is written in the next phase A, and a pop read of that
       tail is given the pending link word.
     - ``make model`` (pipeline model, and the variant
       ``pipeline_no_forwarding`` loses the link), translate, random
   * - 16
     - The eighth lost-group entry is in use when a ninth group without a
       row loses a request. Its owed answer has nowhere to wait, and RX may
       not wait for it.
     - high
     - The answer is written, with its full key, into a free row of the
       open-group table in state owed, in the next phase B (a response read
       waits that slot). Software keeps at most 256 page requests
       outstanding, so a free row exists. Mizzen-PRQ interface, section
       Page requests and groups, states the rule.
     - pages
   * - 17
     - New completions pass the completion store whenever TX has a free
       beat, so under sustained traffic the stored completions, and the
       invalidation requests behind them, wait for ever.
     - high
     - The completion store is strictly in order. A completion bypasses it
       only when it is empty. Page group responses and invalidation
       requests leave beside it, an invalidation request once every
       completion that passed the fence before it has been sent.
     - stalls, fence
   * - 18
     - Parked misses threaded through the waiter links need a link write to
       park and a record and link read to retry, which the two-cycle slot
       does not provide beside ordinary appends and pops.
     - high
     - The park list is a FIFO of record numbers in flops. The waiter's tag
       and attributes travel in the link word, so completions never read the
       request record, and the record port's phase B read serves the
       retry.
     - ``make model`` (pipeline model), translate, random
   * - 19
     - The SRAMs' timing views leave out the macros' 40 ps internal clock
       latency, which the tree's SRAM taps lead by, so timing sees each
       macro clocked 40 ps early. Release 1.1's worst register-to-SRAM hold
       at FF, ``u_group_tracker/enq_desc[55]`` into write data bit 55 of
       ``u_queue_store/g_pair[1].g_word[0]``, is +19.1 ps on the kit's
       views and -20.9 ps with the latency; 129 SRAM inputs miss hold at FF
       and 209 are under the 10 ps repair margin. Releases 1.0 and 1.1 were
       signed off on the kit's views.
     - high
     - Release 1.2 times the block with macro views that carry the latency
       (Mizzen-PRQ specification, section SRAM timing views), and an ECO on
       release 1.1 puts delay cells before the short SRAM inputs (section
       Release 1.2 timing ECO).
     - ``make macro-timing`` on release 1.1 (the run record of release 1.1
       under the derived views), sign-off of release 1.2 with the derived
       views, and its fault ``eco2_kit_views.patch``
   * - 20
     - The grade closes the SRAM read data, SRAM input and SRAM-to-SRAM
       paths to 0 ps at 0.909 ns, on SRAM models that are typical only and
       carry a 10% derate. The kit's LVT flop slows by a factor of 1.42 from
       TT to SS, and a macro that slowed the same way would read its data
       about 70 ps later than timed. At 900 MHz these groups had about
       200 ps of slack to cover it, and release 1.1 kept 5% of the period.
     - medium
     - The SRAM path groups keep 5% of the grade's period, 45 ps, of setup
       slack at SS in sign-off, and their figures are marked as estimates.
     - ``make paths`` on the grade's sign-off run, run 50,
       by SRAM path group
   * - 21
     - The grade's frozen table keeps ports and pin order, which compare
       names, edge and sequence but not positions. An outline derived again
       at 52% moves the pins and passes that table: the spare cells added
       to release 1.0's synthesis need one more row, which moves the east
       pins by 0.54 um, more than two mean pin pitches, and a synthesis 5%
       larger moves them by about 4 um. The IOMMU core would then be routed
       to the wrong positions.
     - medium
     - The grade keeps 52% and takes its own pin positions and abstract,
       and the integration notes give each pin's offset against release
       1.0. The grade's synthesis with the spare cells needs no more core
       than release 1.0's, so its die is release 1.0's (284.04 x 142.02
       um) and every offset is 0 um.
     - the grade's abstract against release 1.0's, outline and pins, on
       the grade's layout, run 50
   * - 22
     - The plan placed the drain beside the queue store's pins to shorten
       its limiting path. That path runs from the burst tail through the
       sum of the ring base and the beat offset into the staged write
       address, 30 cells that all lie within ``u_drain``, and touches no
       queue store pin, so the move gains nothing.
     - low
     - The move is dropped. SLVT on that cone (``SDFHx1`` is about 19%
       faster in SLVT at SS) covers its -26.1 ps (run 43).
     - the register-to-register group of the path report on the grade's
       sign-off run, run 50
   * - 23
     - The draft limits scaled the external delays with the period (364,
       454 and 409 ps), but the requirements give them in picoseconds
       (445, 555 and 500 ps). The block took 81 to 101 ps of each path that
       belongs to its neighbours, and sign-off compares the constraints
       with the limits only. With the requirements' figures,
       ``mem_wr_ready`` into the drain's first clock gate goes from
       +183.8 ps (run 32, at 900 MHz) to -18.2 ps at 0.909 ns on release
       1.0's layout (run 43), and ``rx_ready`` keeps +28.6 ps there. On
       release 1.2's layout ``rx_ready`` fails by -53.0 ps (run 44).
     - high
     - The grade's limits and constraints keep 445, 555, 500 and 2,000 ps
       and the shift figures, and the ``mem_wr_ready`` and ``rx_ready``
       cones join the paths to close.
     - runs 43 and 44 (the released layouts at the grade's constraints);
       sign-off's timing and port budgets on the grade, run
       50
   * - 24
     - At the area held for the block (42,831 um2), 52% leaves about
       11,200 um2 for synthesized cells, about 12% more than release 1.0
       synthesized. A synthesis at the faster clock that grows by 23% needs
       a die of about 45,000 um2 at 52%, or 54.6% inside the held area, and the plan did not say which target gives way.
     - medium
     - The grade's synthesis must stay within about 11,200 um2, and the
       outline step stops before the floorplan if it does not. The clock
       is reached by placement, thresholds and repair after placement.
       The grade synthesized 61,024 cells of 9,892.7 um2, which gives
       51.9%.
     - the outline step of the grade's synthesis; the starting
       utilization of the cells check on the grade's layout, run
       50
   * - 25
     - Release 1.0's rebuild and the grade, built side by side in one
       build folder, both write the synthesis folder's netlist, so release
       1.0's manifest check fails or the grade is laid out from the 900 MHz
       netlist, and their clock reports share scratch files. Two flat
       routes of about 72,000 cells with sign-off beside them come close to
       the machine's memory.
     - high
     - The grade builds in ``build/flow1100`` (``make grade-TARGET``) and
       shares no synthesis, results or scratch folder with release 1.0's
       chain. The SRAM views are derived once, before both. The chain keeps
       the eight threads that its manifests were made at, the grade takes
       six, and no sign-off starts during a detailed route.
     - run 51, the release run of commit 9b8b545: ``make signoff
       SIGNOFF_ARGS=--release`` from a clean checkout built the chain at
       eight threads beside the grade at six and signed off all four
       levels (SIGNOFF PASS, 31, 32, 32 and 32 passed) in 2 hours 20
       minutes, each release equal to its manifest; the memory logged once
       a minute peaked at 36,964 MiB used of 47 GiB, with the sign-offs of
       ``mizzen_prq`` and ``mizzen_prq_1100`` side by side; run 55, the release run of commit be8c2f7, added the derivative in
       ``build/w32`` after the grade and signed off all five levels in 2
       hours 35 minutes, peaking at 41,740 MiB
   * - 26
     - A floor of 40 ps on every SRAM tap lead names no corner. Tree delays
       shrink at FF and the latency does not, so release 1.0 leads by about
       52 ps at SS and 13 to 25 ps at FF (run 32), and a floor read at FF
       takes about 15 ps of input setup from every macro. The open-group
       table has no side to spare: on release 1.0's layout at 0.909 ns its
       input cone has +39.8 ps and its read cone +8.7 ps (run 43), both
       under the 45 ps guard band, so no lead closes both.
     - medium
     - Leads are set at SS, macro by macro, from a table in the grade's
       clock script, and FF follows from the tuning, with skew within
       80 ps at both corners. The open-group table keeps about the released
       lead, and its input and read cones join the paths to close, by
       placement and thresholds.
     - the grade's clock report with its tap table, run 50;
       the path report by SRAM group, run 50
   * - 27
     - The integration notes place the eight copies on the die's 50 um
       bump grid, one copy in each 300 um. A derivative die of 301.32 x
       150.66 um, which the size table's trend needed at 52%, is 1.32 um
       too wide for that slot, so eight copies would take 2,800 um of the
       IOMMU core's edge instead of 2,400 um. The wider core also puts the
       sixth VSS bump column (x 282.16 um) on a VSS strap, which the
       block's bump list leaves out, and widens the VDD strip east of the
       last VDD column from about 22 to about 37 um.
     - medium
     - The die is held to 44,910 um2 (299.70 x 149.85 um). The outline step
       takes the smallest 2:1 die at 52%, or the largest within that area
       up to 52.5%, and the floorplan stops with a message when the
       synthesis needs more (``make outline-check``, shown failing by
       ``outline-check-fails``). The derivative synthesized 12,166.5 um2
       and got 299.16 x 149.58 um at 52.0%. Its own bump list feeds the
       sixth VSS column, and sign-off's drop check reads it.
     - the outline check before run 54's floorplan; the limits' die area
       goal and sign-off's drop check with the derivative's bumps, runs 54
       and 55
   * - 28
     - The request record's read data into the walk table (the retry
       compare) lost 60 ps from 16 to 24 entries. At 32 each key bit goes
       from 49 to 65 loads, and the path was expected between +35 and
       +66 ps against the 55 ps guard band of the SRAM groups, with
       release 2.0's flow repairing setup to 50 ps only.
     - medium
     - The path is named from the first placement (+71.0 ps with ideal
       clocks, the worst SRAM path; the key compare into the same register
       had +61.4 ps). The records' taps lead by 70 ps in the table (52.3 ps
       after routing), the walk table sits against the records' read pins,
       and setup is repaired to 60 ps. After the clock tree the path had
       +179.5 ps, and no group of the routed layout is under 145 ps in the
       flow's timing.
     - the cone report of run 52's first placement; sign-off's slack by
       group, run 54
   * - 29
     - At 32 entries the walker gets walk IDs up to 31 and up to 32
       outstanding walks of one port, because a credit returns when the
       walker takes a request. The integration notes named no walk limit or
       ID range, so a walker that tracks 16 walks per port is overrun.
     - medium
     - The derivative's integration notes give walk IDs 0 to 31 on
       ``walk_req_data[5:0]`` and 32 outstanding walks per port as limits
       that the walker must meet.
     - the integration notes, section Release 3.0; the bench's
       ``test=translate`` at 32 entries, which holds 32 walks in flight
   * - 30
     - The seed sweep runs only stalls, random and pages, and the bench
       prints walks in flight only in the workload run and the translate
       run's full-table case, so a sweep record could not give the walks in
       flight or the parked-rate interval.
     - low
     - The sweep binds a walk fill monitor of the project's own
       (``SWEEP_MONITORS=tests/walk_fill_monitor.sv``), and a run without
       its line fails (``sweep-monitor-fails``). The translate and workload
       runs at 32 give the parked-rate interval (1.706 cycles) and the walks
       in flight (32 and 13).
     - the sweep at 32 entries, 288 of 288 runs passed, all 32 entries
       filled and at most 19 walks at the walker (Seed sweep of release
       3.0)
   * - 31
     - The spare-cell list held 33 clusters from release 1.0's synthesis,
       6 in the walk match. At 32 entries the walk match grows to about
       19,900 cells, so the fixed list gave it one cluster for about 3,300
       cells against the rule's 2,500.
     - low
     - The clusters are listed again from the derivative's synthesis by the
       same rule (``flow/spare_clusters.py``): 37 clusters, 9 in the walk
       match for 22,214 cells. After the timed placement each cluster is
       moved to its unit's share, since the scan chains had drawn three
       clusters 139 to 213 um away.
     - the spare drift table of run 54's routed layout (largest drift
       12.7 um)
   * - 32
     - A tap moved later takes hold from its macro's inputs. Taking the
       queue store ``g_pair[2].g_word[0]`` from 97.9 to about 88 ps of lead
       moves it about 10 ps at SS and 2.5 to 4.8 ps at FF, so an input that
       release 3.0's ECO left near the 10 ps margin falls under it. The
       plan's frozen exceptions named only clock buffers, but the clock tree
       cannot be kept.
     - low
     - Release 1.2's delay-cell stage runs after the rounds and holds each
       SRAM input to its slack in release 3.0, up to the 18 ps that it
       chooses to (``ECO2_REFERENCE``). It added 21 cells before 17 pins:
       12 SRAM inputs and 5 scan inputs in the walk match whose hold the
       changed tree nets took. The frozen table is written by
       ``eco/frozen_table.py`` from the rounds' lists of changes and the
       delay list. It keeps ports, pins, pin order, outline, logic,
       placement and the clock tree, with the 26 clock cells that the
       rounds resized, moved, removed or fed from an earlier net under
       ``except``.
     - the hold check of run 56's routed layout (worst 10.0 ps at FF in the
       flow's timing); the level's frozen and hold checks in sign-off, run
       58
   * - 33
     - The plan timed only hold after moving taps. A request-record tap that
       routing left 14 to 17.9 ps short of its lead and that is pulled 6 to
       10 ps inside its window changes its read data's setup by as much,
       and the retry compare, repaired to 60 ps, would land under the SRAM
       groups' 55 ps.
     - medium
     - Each round times setup at SS and hold at FF and SS of every tap's
       read data and inputs, aims a moved tap 3 ps to the side that its
       tightest paths need, and stops with a report naming the tap where no
       size or structure reaches its aim. Every tap of release 3.0 had its
       input hold at FF as its tightest margin, so each moved tap aimed at
       more lead. The records' read data went from +162.4 to +181.9 ps at
       SS in the flow's timing.
     - the rounds' tap tables of run 56 (before and after, by tap); the
       SRAM groups in sign-off, run 58
   * - 34
     - With the window at 8 ps the queue store may end at 88 ps of lead, and
       with the spare flops at 321.0 ps the skew is 70.0 ps, exactly the new
       target. A spare flop hangs directly on its spare gate, so no branch
       buffer brings it in. The plan also checked the taps before the
       delay-cell stage's own route.
     - medium
     - The rounds exit only after a route, with every tap in its window and
       the skew at SS at most 67 ps. A tap at the early end takes at most
       4 ps more lead than its table (the queue stores aim at 82.5 ps). The
       late spare gate takes its clock from the tree net one stage earlier.
       The project's clock check judges the final layout with an 8 ps
       window and 70 ps at SS, and is shown failing on a copy with one tap
       15.5 ps off (``w32-taps-clock-fails``).
     - the clock report of run 56 (skew 59.2 ps at SS, taps within 5.1 ps
       of the table); the level's clock check in run 58
   * - 35
     - The ECO follows the derivative's layout, and if its rounds ran beside
       two sign-offs (41,740 MiB in run 55) little memory would be left for
       a two-corner timing session and an incremental route. The side that
       holds the grade, the derivative and the ECO takes about 153 minutes
       of sign-off against the chain's 131.
     - medium
     - ``make signoff`` builds the ECO in the layout phase, after the
       derivative and before any sign-off starts, and signs off the three
       levels of its side one after another, so that the two derivative
       levels never run side by side. The expected run time is about
       3 hours 15 minutes.
     - the six-level release run, not yet run
   * - 36
     - A core reset during a register acknowledgement made the next read
       return another access's data. With ``rst_n`` low for four cycles as
       ``reg_ack`` rose for a read, the core side performed that read again
       after the reset, and a read of ``ID`` issued at once returned the
       repeated read's data, 0x00000000. The core side could not tell the
       request level of an acknowledged access from a new one. After its
       own reset the front end relied on the core side ending an access
       within one ``reg_clk`` cycle, which fails with ``clk`` at 333 MHz.
     - high
     - The crossing is a four-phase handshake of a request level and a
       done level. The core side keeps its done level and its
       synchronizers through a core reset, so an access that it has
       performed is never performed again. A register reset starts a
       restart handshake, and the front end takes no request until it has
       ended. An access whose ``reg_req`` falls before its acknowledge is
       dropped, since a master reset with ``reg_rst_n`` does that two
       cycles before the synchronized reset arrives (found by the frozen
       bench's reg_reset run at 1,100 MHz). The rules hold while ``clk``
       runs at least as fast as ``reg_clk``; a random probe of the crossing
       alone returned another access's data with ``clk`` at 20 and 40 ns
       (Mizzen-PRQ specification, section Clocking and resets).
     - core_reset_sweep and reg_reset_sweep, with ``rst_n`` low for two to
       four ``clk`` cycles and ``reg_rst_n`` low for two to four ``reg_clk``
       cycles at every point of a register access, then a read of ``ID`` and
       a write with its read-back; reset_sweeps with ``clk`` at 3.0 ns;
       reg_reset_pairs, two register resets at every gap until the access
       between them is acknowledged, with ``clk`` at 40 ns, beyond the
       limit; make crossing-probe, the crossing alone
       with random resets and ``clk`` from 0.5 to 4.0 ns;
       reg_reset
   * - 37
     - A register reset could make the core side perform the last register
       access again. The front end cleared its request toggle and raised its
       restart level in one ``reg_clk`` edge, and the core side took the two
       through separate synchronizers. After an odd number of accesses since
       the last restart, a request synchronizer that passed its change a
       cycle before the restart synchronizer looked like a new request: a
       clear of ``Q_STATUS`` was repeated and lost a later drop's overflow
       bit.
     - high
     - The request and done levels rest at zero, so a register reset can
       only lower the request level, which never starts an access. The
       restart only holds a start back and clears nothing, and its
       acknowledge rises only while the core side is at rest. No decision
       of either side depends on the cycle in which one synchronized signal
       arrives against another (Mizzen-PRQ specification, section Clocking
       and resets). The clock limit stays: ``clk`` at least as fast as
       ``reg_clk``.
     - reg_reset_clear, 40 register resets after a ``Q_STATUS`` clear and a
       drop, after odd and even numbers of accesses, at every level; make
       crossing-bench, the register runs with the random synchronizer model
       at 16 and 32 walk entries; make crossing-probe with either
       synchronizer, which checks that each access is performed at most once;
       make crossing-probe-fails and crossing-bench-fails, on the previous
       crossing (tests/cases/rtl_fixes_toggles.patch)
