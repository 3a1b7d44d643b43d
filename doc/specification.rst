Mizzen-PRQ specification
========================

Mizzen-PRQ is the ATS translation and page request handler of one CXL root
port in the host-bridge IOMMU. It merges the translation requests of the
devices behind the port into page table walks, returns one completion per
request, files PRI page requests into per-guest queues in memory, and holds
back any answer that an ATS invalidation in progress could make stale. The
block is hardened once as the flat ASAP7 block ``mizzen_prq`` and the die
carries eight instances. It runs at 900 MHz and holds about 63,000 cells at
synthesis (about 74,000 in the derivative with 32 walk entries) and 17 SRAM
macros.

The ports, formats, registers and the outcome wherever two requests meet
are given in Mizzen-PRQ interface. The units and the signals between them
are given in Units and internal interfaces. This document tells you how the
block works, how it is built and what its budgets are. The rules for the
host bridge, the IOMMU core and software are in Mizzen-PRQ integration
notes.

Normal operation
----------------

Translation requests
~~~~~~~~~~~~~~~~~~~~

The host bridge sends one TLP per RX beat. The ingress decodes the beat,
takes a free request record and hands the translation request to the walk
match array in phase A of the next slot. The array compares its key (guest,
requester ID, PASID valid, PASID and page) with every walk in flight. On a
hit the request joins the waiter list of that walk. On a miss it takes a
free walk entry and a walk request goes to the IOMMU walker. When no entry
is free, the request is parked, and it is looked up again once an entry
frees, in arrival order with the other parked requests.

The walker's response is stored with its walk entry, so responses never
wait and their credits return at once. The completion engine then takes the
waiters of a finished walk one per slot. It builds each completion from the
walk entry and the waiter's own tag and attributes, passes it through the
fence and the completion store, and the egress sends it on TX. A request
that arrives while the waiters of its finished walk are still being
completed joins that walk and gets the stored result. The walk entry is
freed when its last waiter has been completed.

You can send one request every two cycles, sustained, and you get one
completion every two cycles when TX takes a beat every two cycles. Without
contention a completion leaves on TX at most 7 cycles after its walk
response arrives (section Timing budget).

Invalidations
~~~~~~~~~~~~~

An ATS invalidation arrives on the command port and waits in the command
input until the fence accepts it into one of 16 fence entries, which can be
many cycles after its transfer. From then on no request joins a walk of
that PASID that was in flight when the invalidation was accepted. The
invalidation request goes on TX behind every message that had passed the
fence before it. Until the device's invalidation completion comes back on
RX, the fence holds every completion of a later walk that overlaps the
invalidated range, and every page group response of that PASID. Held
messages are kept in the fenced-response store and leave in the order in
which they were held. The invalidation completion passes the ingress beside
its request buffer and reaches the fence in the cycle after its RX
transfer. It frees the fence entry and returns the command tag on
``cmd_done_tag``. The exact rules are in Mizzen-PRQ interface, section
Invalidations and the fence.

Completions of walks that were in flight when the invalidation was accepted
are not held. The device issued those requests before it received the
invalidation request, so it discards their results.

Page requests
~~~~~~~~~~~~~

A page request becomes a 16-byte descriptor in the queue of its guest at
once. The group tracker follows each page request group
from its first request to its last, and checks each page group response
from software against a closed group before the fence and TX take it. Each
of the 16 queues drains into its ring in memory while the ring has space
and, when MSI is enabled, sends its MSI after every turn that wrote a
descriptor. When a queue is full, or a group finds its
row of the open-group table taken by another group, the request is dropped
and the whole group is answered with Success by the block, so the device
asks again.

Units
-----

Each unit is one module in one file. Their ports and the signals between
them are listed in Units and internal interfaces, section Units.

.. list-table::
   :header-rows: 1

   * - unit
     - does
     - holds
   * - ``prq_ingress``
     - RX request buffer of four requests, decode, record allocation, one
       request per slot into phase A; invalidation completions and beats of
       unknown kind pass beside the buffer, one per cycle
     - flops
   * - ``prq_record_alloc``
     - free map of the 256 request records
     - flops
   * - ``prq_walk_match``
     - walk table, lookup, allocation, marks, park list and retry, pop of
       finished walks
     - ``WALK_ENTRIES`` entries and a 256-entry park list in flops
   * - ``prq_walker_if``
     - walk request queue and credits, response register and credit return
     - flops
   * - ``prq_complete``
     - builds one completion per pop, request records and waiter links
     - request records, waiter links
   * - ``prq_fence``
     - 16 invalidations, hold decision, held messages and their release,
       invalidation requests
     - fenced-response store, hold vectors in flops
   * - ``prq_cpl_queue``
     - messages waiting for TX, strictly in order
     - completion store
   * - ``prq_egress``
     - TX beat register
     - flops
   * - ``prq_cmd``
     - command skid buffer and decode
     - flops
   * - ``prq_group_tracker``
     - page request groups, lost groups, owed answers
     - open-group table, row state in flops
   * - ``prq_queue_store``
     - 16 descriptor queues of 64 entries
     - queue store
   * - ``prq_drain``
     - descriptor and MSI writes to memory
     - flops
   * - ``prq_regs``
     - register file in the core domain
     - flops
   * - ``prq_reg_bridge``
     - ``reg_clk`` front end and the handshake crossing
     - flops

Walk table size
~~~~~~~~~~~~~~~

``WALK_ENTRIES`` sets the number of walk entries and the depth of the walk
request queue. It is 16 in the block as built and 32 in the derivative of
release 3.0, and can range from 16 to 48. It moves the size of the walk
match array more than any other parameter.

The table gives the figures of commit b9e617f with only ``WALK_ENTRIES``
changed. The request and completion intervals are the FIGURE lines of the
bench run ``test=workload``, and the parked-rate interval is
``parked_completion_interval_cycles`` of the run ``test=translate``, all in
cycles. The bench column counts the bench's 11 runs of that commit. Cells,
flops and area are the standard cells in the units report of the synthesis,
without the 17 macros.

.. list-table::
   :header-rows: 1

   * - ``WALK_ENTRIES``
     - request interval
     - completion interval
     - parked-rate interval
     - bench runs passed
     - cells
     - flops
     - area (um2)
   * - 16
     - 2.000
     - 2.000
     - 1.875
     - 10 of 11 (``test=stalls`` fails)
     - 63,621
     - 18,934
     - 10,200.5
   * - 20
     - 2.000
     - 2.000
     - 1.829
     - 11 of 11
     - 66,353
     - 20,098
     - 10,738.8
   * - 24
     - 2.000
     - 2.000
     - 1.771
     - 11 of 11
     - 68,424
     - 21,262
     - 11,273.2
   * - 32
     - 2.000
     - 2.000
     - 1.706
     - 12 of 12
     - 74,045
     - 23,606
     - 12,166.5

The row for 32 entries does not come from commit b9e617f. It is the
derivative of release 3.0, which is release 1.0's RTL (clock gates in the
RTL) with ``WALK_ENTRIES`` at 32. Its intervals and bench runs come from
the derivative's own function sign-off, in which the bench has 12 runs
(Mizzen-PRQ run record "Seed sweep of release 3.0"), and its cells, flops
and area from the units report of the derivative's own synthesis. Against
release 1.0 at 16 entries (62,857 cells at synthesis, 18,950 flops), the
16 added entries cost 11,188 cells and 4,656 flops, about 2,800 cells and
1,160 flops for every four. The derivative was sized beforehand at about
73,000 cells, 23,600 flops and 12,100 um2. Synthesis gave 1.4% more cells,
the expected flops and 0.5% more area.

The workload run never has more than 13 walks in flight, so its figures do
not depend on the size. The parked-rate part of the translate run keeps every
entry busy and stays under 2.0 cycles down to 16 entries.

The stalls run failed at 16 entries because a translation request was never
answered. The same defect showed with other seeds at every size: of the
stalls run with ``+seed=1`` to ``+seed=32``, 32 failed at 16 entries, 17 at
20 and 4 at 24. The retry of a parked request read a stale record number
for one cycle after a request parked into an empty list (section Parked
requests). With that fixed, the stalls and random runs with ``+seed=1`` to
``+seed=128`` pass at 16, 20 and 24 entries, and so do the pages runs with
``+seed=1`` to ``+seed=32``. ``make sweep`` repeats exactly these 864 runs.
It builds the bench once for each size from a copy of the RTL with that
``WALK_ENTRIES``, and fails if any run fails or gives no verdict. On
release 1.0 every run passed (Mizzen-PRQ run record "Seed sweep of release
1.0").

On the fixed RTL with the clock gates in the RTL, 16 entries keep every rate
that the goals measure: 2.000 cycles per request and per completion in the
workload run, and 1.875 cycles per completion in the parked-rate run, with
every one of the bench's 12 runs passing. ``WALK_ENTRIES`` is therefore 16,
the smallest accepted size. It saves 5,034 cells against 24 entries (62,857
against 67,891 at synthesis), and the outline was derived again from that
synthesis (section Floorplan).

Slot schedule
-------------

The request records and the waiter links are single-port memories, and each
translation request needs one write and one read of each at full rate. The
core therefore runs a fixed two-cycle slot. Phase A and phase B alternate
every cycle from reset, and the table of accesses is in Units and internal
interfaces, section Slot schedule. The schedule follows three rules:

* Every lookup happens in phase A and closes in that cycle. A lookup is
  either a new request from RX or a parked request that is being retried.
  The next lookup, two cycles later, sees every entry that this one
  allocated or joined.
* A pop that reads a link word, that is a pop of a list of more than one
  waiter, happens in phase B. A list of one waiter needs no link read and
  pops in either phase, so the completion engine can pop up to one waiter a
  cycle and clear a backlog while requests keep arriving at one a slot. A
  lookup and a pop can therefore update one walk entry in the same phase A
  (see below).
* Memory writes are made in phase A and memory reads in phase B, so no
  single-port memory sees two accesses in one cycle.

Appending and popping one list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request that joins a walk becomes its new tail at the end of its lookup
cycle. The link word, which holds the new waiter's record number, tag and
attributes, is written at the old tail in the next phase A. A pop in phase B
reads the link word at the head, and the word becomes the new head in the
next phase A. When the head being popped is the old tail of a join made one
cycle earlier, the link word is not yet in memory, and the pending word is
forwarded to the pop instead. This forwarding and that of the oldest
parked record (section Parked requests) are the only bypasses in the
schedule. The pipeline model shows that without the link forwarding the pop
reads a link word that was never written.

A request that joins a list of one waiter in the phase A that pops it
becomes the whole list: the entry stays valid, with the joining request as
head and tail. The pipeline model shows that freeing the entry instead
loses the request. The link word owed to that join is written at the
popped record, which no list holds, and lands two cycles later, before the
record can be released and allocated again.

Parked requests
~~~~~~~~~~~~~~~

While the park list is not empty, a new request that misses is parked too,
so a freed entry always goes to the oldest parked request. In phase B, when
an entry is free and no retry is under way, the record of the oldest parked
request is read. In the next phase A the retry takes the lookup slot and RX
waits one slot. After RX has waited three slots in a row, the next slot goes
to RX, so that a long park list holds the requests from RX for no more than
three slots. A retry never parks again, because only lookups allocate and
the retry is the only lookup before it.

At the RX port, while retries are all that holds RX, ``rx_ready`` is low
for at most 7 cycles in a row, once the request buffer has filled behind
the waiting request. A request that loses its slot in cycle *n* is taken in
cycle *n* + 6. With back-to-back retries RX then gets one slot in four.
Invalidation completions wait only while ``rx_ready`` is low, never behind
a request inside the block.

The number of the oldest parked record is registered in every cycle for
the phase B read. While the park list is empty, the register takes the
record of the lookup instead. A request that parks into an empty list can
be retried in the very next phase B, because a phase A pop can free an
entry in the cycle of the park, and the forwarded number makes that retry
read the parked request's own record. The pipeline model shows that
without this forwarding the retry reads a record number that no park wrote.

Note that a new request that hits a walk joins it even while older requests
of the same key are parked. A parked request can therefore join a walk
behind a later request of its key. Mizzen-PRQ interface places no order on
completions, so this is allowed.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - organisation
     - accesses per slot
   * - request records
     - 2 x ``fakeram_256x64``
     - 256 x 128, key and attributes of one outstanding translation request
     - one write of the arriving request in phase A, one read of the
       oldest parked request in phase B
   * - waiter links
     - 1 x ``fakeram7_256x32``
     - 256 x 32, next record, its tag and attributes
     - one link write in phase A, one pop read in phase B (a pop of a
       list of one waiter reads nothing)
   * - queue store
     - 8 x ``fakeram_256x64``
     - 4 pairs of 256 x 128, queues 0 to 7 in pairs 0 and 1, queues 8 to 15
       in pairs 2 and 3, even slots in the first pair of two, row
       {queue[2:0], slot[5:1]}
     - one descriptor write per page request, one read of both pairs per
       drained 32-byte beat
   * - open groups
     - 2 x ``fakeram7_256x34``
     - 256 x 68, group key and PASID, indexed by a hash of guest, requester
       and group index (Mizzen-PRQ interface, section Page requests and
       groups)
     - one access per page request in phase A, one read per page group
       response or one owed-answer write in phase B
   * - completion store
     - 2 x ``fakeram_256x64``
     - 256 x 128 FIFO of translation completions
     - one access in any cycle, a read whenever one is useful and a write
       otherwise
   * - fenced responses
     - 2 x ``fakeregfile_64x64``
     - 64 x 128 FIFO, one read port and one write port
     - one write per held message, one read per release, in any cycle

Completions never read the request record, because the waiter's tag and
attributes travel in its link word. The record's phase B read is therefore
free for parked retries.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 1.111 ns (900 MHz)
     - core, every memory
   * - ``reg_clk``
     - 4.0 ns (250 MHz)
     - register front end, asynchronous to ``clk``
   * - ``clk`` and ``reg_clk`` in scan shift
     - 10.0 ns (100 MHz)
     - both driven by the tester

Two modes are timed, functional and scan shift (``scan_en`` high). Setup
uncertainty is 35 ps and hold uncertainty 10 ps in both.

``rst_n`` resets the core domain and ``reg_rst_n`` the register front end.
Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Every other flop that a reset clears has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
slot phase is cleared by reset, so the first cycle after reset is phase A.
What each reset discards, and which ports are held off during it, is given
in Mizzen-PRQ interface, section Resets.

The register handshake crosses between the domains as a four-phase
handshake of two levels, each through a two-flop synchronizer, and the
address and data cross as held words. The front end raises its request
level when it takes an access. The core side performs the access when its
synchronized copy of the request level is high and its done level low, and
then raises the done level. The front end raises ``reg_ack`` when its
synchronized copy of the done level rises, and lowers the request level;
the core side lowers the done level when the request level falls, and the
front end takes the next access only when both are low again. ``rst_n``
clears only the core side's busy flag and the access that it had issued.
The done level and both core-side synchronizers keep their values through
it, so an access performed before a core reset is never performed again.

A register reset starts a restart handshake. It clears the request level,
which can only withdraw a request, and raises a restart level. The core
side, through a synchronizer, holds back any new start and answers with an
acknowledge level once it is at rest: request level low, no access in
progress, done level low. The restart clears nothing, so an access that
meets it is performed once whichever synchronized level arrives first. The
front end takes no request until it has seen that acknowledge rise and fall
again. No decision of either side depends on the cycle in which one
synchronized signal arrives against another: each reads one synchronized
level, or one that an earlier handshake has already settled. The synchronized register reset reaches the front end two cycles
after ``reg_rst_n`` falls, and a master that is reset with it can lower
``reg_req`` and raise it for its next access in that time. The front end
therefore drops an access whose ``reg_req`` falls before its acknowledge,
and acknowledges only while ``reg_req`` is high. These rules hold while
``clk`` runs at least as fast as ``reg_clk``: a register reset that starts
as a restart ends must find the core side's acknowledge of that restart
already low, and the core side lowers it within four ``clk`` cycles while
the front end reads it again only in the fifth ``reg_clk`` cycle (Mizzen-PRQ
interface, section Resets).

The ``clk`` tree drives 18,869 flops and 19 SRAM clock pins (the two
register files have separate read and write clocks). Each SRAM clock pin
has 40 ps of internal latency, so the tree reaches it 40 ps ahead of the
flops that exchange data with its macro. The targets are 80 ps of skew
across flops and SRAM clock pins, internal latency included, 350 ps of
insertion delay, and hold buffers under 10% of the cell area. ``reg_clk``
has its own small tree beside the register pins.

The SRAM clock pins are taken off ``clk`` while the tree is built, since the
tree builder would give them a macro tree of their own, clocked well ahead
of the flops. Each pin then gets a buffer beside its macro and a tap buffer
that stands beside the driver of an upper tree net (leaf nets are left out)
and drives the long wire to the macro's buffer, with up to two delay buffers
behind it. The tree therefore sees one buffer input for each pin and keeps
the balance that it was built with. The flow chooses the tap net and the
number of delay buffers for each pin against the mean latency of the flops
that drive the macro's address, data and enables or take its read data, less
the 40 ps, at SS and at FF at once: tree delays shrink by about 0.6 from SS
to FF while the 40 ps does not, so the best tap is about equally early at SS
and late at FF. It chooses on placed parasitics after the tree, and again on
global routes, where the tap buffers stay in place and only nets driven
within 20 um of one, or another count of delay buffers, are tried. Runs 27 to
31 give the reasons (the runs' table and records).

SRAM timing views
~~~~~~~~~~~~~~~~~

The kit's timing views of the four macro types time each macro at its clock
pin, with flat arcs: 218 ps from the clock to the read data, and 50 ps of
setup and 50 ps of hold on every input, related to ``clk`` (to ``rclk`` and
``wclk`` on ``fakeregfile_64x64``). None carries the 40 ps of internal
latency, so timing on them sees each macro clocked 40 ps before its array
is. From release 1.2 on the block is timed with views derived from the
kit's, in which every arc from a clock pin carries the latency. With the
latency L = 40 ps between the pin's edge and the internal one:

.. list-table::
   :header-rows: 1

   * - arc
     - kit's view
     - derived view
     - why
   * - clock to read data
     - 218 ps
     - 218 + L = 258 ps
     - the data leaves the array 218 ps after the internal edge, which
       comes L after the pin's
   * - setup of an input
     - 50 ps
     - 50 - L = 10 ps
     - the input must be there 50 ps before the internal edge, which is
       only 10 ps before the pin's edge
   * - hold of an input
     - 50 ps
     - 50 + L = 90 ps
     - the input must stay 50 ps after the internal edge, so 90 ps after
       the pin's edge

Power, pins, capacitances and transitions are the kit's. ``make
macro-views`` writes the views into the build folder
(``flow/macro_views.py``); they are not committed. The script refuses a view
in which it finds no arc to change, an arc of a timing type or table that it
has no rule for, and a view whose clock pins are not the ones it is given
(``make macro-views-fails``). Sign-off takes them through ``lib`` in the
macro entries of release 1.2's configuration, and the ECO's timing sessions,
``make paths``, ``make macro-timing`` and the hand-off Liberty of release
1.2 read them.

The tree's 40 ps lead of each SRAM pin puts the internal edge on the flops'
edge, so with the derived views an SRAM input needs 50 ps of hold after the
launching flop's edge, like a flop with a 50 ps hold time, where the kit's
views asked for 10 ps. A larger lead would mend the inputs' hold and cost
their setup and the read data's hold; a smaller one would make the inputs'
hold worse.

Clock gating
~~~~~~~~~~~~

Every clock gate is placed in the RTL, through the wrapper
``prq_clock_gate`` (``ICGx2_ASAP7_75t_L``). A unit gates each bank of
registers that loads together with the enable that it already uses for that
bank, so a gated register loads in exactly the cycles in which it loaded
without the gate. Where a bank has a synchronous reset, its gate enable also
contains ``rst``, because a closed gate would otherwise hold the bank through
the reset. The test enable of every gate is the top's ``scan_en``, so every
gated flop shifts in scan mode.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - banks, each with the enable of its gate
   * - ``prq_walk_match``
     - 359
     - per walk entry: key (fill), head and attributes (fill, link read or
       rejoin), tail (fill or append) and result (walk response); per park
       slot (lookup at the write pointer); walk request (lookup); owed link
       write (append); round-robin start (pop); link pick (pop of a list of
       more than one waiter); write and read pointers of the park list (park,
       retry start); retry record (retry start)
   * - ``prq_regs``
     - 117
     - per queue: ring base low and high, head, MSI address low and high and
       MSI data (a write to the field), tail (a write while the queue is
       disabled, or the drain's tail update); the four event counters (an
       event below saturation); read data (request)
   * - ``prq_fence``
     - 84
     - per fence entry (lowest free entry); per hold vector (the write at the
       FIFO tail, or an invalidation completion that clears bits); head word
       (store empty, or a read in flight); pass register (free); side
       register (free); count of passed completions (a completion passed or
       released)
   * - ``prq_walker_if``
     - 26
     - per walk request queue slot (write at that slot); request register
       (send); response register (walk response)
   * - ``prq_queue_store``
     - 16
     - per queue: write pointer, read pointer and count (enqueue or dequeue
       of that queue)
   * - ``prq_group_tracker``
     - 14
     - request in its compare cycle (page request); per lost-group entry
       (entry taken); owed answer waiting for a row (spill); descriptor (file);
       answer in its compare cycle (response or owed answer served); two
       answer entries for the fence (load of each)
   * - ``prq_drain``
     - 10
     - burst base and mask (burst load); burst tail, room and beats (burst
       load or running); last queue and tail (burst end); staged beat address
       and words (descriptor or MSI issue); staged MSI data (MSI issue);
       staged queue, tail and pair flag (descriptor issue); write port
       (port free); first and second buffer entries (load of each); tail
       report (beat accepted)
   * - ``prq_cpl_queue``
     - 7
     - first and second entries of the input and of the output stage (load of
       each); store count, write pointer and read pointer (store write or
       read)
   * - ``prq_egress``
     - 6
     - per side FIFO slot (push at that slot); beat register (beat taken);
       count of sent completions (completion taken)
   * - ``prq_ingress``
     - 6
     - per request buffer slot (push at that slot); staged request (stage
       load); invalidation completion tags (invalidation completion)
   * - ``prq_reg_bridge``
     - 3
     - held access on ``reg_clk`` (accept); read data on ``reg_clk``
       (acknowledge); access on ``clk`` (start)
   * - ``prq_cmd``
     - 2
     - head (head free); skid entry (skid empty)
   * - ``prq_complete``
     - 2
     - completion register (pop); address of the link read (link read)

The gate of every bank with a reset (the registers, counters and pointers
above) also opens on ``rst``. A bank whose enable covers fewer than about 8
flops is left ungated, because its gate would cost about as much as the
multiplexers that it saves: the group tracker's row state and lost bits (3
flops per row), the record allocator's free map (one flop per record), the
valid, done and marked bits of the walk entries, the fence entries' valid
bits, pointers and counts of 7 bits or fewer, and the narrow queue registers
(size, enable, MSI enable and overflow). Flops that load in every cycle,
such as the pop pick, the queues eligible for a burst and the synchronizers,
have no enable to gate with.

Synthesis infers no clock gates of its own. With its own gating switched on
(the same cell, 8 bits at least) it found nothing left to gate on this RTL,
and left on, it could gate a later bank outside a wrapper, or nest a second
gate under one of the RTL's. ``make gate-report`` counts the gates of a
netlist, those of the RTL by the wrapper's cell name, and the flops behind
each. A bank that the RTL does not gate shows there as ungated flops of its
unit.

One gate drives from 8 to 343 flops, against at most 15 for the gates that
synthesis inferred before, so the clock tree builder places buffers below
the larger gates. The figures below come from ``make synth gate-report
THREADS=4`` at commit ade9218 (before, gates inferred by synthesis) and at
commit b3938df (after).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clock gates of the RTL
     - 0
     - 650
   * - clock gates of synthesis
     - 1,503
     - 0
   * - flops behind one gate (least, median, most)
     - 8, 13, 15
     - 8, 16, 343
   * - flops behind a gate
     - 18,433 of 21,262 (86.7%)
     - 19,795 of 21,262 (93.1%)
   * - flops behind no gate
     - 2,829
     - 1,467
   * - synthesized cells (synthesis log)
     - 68,441
     - 67,908
   * - synthesized area with macros (synthesis log)
     - 21,062.5 um2
     - 20,822.1 um2
   * - cells and cell area of the units (unit report)
     - 68,424 and 11,273.2 um2
     - 67,891 and 11,032.8 um2

With ``WALK_ENTRIES`` at 16 (``make synth gate-report`` at commit 5cd80c6),
the RTL places 610 gates, of which 327 in the walk table, with 8, 15 and 343
flops behind the least, median and most loaded; 17,499 of the 18,950 flops
(92.3%) sit behind a gate and 1,451 behind none.

The clock tree built on the netlist of commit b3938df, at 24 walk entries
(``make cts`` and ``make clock-check
CLOCK_LAYOUT=build/flow/results/asap7/mizzen_prq/base/4_cts.odb
THREADS=4``), has 45.4 ps of skew at SS and 59.9 ps at FF
across flops and SRAM clock pins, and at most 301.3 ps of insertion delay.
The clock check counts every flop under its own unit, whether a gate drives
it or not. That layout has not been routed.

Scan
----

Every flop is a scan flop. There are 16 chains, 15 on ``clk`` and one on
``reg_clk``, and no chain crosses a clock domain. The chains are stitched by
location after the first global placement, so each ``clk`` chain holds
1,257 or 1,258 flops and the ``reg_clk`` chain 81. After the clock tree is built, each
chain is ordered again so that the flops of one clock leaf stay together. Clock gates take ``scan_en`` on their test enable. The SRAM
wrappers hold chip enable low while ``scan_en`` is high, so shifting never
writes a memory.

Floorplan
---------

.. image:: placement.png
   :width: 600

The picture shows the global placement of run 32 (``make picture``), with
the cells coloured by unit.

The outline is a 2:1 rectangle, and every port sits on its south long
edge, which abuts the IOMMU core. The exact outline is set from the first
synthesis. Until then the sizes below are derived from the estimated cell
area.

Macro area comes from the LEF sizes:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - count
     - total (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 702.24
     - 12
     - 8,426.88
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 351.12
     - 1
     - 351.12
   * - ``fakeram7_256x34``
     - 8.93 x 42
     - 375.06
     - 2
     - 750.12
   * - ``fakeregfile_64x64``
     - 8.36 x 28
     - 234.08
     - 2
     - 468.16
   * - all
     -
     -
     - 17
     - 9,996.28

With about 7,400 um2 of standard cells (the estimate for 42,000 cells
before synthesis buffering) and a starting utilization of 52%, the core
needs (7,400 + 9,996) / 0.52 = 33,450 um2. A 2:1 core of that area is
258.7 x 129.3 um. The first synthesis gave far more cells than that estimate, so the
outline is derived from the synthesized area instead. With
``WALK_ENTRIES`` at 24, synthesis gave 68,359 cells and 11,228 um2, and
the outline frozen with the RTL was 292.68 x 146.34 um (42,831 um2, 51.8%
starting utilization), which the specification keeps as the largest die.
With ``WALK_ENTRIES`` at 16, the clock gates in the RTL and the fixes of
the register crossing and the RX ingress, synthesis gives 63,271 cells and
10,061.3 um2. With the 88.0 um2 of spare cells the core needs (10,061.3 +
88.0 + 9,996.3) / 0.52 = 38,741 um2, and ``make outline`` sets the die to
285.12 x 142.56 um (40,646 um2) with the core 2.16 um inside it (51.9%
starting utilization). The grade's synthesis gives the same die.

All macros except the register files are 42 um tall, so two tiers of macros,
1 um apart so that the router can reach the pins between them, take the
north 85 um of the core. That leaves a band of about 57 um of standard-cell
rows along the south edge, between the pins and the macros, through which
every RX, walker and queue path runs. The macros are grouped by the unit
that uses them and mirrored in pairs, so that their pins (M4, on one side
edge) face a shared channel of at least 8 um:

.. list-table::
   :header-rows: 1

   * - column, west to east
     - macros
     - width (um)
   * - queue store
     - 8 x ``fakeram_256x64``, two tiers of four, two channels
     - 4 x 16.72 + 2 x 8 = 82.88
   * - open groups and fenced responses
     - 2 x ``fakeram7_256x34`` over 2 x ``fakeregfile_64x64``, one channel
     - 2 x 8.93 + 8 = 25.86
   * - centre
     - walk match array and fence logic
     - 93.46
   * - waiter links
     - 1 x ``fakeram7_256x32``, one channel
     - 8.36 + 8 = 16.36
   * - request records and completion store
     - 4 x ``fakeram_256x64``, two tiers of two, one channel
     - 2 x 16.72 + 8 = 41.44

The macro columns take 166.54 um of the 260 um core width, and the centre
between them, about 93 x 84 um, takes the walk match array and the fence.
The waiter links and request records sit next to the walker and egress end
of the south edge, where the completion path runs.

The south edge carries 1,382 pins, about 5.3 per um of the 260 um core
edge. Pins alternate between M3 and M5, so each layer has one pin every
0.38 um. They are grouped by interface, with the clock near the centre of
the edge:

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge length (um)
   * - memory write
     - 349
     - 66
   * - register
     - 77
     - 15
   * - clocks, resets and scan
     - 37
     - 7
   * - command
     - 139
     - 26
   * - RX
     - 262
     - 49
   * - walker request and response
     - 260
     - 49
   * - TX
     - 258
     - 49

The pin order within each group follows the IOMMU core's bit order, given
in Mizzen-PRQ interface, section Pin order.

Signals route on M2 to M7. The power grid has M1 and M2 rails, M5 and M6
straps over the logic, M5 straps every 1.35 um over the macros that pick up
their M4 supply rails, M7 straps every 12.5 um, and M8 and M9 straps that
bring power from the die's bumps. Each supply has a bump every 50 um. Static IR drop is at most 3% per rail, with
1.5 mW for each single-port macro and 1.0 mW for each register file.
Figures that rest on these abstract SRAM models are estimates.

Timing budget
-------------

Port budgets
~~~~~~~~~~~~

The part of most port paths inside the block is a single wire and one
flop. ``rx_valid``, ``rx_data`` bits 3:0, ``tx_ready``, ``cmd_valid``,
``mem_wr_ready`` and ``reg_req`` feed handshake logic and clock-gate enables
before any flop,
``walk_rsp_valid`` drives a clock-gate enable directly, and ``rx_ready`` is
its flop gated with the synchronized core reset. Sign-off times these
paths as they are. The external delays are counted from the mean clock
arrival at the registers.

.. list-table::
   :header-rows: 1

   * - interface
     - period (ps)
     - external delay (ps)
     - left inside (ps)
     - after 35 ps uncertainty (ps)
   * - RX, TX
     - 1,111
     - 445
     - 666
     - 631
   * - walker, command
     - 1,111
     - 555
     - 556
     - 521
   * - memory write
     - 1,111
     - 500
     - 611
     - 576
   * - register
     - 4,000
     - 2,000
     - 2,000
     - 1,965

In scan shift every port has 3.0 ns in and out of the 10 ns period.

Fence loop
~~~~~~~~~~

The fence takes one message per cycle and closes its check in that cycle,
so two completions in consecutive cycles see each other's effect. The loop
runs from the completion register through the compare against 16 entries
(PASID valid, PASID, and range overlap on the 52-bit page at the larger of
the two sizes), the hold decision, the write of the fenced-response store
and the update of the 64 hold vectors, back into the entry and vector flops.
It must fit in 1,111 ps less the 35 ps setup uncertainty, the clock to
output delay of the flop and the setup of the register file's write inputs.
The loop cannot be pipelined, because the next message's check depends on
its result. Its figure comes from the first synthesis run, which has not
been made yet.

Walk response to TX
~~~~~~~~~~~~~~~~~~~

A walk response that is at the port in cycle *n* reaches TX as its first
completion by cycle *n* + 7 when nothing contends, and by cycle *n* + 6
when the walk has one waiter. Each step below is
registered at the end of its cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - step
   * - *n*
     - ``prq_walker_if``
     - response captured in the response register
   * - *n* + 1
     - ``prq_walk_match``
     - walk entry takes the result and is marked done
   * - *n* + 2
     - ``prq_walk_match``, ``prq_complete``
     - pop of the head waiter, completion built (a walk of one waiter pops
       in either phase, a walk of more waiters in phase B)
   * - *n* + 3
     - ``prq_fence``
     - check against the 16 entries, completion passes
   * - *n* + 4
     - ``prq_cpl_queue``
     - completion store empty, completion goes to the output stage
   * - *n* + 5
     - ``prq_egress``
     - TX beat registered
   * - *n* + 6
     - port
     - ``tx_valid`` high

When cycle *n* + 2 is a phase A and the walk has more than one waiter, the
pop waits one cycle and ``tx_valid`` rises in cycle *n* + 7, so the bound
has no margin in that case. No unit on
this path may add a register stage. The bound assumes that the fence has no
message to release, that the completion store is empty, that no other walk
is popped in that slot and that ``tx_ready`` is high. After a TX stall the
completion store keeps its backlog in order. It reads in every cycle in
which its output stage has room and writes only in the other cycles, and
page group responses and invalidation requests leave beside it, so a
backlog clears while completions keep arriving at the full rate (a 40-item
backlog cleared in 121 cycles in the unit simulation).

Limiting paths
~~~~~~~~~~~~~~

The period is limited by a register-to-register path in the drain, not by a
port, an SRAM or the fence loop. In run 32, the release candidate (run
record "Worst paths by path group: run 32"), the worst path runs from the
burst tail through the 59-bit sum of the ring base and the beat offset into
the staged write address (``u_drain/stage_addr``), 30 cells deep, and meets
setup at SS by 175.9 ps. The next classes are ``mem_wr_ready`` into the
drain's clock gate enable (183.8 ps), the request record's read data into
the walk table (199.9 ps) and the group tracker's row state into the
open-group table (201.8 ps). The SRAM figures rest on the abstract SRAM
models and are estimates. Outputs keep at least 230 ps and the register
port crossing 907 ps. The period could therefore shrink to about 935 ps
before the drain's path fails. In the release run of commit 91bff1c, on the
larger outline with 24 walk entries, the same path met by 98.8 ps.

If you raise the clock, change the drain's address first. The beat offset
changes only the low 14 bits of the address, so the upper 45 bits of the
ring base, and of the base plus one, can be registered when a burst is
loaded, and the carry out of the low sum then selects between them. The
retry's compare behind the request record comes next. Hold does not move
with the period.

ECOs
----

A change to a released layout is made as an ECO on that release's routed
database. The release's RTL and layout scripts stay as they are, so that
``make`` still rebuilds its database, and the ECO is a script that edits it.
Any RTL or test change goes with it as a patch that ``make`` applies to a
copy. Each ECO has its own sign-off configuration, with the block's limits
and a frozen table of what it must leave unchanged.

Functional ECOs
~~~~~~~~~~~~~~~

A functional ECO changes what the block does, so its netlist edit must be
proved equal to the patched RTL. Two properties of this RTL make that edit
larger than the RTL patch suggests.

Registers load through their clock gates. Almost every bank of registers is
clocked through a ``prq_clock_gate`` whose enable is the bank's load
condition (section Clock gating), and the D input of a gated flop carries
only the new value, with no hold multiplexer. The logic cone of a changed
register therefore includes the enable of its clock gate, and an edit that
copies the cones of the D pins alone leaves the register loading in its old
cycles. The patch must rewire the enable of the existing gate, or add a gate
for a register that loads on a condition of its own. A new gate is a new
cell of the clock tree, so the ECO's frozen table must list it as an
exception, and its flops must still meet the skew target.

New flops must join a chain of their own clock. Every flop is a scan flop
in one of the chains, which are stitched by location (section Scan). The
``reg_clk`` front end sits on the south edge below the register block, so a
new flop beside the register block can find the ``reg_clk`` chain nearest.
No chain may cross between ``clk`` and ``reg_clk``, so a new ``clk`` flop is
stitched into the nearest ``clk`` chain even where a ``reg_clk`` flop lies
closer, and the scan shift simulation is run on the ECO layout.

Release 1.0 has no spare cells. A functional ECO on it is therefore an
all-layer change: its new cells are placed in free sites, and the router
may change every layer near them.

Spare cells
~~~~~~~~~~~

A metal-only change can only rewire cells that the base layout already
holds. Releases 1.0 to 1.2 do not have the cells of this section. The
1,100 MHz grade is the first layout that carries them (section 1,100 MHz
grade).

The spare cells stand in clusters. Each cluster has the cells below, 23
cells and 2.67 um2 from the LEF sizes. The ASAP7 library has no multiplexer,
so an ``AO22x1`` with an ``INVx1`` on its select stands in for one.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``NAND2x1_ASAP7_75t_L``
     - 4
     - logic
   * - ``NOR2x1_ASAP7_75t_L``
     - 4
     - logic
   * - ``INVx1_ASAP7_75t_L``
     - 4
     - logic, multiplexer select
   * - ``AO22x1_ASAP7_75t_L``
     - 2
     - multiplexer
   * - ``AOI22x1_ASAP7_75t_L``
     - 2
     - logic
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - repeater
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - spare flops, in a scan chain of their clock
   * - ``ICGx2_ASAP7_75t_L``
     - 1
     - clock gate of the two flops, test enable on ``scan_en``
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ties every logic input and the flops' D inputs low
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - ties the gate's enable high

The two flops take their clock through their own gate, so they are already
sinks of the clock tree. The gate's enable is tied high, so the flops load
their low D inputs in every cycle and hold a known 0. There are two reasons
for this:

* the design's: a spare flop that is clocked and loads a tied value holds a
  known state, and it takes a new function by a metal change of its D and Q
  alone. The gate, its enable and the clock stay as they are, and a change
  that wants an enabled register rewires the enable as well, as the RTL's own
  registers are made. No new clock cell is needed.
* sign-off's: a flop behind a gate that never opens keeps whatever value it
  powered up with, and sign-off's equivalence check cannot decide such a
  flop. With the enable tied low, 34 of the 66 spare flops were left
  undecided (run record *Run 48: the grade's layout*).

The cost is the clock of the 66 flops and 33 gates in every cycle. On the
grade's layout (run 50, ``make power-groups`` with sign-off's workload
activity and typical parasitics, run record *Power by group on the release
2.0 layout*) the 759 spare cells draw 0.156 mW at TT: 0.134 mW internal,
0.021 mW switching and 0.001 mW leakage, 0.16% of the block's 97.94 mW. The
clock buffers that reach the 33 gates are counted with the clock network and
are not split out.

The outputs of the logic cells are left open, so the spare logic starts no
timing path, and the spare flops start only shift paths and the paths into
the next flop's scan input.

Each unit gets one cluster for every started 2,500 cells of its synthesis.
That gives every unit at least one cluster of its own and keeps the spares
at about 1% of the cells. The cell counts come from the unit report of the
release 1.0 synthesis (``make synth``). The cluster of ``prq_reg_bridge``
has its flops and gate on ``reg_clk``, and every other cluster is on
``clk``.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - clusters
   * - ``prq_walk_match``
     - 13,569
     - 6
   * - ``prq_fence``
     - 10,245
     - 5
   * - ``prq_group_tracker``
     - 9,848
     - 4
   * - ``prq_regs``
     - 9,013
     - 4
   * - ``prq_drain``
     - 7,382
     - 3
   * - ``prq_walker_if``
     - 2,928
     - 2
   * - ``prq_queue_store``
     - 2,515
     - 2
   * - ``prq_record_alloc``, ``prq_cpl_queue``, ``prq_egress``,
       ``prq_ingress``, ``prq_cmd``, ``prq_complete``, ``prq_reg_bridge``
     - 270 to 1,690 each
     - 1 each
   * - all
     - 62,857
     - 33

The 33 clusters hold 759 cells, 66 of them flops, and 88.0 um2, which is
0.7% of the placed cell area of release 1.0 and raises the utilization by
0.2 points. In the grade's layout a script places them after the first global
placement, each at the centre of an equal share of its unit's cells, and
before the scan chains are stitched, so that their flops join the chains by
location like every other flop. The spare logic cells and their nets are set
``dont_touch``, so that timing repair, buffer removal and hold repair leave
them, and detailed placement legalizes them with the rest. The spare flops
are left free, because a ``dont_touch`` flop stops the tree builder. Because they serve no function until
a change uses them, the layout's checks must accept them as stated
exceptions.

Release 1.1 recovery
~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes no function. It is an ECO on the routed database of
release 1.0, which ``make`` rebuilds from the frozen RTL and scripts and
checks against the release's manifest before the ECO starts. The ECO removes
hold buffers that the final parasitics show to be needless, and swaps logic
cells and flops from LVT and SLVT to RVT where setup slack allows. Clock
buffers, clock gates and the SRAM clock taps keep their cells, so the clock
tree and its figures stay as released.

Where the power goes
^^^^^^^^^^^^^^^^^^^^

The table gives release 1.0 at TT, the sign-off power corner, with the
activity of the sign-off workload (run record *Power by group on the release
1.0 layout*). Sign-off's power figure (84.45 mW) is the Liberty total of the
table (about 60 mW) with the 24.5 mW of the memories' stated figures added.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - total mW
     - leakage at TT, uW
     - leakage at SS, uW
     - worth the work
   * - SRAM macros (Liberty)
     - 17
     - 48.40
     - 2,191
     - 2,191
     - no: abstract models, outside the block
   * - clock network
     - 1,344
     - 4.42
     - 9
     - 81
     - no: kept, with the clock figures
   * - flops
     - 18,950
     - 4.87
     - 55
     - 521
     - yes, by Vt where setup allows
   * - other logic
     - 47,648
     - 2.03
     - 57
     - 398
     - yes, by Vt where setup allows
   * - clock gates
     - 610
     - 0.28
     - 2
     - 20
     - no: kept, with the clock figures
   * - hold buffers
     - 3,623
     - 0.09
     - 6
     - 30
     - for area and wiring, not power

Dynamic power sits in the memories and the clock, which this ECO does not
touch, so the total falls by well under 1%. The cells' leakage is small at
TT but is what the recovery can take: at SS (100 C) the standard cells leak
1.05 mW, and RVT cells leak a fifth to a tenth of LVT ones.

Targets
^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - target of release 1.1
     - judged by
   * - power at TT with the workload
     - 84.45 mW
     - at most 84.1 mW
     - sign-off (``power_mw``)
   * - leakage at TT, macros included
     - 2.319 mW
     - at most 2.25 mW
     - sign-off (``leakage_power_mw``)
   * - standard cell leakage at SS
     - 1,050 uW
     - at most 500 uW
     - ``make power-groups``
   * - hold buffers
     - 3,623
     - at most 2,000
     - the clock report and the cells check
   * - standard cell area
     - 12,491 um2
     - at most 12,400 um2
     - sign-off (``cell_area_um2``)

Guard band
^^^^^^^^^^

After recovery the worst setup slack of every path group at SS stays at or
above 55 ps, 5% of the period, because the SRAM paths rest on abstract
models. Hold keeps the release's repair margin of 10 ps at FF and SS in both
modes, and no path already under it gets worse. Skew and insertion delay
stay within their targets at both corners with the SRAM taps as released.

The ECO chooses its lists with the router's timer, one mode at one corner
per session, on the release's extracted parasitics. That timer takes the
port budgets' reference register otherwise than sign-off does, and read port
paths up to 35 ps away from it, so the swap works to 90 ps of setup slack.
The nets that lose a buffer are priced by estimate until they are routed,
and a first routed layout lost up to 4 ps of hold on them, so the removals
are chosen to 14 ps. The routed layout is then timed again on the flow's
own extraction, which read hold up to 1.5 ps better than sign-off's, so
every routed hold path must keep 12 ps or be no worse than in release 1.0.
An endpoint that does not gets a larger margin of its own, and the lists
are chosen again from the release database. The ASAP7 kit has no antenna
rules, so the changed nets need no antenna repair, and sign-off's antenna
check has nothing to judge. The section Release 1.1 of the integration
notes gives the figures that the recovery reached.

Release 1.2 timing ECO
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes no function. It is an ECO on the routed database of
release 1.1, which ``make`` rebuilds and checks against release 1.1's
manifest first, and it is the first release timed with the SRAMs' derived
views (section SRAM timing views). Timed so, release 1.1 misses hold at FF
into the SRAM inputs, in both modes, and meets every other check (run 40,
Mizzen-PRQ run record *Release 1.1 under the derived SRAM views*):

* 209 SRAM inputs lie under the 10 ps repair margin at FF, 129 of them under
  0; the worst, write data bit 55 of ``u_queue_store/g_pair[1].g_word[0]``
  from ``u_group_tracker/enq_desc[55]``, has -20.9 ps.
* By class: 194 write data inputs (118 under 0, worst -20.9 ps), 14 address
  inputs of the completion queue's two stores (10 under 0, worst -12.9 ps)
  and one enable (+9.6 ps). The register files' write masks are tied and
  have no path. No input is short of the margin by more than 30.9 ps.
* Hold at SS keeps 63.1 ps into the SRAMs. Setup at SS falls by 40 ps on
  the read data (``sram2reg`` +94.0 ps) and gains 40 ps on the inputs
  (``reg2sram`` +144.9 ps).

Every failing path starts at a flop and ends at an SRAM input, so the ECO
puts delay cells (``BUFx2_ASAP7_75t_R``, the release's hold buffer, about
11 to 17 ps each at FF) before each short input, at the input, and leaves
the start of the path as it is. A larger SRAM tap lead would mend the inputs
but take the same 40 ps from the inputs' setup and the read data's hold, and
means a new clock tree for 17 macros; the delay cells change no clock.

Targets
^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 under the derived views
     - target of release 1.2
     - judged by
   * - worst hold at FF into the SRAM inputs
     - -20.9 ps, 129 inputs under 0, 209 under 10 ps
     - 10 ps on the flow's timing, 0 in sign-off
     - the ECO's routed check, sign-off (``slack``)
   * - worst setup of every path group at SS
     - +94.0 ps (``sram2reg``)
     - at least 55 ps
     - sign-off, ``make paths``
   * - delay cells added
     - --
     - at most 1,000, no cell of the release moved, resized or removed
     - sign-off (``cells_added`` and the others)
   * - standard cell area
     - 12,346 um2
     - at most 12,450 um2
     - sign-off (``cell_area_um2``)
   * - power at TT with the workload
     - 84.04 mW
     - at most 84.3 mW
     - sign-off (``power_mw``)
   * - leakage at TT, macros included
     - 2.228 mW
     - at most 2.25 mW
     - sign-off (``leakage_power_mw``)
   * - clk skew and insertion at SS and FF
     - 46.4 and 35.6 ps, 281.4 and 184.0 ps
     - within 80 and 350 ps, with the SRAM taps as released
     - the clock report

The guard band is release 1.1's: the delay cells are chosen to 14 ps of
hold on the router's timer, the routed layout must keep 12 ps on the flow's
extraction, and an endpoint that falls under it gets a larger margin of its
own before the cells are chosen again from the release database. A cell's
input that release 1.1 left between 10 and 14 ps gets no cell, as long as
the ECO does not make it worse. The cells are legalized with every cell of
the release held in place, into the rows at the mouth of each macro
channel, since the 8 um channels between facing macros hold no rows; the
wire from a cell to its input then runs up the channel beside the one it
replaces. The incremental global route is read for gcell edges over
capacity in the macro channels before detailed routing.

Model checking
--------------

The fence rules and the slot schedule are checked with two Murphi models
before the RTL is written. ``make model`` generates each verifier with rumur,
compiles it and runs it on four threads. ``make -C model variants`` runs the
rejected rules, and each must give its counterexample. Each model covers the
smallest size at which requests collide.

Message model
~~~~~~~~~~~~~

The message model follows every message between the device, the block, the
walker and software. It has 3 request records (one per device tag), 2 walk
entries, 2 fence entries, 2 slots of fenced-response store, 2 PASIDs of 2
pages each, 3 translation requests and 2 page-table changes in all. A PASID
maps its two pages either as one large page or as two small pages. Software
changes one page and then invalidates that page or both. The device asks
for a translation when its cache misses, caches each result that it does
not discard, discards the result of a request issued before an overlapping
invalidation arrived, and answers each invalidation at once. A message that
a state does not expect is an error. The model checks that:

* no stale translation stays in the device after its invalidation has
  completed,
* every request gets exactly one completion and every invalidation
  completes (no deadlock),
* a request record is on at most one list, and
* a completion leaves ahead of an earlier waiter of its walk only while the
  fence holds that waiter.

To keep the states in bounds, the model makes each step of a unit atomic.
The walker reads the page table when it responds. Requests and invalidation
completions travel on RX in two queues, so either can pass the other. The
completion store and the egress are one in-order queue. The block now sends
page group responses and invalidation requests beside the completion store,
so a completion that passed the fence after an invalidation was accepted
can reach TX before its request. That order is not modelled. It is safe,
because the invalidation request that follows removes such a translation
from the device. Fields of idle
entries are undefined. Every step except the final idle one moves the model
forward, so a state in which nothing can fire before all work is done is a
deadlock.

The message model leaves out page requests, page group responses and the
group tracker, the queues and drain, registers, resets, walker credits, the
cycle timing of every unit, and the sizes of ranges above two pages.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model runs the slot cycle by cycle with the walk table, the
waiter link memory with its pending write and pending read, the record
memory, the park list with the register of its oldest record, the retry,
the completion register, and the fence
entries, hold vectors and store. It has 3 request records, 2 walk entries,
3 keys over 2 PASIDs, 2 fence entries, 2 slots of store, 4 requests and 2
invalidations in all. In each cycle a request may arrive, any pending walk
may respond, an invalidation may be offered and any pending entry may
complete. From every slot boundary the model can also drain, with the walker
and the device answering at once and nothing new arriving, and a drain slot
that changes nothing is a deadlock. The model checks that:

* every outstanding request is in exactly one place (ingress, park list,
  retry, one waiter list or the completion register),
* the tail of each list is its last waiter, reached through the link words
  as they stand with the pending write,
* each pop is of an outstanding request of that walk and key, built with
  that walk's result, and in the order in which the waiters joined, and
* every request completes and every held message leaves (no deadlock).

The pipeline model leaves out the walk request queue and credits (the
walker may answer any pending walk in any cycle), the ingress request
buffer (one register), the completion store and egress (the fence output is
always taken), page requests, ranges (the fence matches by PASID), resets,
and the 7-cycle latency, which is counted in section Timing budget.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - states
     - time (s)
     - result
   * - ``prq_message``
     - the design
     - 21,201,072
     - 142
     - no error
   * - ``prq_pipeline``
     - the design
     - 2,981,004
     - 26
     - no error
   * - ``message_marks_by_page``
     - an invalidation marks only walks whose page lies in its range
     - 7,317,820
     - 47
     - stale translation after the invalidation completed
   * - ``message_later_holds``
     - a later invalidation holds messages already held, and its request
       waits behind them
     - 2,813,230
     - 15
     - deadlock
   * - ``message_strict_walk_order``
     - completions of one walk must leave in join order
     - 518,732
     - 3
     - a completion leaves ahead of an earlier waiter of its walk
   * - ``message_hold_behind_walk``
     - as above, and the fence holds a completion behind a held waiter of
       its walk
     - 23,841,408
     - 158
     - no error
   * - ``message_device_waits``
     - the device answers an invalidation only after its earlier requests
       have completed
     - 1,372,543
     - 8
     - deadlock
   * - ``pipeline_icpl_same_cycle``
     - an invalidation completion does not clear the hold vector written in
       its cycle
     - 7,347
     - 0
     - deadlock
   * - ``pipeline_no_forwarding``
     - the pop read is not given the pending link word
     - 3,341
     - 0
     - read of a link word that was never written
   * - ``pipeline_no_rejoin``
     - a list of one waiter popped in phase A is freed although a request
       joined it in that cycle
     - 250
     - 0
     - an outstanding request is on no list
   * - ``pipeline_no_park_forwarding``
     - the register of the oldest parked record does not take the record of
       a request that parks into an empty list
     - 3,757
     - 0
     - read of an oldest parked record that no park wrote
   * - ``pipeline_arrival_order``
     - 4 records and 5 requests, waiters must join in arrival order
     - 2,874,268
     - 35
     - a parked request joins behind a later arrival

The states are those explored to the end, or to the first error, in one
run of ``make model`` and ``make -C model variants`` on four threads; the
pipeline rows come from the run after phase A pops and the RX turn after
three waiting slots were added to the model, the message rows from the run
before, since that model did not change. The row of
``pipeline_no_park_forwarding`` comes from a run on three threads after the
register of the oldest parked record was added, in which ``prq_pipeline``
explored the same 2,981,004 states without error. A
run that stops at an error explores a slightly different number of states
each time, because the threads share the work in a different order.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

The models found the following, and the design was changed or the rule
stated as a result. Each counterexample is also a testbench case.

1. A later invalidation must never hold a message that was held before it
   was accepted, and its invalidation request must not wait for held
   messages. Otherwise a completion held by invalidation A and then by B
   keeps B's request from leaving, and B never completes
   (``message_later_holds``, design review row 13).
2. An invalidation must mark every walk of its PASID, whatever the page. A
   walk for page 1 that read a two-page translation before software changed
   page 0 otherwise takes a request that the device issued after the
   invalidation, and the device caches the old translation of page 0
   (``message_marks_by_page``, design review row 14).
3. The fence can hold one waiter of a walk and pass a later one. This
   happens when an invalidation of the same PASID marks the walk between
   the two pops, or when the held waiter is free to leave but sits behind
   another held message. Mizzen-PRQ interface therefore places no order on
   completions, those of one walk included. Holding a completion behind a
   held waiter of its walk keeps the order (``message_hold_behind_walk``)
   but needs a walk number per held message and gives the device nothing,
   so it is not built.
4. An invalidation completion that arrives in the cycle in which the fence
   stores a message held by that invalidation must also clear its bit in
   the vector written in that cycle. Otherwise the message waits for an
   invalidation that is already gone (``pipeline_icpl_same_cycle``).
5. The pending link word must be forwarded to a pop read of the old tail,
   as section Slot schedule states (``pipeline_no_forwarding``).
6. A parked request can join a walk behind a request of its key that
   arrived later, because a new hit joins while the park list is not
   empty. The interface allows this (``pipeline_arrival_order``).
7. The device must answer an invalidation without waiting for its earlier
   translation requests. A device that waits deadlocks with rule 3 of the
   fence (``message_device_waits``). Mizzen-PRQ integration notes state this
   rule.
8. A request that joins a list of one waiter in the phase A that pops it
   must become that list. Freeing the entry loses the request
   (``pipeline_no_rejoin``). The workload run reaches this case many times
   and fails with the rejoin taken out of the walk table.
9. A request that parks into an empty list must be forwarded into the
   register of the oldest parked record. A phase A pop can free an entry in
   the cycle of the park, the retry then starts in the next phase B, and
   without the forwarding it reads a record number that no park wrote
   (``pipeline_no_park_forwarding``). In the RTL that number was the record
   of the previous lookup, which was looked up a second time, while the
   parked request was never looked up again. The stalls run with seed 13
   and the random run with seed 14 reach this case at 24 walk entries.

1,100 MHz grade
---------------

Release 2.0 is a faster speed grade of the block. The frozen RTL of release
1.0 is synthesized and laid out again with ``clk`` at 0.909 ns (1,100 MHz)
and signed off as the level ``mizzen_prq_1100``. The RTL, the testbench, the
ports, the pin order and the names of the clocks and modes stay as they
are, and so do the cycle counts of section Timing budget: one request and
one completion every two cycles, at most 7 cycles from a walk response to
TX, and the fence check with its table update in one cycle. The grade is
timed with the derived SRAM views (section SRAM timing views) from its
first step on, synthesis included.

The grade builds in ``build/flow1100``, and ``make grade-TARGET`` runs any
target of the Makefile there with the grade's constraints, layout settings
and outline, at six threads. Its synthesis, results, reports and scratch
files never meet those of releases 1.0 to 1.2 in ``build/flow``, so the two
can be built side by side. Only the derived SRAM views serve both. They are
made once, in ``build/flow/macro_views``, before either build starts.

The grade is closed by physical design: synthesis at the new clock within
the area that the outline allows, SLVT on the critical cones, placement,
repair after placement and the SRAM clock taps. The RTL is changed for the
grade only if three well-founded physical attempts leave a path failing and
its report shows the logic depth as the cause. Such a change is a patch that
``make`` applies to a copy of the RTL, as for an ECO. It must keep the cycle
behaviour of every port, pass the testbench, equivalence and mutants on that
copy, and it gets the design review of an architectural change.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 0.909 ns (1,100 MHz)
     - core, every memory
   * - ``reg_clk``
     - 4.0 ns (250 MHz), as at 900 MHz
     - register front end, asynchronous to ``clk``
   * - ``clk`` and ``reg_clk`` in scan shift
     - 10.0 ns (100 MHz), as at 900 MHz
     - both driven by the tester

Uncertainty (35 ps for setup, 10 ps for hold), the derates and the SS and FF
corners are those of section Clocking and resets.

The external delays are the requirements' figures in picoseconds. They do
not scale with the period, because they are the neighbours' share of each
path, so the block keeps what the shorter cycle leaves:

.. list-table::
   :header-rows: 1

   * - interface
     - period (ps)
     - external delay (ps)
     - left inside (ps)
     - after 35 ps uncertainty (ps)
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

The walker and command ports leave the least, 319 ps for the wire from the
pin and one flop. Of the port paths that hold more logic than that
(section Port budgets), two are at risk: ``mem_wr_ready`` reaches the
enable of the drain's first clock gate through 6 cells, and ``rx_ready``
leaves the core reset synchronizer through 5 (run 32). In scan shift every
port keeps 3.0 ns in and 3.0 ns out of the 10 ns period, which leaves
6,965 ps inside after the uncertainty.

The register handshake crossing is bounded to one core period, 909 ps, in
both directions. So are the core reset ``rst_n`` into its synchronizer and,
in the functional mode, the scan ports. ``reg_rst_n`` stays bounded to one
period of its own clock, 4.0 ns. The crossing and the two resets have no
hold check, as at 900 MHz.

Guard bands
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - corner and modes
     - margin
     - judged by
   * - setup of the SRAM path groups: SRAM read data to register, register
       to SRAM inputs, SRAM to SRAM
     - SS, both modes
     - at least 45 ps
     - sign-off, and ``make paths`` by path group
   * - setup of every other path group
     - SS, both modes
     - 0 ps or more
     - sign-off
   * - hold of every path group
     - FF and SS, both modes
     - 10 ps, the repair margin, on the flow's routed timing; 0 ps or more
       in sign-off
     - the flow's routed check, sign-off

The SRAM path groups keep 5% of the period, 45 ps, because the SRAM models
are typical only and carry a 10% derate. The kit's LVT flop slows by a
factor of 1.42 from TT to SS. A macro that slowed the same way would read
its data about 70 ps later than timed (218 ps x 1.42 = 310 ps against
218 ps x 1.10 = 240 ps). At 900 MHz the 200 ps of slack of these groups
covered this. Their figures are estimates.

The flow repairs setup on its own timing to 50 ps. That holds the SRAM
guard band with 5 ps to spare for the difference between the flow's timing
and sign-off's, and gives every other group the same margin. Hold is
repaired to the 10 ps margin on global routes, and routed hold can come out
below that figure, so the SRAM inputs that routing leaves under the margin
are mended on the routed database by the delay-cell stage of release 1.2
(section Release 1.2 timing ECO). ``make grade-layout`` runs that stage
after the flow, with every cell of the layout held in place.

Outline
~~~~~~~

The outline is derived as in section Floorplan: the smallest 2:1 die whose
core, 2.16 um inside it, holds the standard cells, the spare cells and the
macros at 52% starting utilization, with sides in whole rows of 0.27 um. The
grade's synthesis, at its own clock with the derived SRAM views and at high
effort, gave 61,024 cells of 9,892.7 um2 by LEF size. The grade's committed
outline records these figures (``make grade-outline``).

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - synthesized cells, 61,024
     - 9,892.7
   * - spare cells, 33 clusters (section Spare cells)
     - 88.0
   * - macros, 17
     - 9,996.3
   * - all
     - 19,977.0
   * - core needed at 52%
     - 38,417.3

The smallest die that holds this is 284.04 x 142.02 um (40,339 um2). Its
core of 279.72 x 137.70 um (38,517 um2) is used to 51.9%. The next smaller
2:1 die, 283.50 x 141.75 um, has a core of 38,368 um2, which is 49 um2 short.
The grade's die is therefore exactly release 1.0's.

The die must also lie within the 42,831 um2 (292.68 x 146.34 um) held for
the block since RTL freeze. That die has a core of 40,953 um2, so at 52% it
leaves about 11,200 um2 for synthesized cells beside the spare cells and
macros. This is about 12% more than release 1.0 synthesized. A synthesis
that needs more stops at the outline step, before the floorplan. Placement,
threshold swaps and repair after placement, which do not count in the
starting utilization, are what reach the clock.

Macro groups, pin order, pin layers, the power grid and the bump sites are
those of section Floorplan.

Pins
~~~~

The grade keeps release 1.0's ports and pin order, with the same edge and
layers, and its sign-off configuration holds both against release 1.0's
final layout. That check compares names, edge and sequence, not positions,
so the grade takes its own pin positions. They are placed by the block's
rule: spread evenly along the south edge from 2 um inside each corner, each
moved to the nearest track of its layer. The die and the pin order are
release 1.0's, so every pin lands at release 1.0's position. The offset of
each pin against release 1.0 is 0 um.

The grade still hands over its own abstract, and its pin positions follow
its outline. A die one row larger would move the pins at the east end by
0.54 um, more than two mean pin pitches, so Mizzen-PRQ integration notes
give the offsets for every layout of the grade.

Spare cells
~~~~~~~~~~~

The section Spare cells applies to this layout. The grade carries its 33
clusters (759 cells, 66 of them flops, 88.0 um2), one for every started
2,500 cells of each unit in release 1.0's synthesis. A script places them
after the first global placement, before the scan chains are stitched, and
their flops join the chains by location. Their area counts in the outline
and in the starting utilization. The cells check holds every spare cell to
its cluster and leaves the spares out of the SLVT and hold-buffer shares.

Spare cluster drift
^^^^^^^^^^^^^^^^^^^

The clusters stay movable after the script places them, so the timed
global placement that follows draws each one along with its scan-chain
neighbours, and detailed placement and the ECO stage move them again.
``make spare-drift`` measures the result on the grade's final layout (run
50, after its ECO stage). For each cluster it gives the rectilinear distance
from the point where the script placed it (the centre of its unit's share)
to the mean of its 23 cells in the final layout, and the spread of those
cells about that mean, in um between cell centres.

=========================  ================  =============  =====  ======
cluster                    placed at (x, y)  now at (x, y)  drift  spread
=========================  ================  =============  =====  ======
``spare_walk_match_0``     175.1, 62.3       174.5, 69.3      7.5     9.0
``spare_walk_match_1``     211.4, 31.4       225.6, 4.7      41.0     6.5
``spare_walk_match_2``     203.8, 66.6       230.3, 57.1     36.0     5.0
``spare_walk_match_3``     178.4, 100.3      181.2, 93.4      9.8     2.7
``spare_walk_match_4``     209.5, 85.7       215.9, 87.6      8.3     2.9
``spare_walk_match_5``     200.9, 121.6      213.9, 123.5    14.8     2.3
``spare_fence_0``          132.6, 34.6       131.7, 28.3      7.2     2.1
``spare_fence_1``          133.3, 56.9       136.0, 67.5     13.3    10.7
``spare_fence_2``          153.7, 36.8       161.7, 52.2     23.4     3.3
``spare_fence_3``          164.8, 29.0       158.0, 47.9     25.6     2.4
``spare_fence_4``          193.9, 42.2       199.8, 38.1     10.1     1.7
``spare_group_tracker_0``  123.5, 89.4       147.7, 89.2     24.4    27.6
``spare_group_tracker_1``  127.0, 121.4      122.8, 120.3     5.3     1.8
``spare_group_tracker_2``  144.1, 105.2      153.3, 90.1     24.3     2.9
``spare_group_tracker_3``  145.3, 127.4      157.9, 130.8    16.0     2.1
``spare_regs_0``           45.4, 12.7        20.6, 2.6       34.9    13.5
``spare_regs_1``           49.5, 32.0        18.4, 26.8      36.3    20.2
``spare_regs_2``           77.0, 25.6        92.7, 15.2      26.2     3.0
``spare_regs_3``           99.1, 26.9        91.2, 46.1      27.1     3.5
``spare_drain_0``          24.4, 26.9        14.1, 31.8      15.2     3.2
``spare_drain_1``          61.8, 28.9        63.2, 33.9       6.4     2.1
``spare_drain_2``          105.4, 31.3       106.4, 8.6      23.7    21.6
``spare_walker_if_0``      196.8, 11.3       200.0, 4.5       9.9     8.5
``spare_walker_if_1``      205.5, 48.8       218.7, 44.8     17.1    10.6
``spare_queue_store_0``    68.2, 60.6        59.3, 50.6      18.8     2.9
``spare_queue_store_1``    112.8, 55.8       121.2, 60.2     12.9     4.6
``spare_record_alloc_0``   220.2, 110.7      170.4, 125.6    64.8     2.8
``spare_cpl_queue_0``      250.6, 53.1       267.0, 46.8     22.8     6.3
``spare_egress_0``         239.8, 30.8       258.5, 4.2      45.3     3.0
``spare_ingress_0``        145.1, 35.5       154.0, 44.8     18.2     2.2
``spare_cmd_0``            121.3, 9.5        126.2, 14.2      9.6     2.3
``spare_complete_0``       189.5, 41.1       187.3, 50.5     11.7     3.0
``spare_reg_bridge_0``     80.4, 4.2         83.2, 3.1        3.8     3.1
=========================  ================  =============  =====  ======

The median drift is 17.1 um and the largest 64.8 um
(``spare_record_alloc_0``). Each cluster's cells stay together: the widest
spread is 27.6 um (``spare_group_tracker_0``).

For each unit, the distance from each of its logic cells to the nearest
cluster of its own gives the reach of a metal-only change in that unit: the
farthest cell, the 90th percentile, and the cells farther than 40 um with
their share. The last column gives the farthest cell's distance to the
nearest cluster of any unit on the same clock, since a metal change may
take any spare flop of its clock and any spare logic cell.

=====================  ======  ========  =============  ==============  =============  =============
unit                   cells   clusters  own, farthest  own, 90th pct.  beyond 40 um   any, farthest
=====================  ======  ========  =============  ==============  =============  =============
``prq_cmd``               799         1          138.3            24.6      30 (3.8%)           40.5
``prq_complete``          608         1          154.6           103.9    368 (60.5%)           64.3
``prq_cpl_queue``       1,969         1          201.8            68.8    339 (17.2%)           37.2
``prq_drain``           7,709         3           54.5            37.8     523 (6.8%)           36.9
``prq_egress``          1,355         1          149.5            43.5    227 (16.8%)           40.2
``prq_fence``          10,554         5           72.6            41.7  1,301 (12.3%)           42.7
``prq_group_tracker``   9,567         4          148.0            27.0     188 (2.0%)           34.9
``prq_ingress``           881         1          128.9            50.9    424 (48.1%)           40.2
``prq_queue_store``     2,428         2          117.0            35.5     174 (7.2%)           90.6
``prq_record_alloc``    1,691         1          139.6            21.0       2 (0.1%)           27.2
``prq_reg_bridge``        268         1           86.1            16.4       1 (0.4%)           86.1
``prq_regs``            9,195         4           46.1            38.9     718 (7.8%)           36.9
``prq_walk_match``     13,502         6          100.9            30.1     300 (2.2%)           36.9
``prq_walker_if``       3,344         2          212.6            41.4    372 (11.1%)           37.3
=====================  ======  ========  =============  ==============  =============  =============

Every unit has cells more than 40 um from a cluster of its own: ``prq_cmd``
(138.3 um, 30 cells), ``prq_complete`` (154.6 um, 368 cells),
``prq_cpl_queue`` (201.8 um, 339 cells), ``prq_drain`` (54.5 um, 523 cells),
``prq_egress`` (149.5 um, 227 cells), ``prq_fence`` (72.6 um, 1,301 cells),
``prq_group_tracker`` (148.0 um, 188 cells), ``prq_ingress`` (128.9 um, 424
cells), ``prq_queue_store`` (117.0 um, 174 cells), ``prq_record_alloc``
(139.6 um, 2 cells), ``prq_reg_bridge`` (86.1 um, 1 cell), ``prq_regs``
(46.1 um, 718 cells), ``prq_walk_match`` (100.9 um, 300 cells),
``prq_walker_if`` (212.6 um, 372 cells). In most units these cells are a
tail: at the 90th percentile only ``prq_complete`` (103.9 um),
``prq_cpl_queue`` (68.8 um), ``prq_ingress`` (50.9 um), ``prq_egress`` (43.5
um), ``prq_fence`` (41.7 um) and ``prq_walker_if`` (41.4 um) exceed 40 um.
Counting the clusters of every unit on the same clock, the farthest cell of
each unit lies within 43 um of one, except in ``prq_complete`` (64.3 um),
``prq_queue_store`` (90.6 um) and ``prq_reg_bridge`` (86.1 um, whose
``reg_clk`` cluster is the only one on its clock). A change in those places
takes longer wires or an all-layer ECO. The table is in the run record
*Spare cluster drift on the release 2.0 layout*.

SRAM clock taps
~~~~~~~~~~~~~~~

Each SRAM clock pin leads the mean clock arrival at the flops that exchange
data with its macro. The macro's internal edge comes 40 ps after the pin's,
so a lead of *L* puts that edge *L* - 40 ps ahead of the flops. The read
data then gains that much setup, and the inputs lose that much setup and
gain as much hold. Release 1.0 leads by about 52 ps at SS and 13 to 25 ps
at FF (run 32), because tree delays shrink at FF and the latency does not.

The grade sets the lead at SS only, macro by macro, from a table in its
clock script. The tap is chosen as in section Clocking and resets, but
aimed at SS alone, and the lead at FF follows from that choice. The skew
target of 80 ps, with the latency counted, must hold at both corners.

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - lead at SS (ps)
     - internal edge ahead of the flops at SS (ps)
   * - request records
     - ``u_complete/u_record_high.u_macro``,
       ``u_complete/u_record_low.u_macro``
     - 70
     - 30
   * - waiter links
     - ``u_complete/u_link.u_macro``
     - 55
     - 15
   * - completion store
     - ``u_cpl_queue/u_store_*.u_macro``
     - 65
     - 25
   * - queue store
     - ``u_queue_store/*``, all eight
     - 65
     - 25
   * - fenced responses
     - ``u_fence/u_store_*.u_macro``, read and write clocks
     - 60
     - 20
   * - open groups
     - ``u_group_tracker/u_table_*.u_macro``
     - 50
     - 10

A macro whose read data binds and whose inputs have setup to spare leads by
more, which also takes hold at FF off its short input paths. The request
records lead most, because their read data into the walk table's park-list
gate is the worst path of release 1.0 at this clock (run 43, below). The
open-group table keeps about the released lead. Its input cone and its read
cone are both under the 45 ps guard band in run 43 (+39.8 and +8.7 ps), and
a lead moves time from one to the other. The two sum to 48.5 ps against the
90 ps that two guard bands need, so no lead closes both, and these cones
are closed by placement and thresholds.

Thresholds and other targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

LVT stays the base flavour, for flops and the clock tree. SLVT is used only
on the critical cones, those that fail at 0.909 ns, and on at most 35% of
the cells, counted without the spare cells. Release 1.0 has SLVT on 0.6% of
its cells (run 32). The scan flop ``SDFHx1`` is about 19% faster in SLVT
than in LVT at SS.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - judged by
   * - ``clk`` skew across flops and SRAM clock pins, latency included
     - 80 ps at SS and FF
     - the clock report
   * - insertion delay
     - 350 ps
     - the clock report
   * - hold buffers
     - under 10% of the cell area
     - the clock report and the cells check
   * - SLVT cells
     - at most 35% of the cells, critical cones only
     - the cells check
   * - starting utilization
     - 52%
     - the cells check
   * - die area
     - at most 42,831 um2
     - sign-off (``die_area_um2``)
   * - static drop
     - at most 3% per rail
     - sign-off

Power rises with the clock, so the static drop is measured again on the
grade's layout, with the macros at their stated figures. The drop and power
figures rest on the abstract SRAM models and are estimates.

Timing before the grade
~~~~~~~~~~~~~~~~~~~~~~~

The targets above were set from the released layouts timed at the new
clock before any change, as sign-off times them, with the grade's
constraints and the derived SRAM views, setup at SS and hold at FF in the
functional mode. Run 43 times release 1.0's layout and run 44 release 1.2's.

.. list-table:: Worst setup slack at SS of the paths to close, release 1.0's layout at 0.909 ns
   :header-rows: 1

   * - path
     - path group
     - slack (ps)
     - run
   * - request records' read data into the walk table's park-list gate
     - SRAM read data to register
     - -46.1
     - run 43
   * - drain's staged write address (``u_drain/stage_addr``), 30 cells
     - register to register
     - -26.1
     - run 43
   * - ``mem_wr_ready`` into the drain's first clock gate
     - input to register
     - -18.2
     - run 43
   * - ``rx_ready`` from the core reset synchronizer
     - register to output
     - +28.6
     - run 43
   * - open-group table, input cone
     - register to SRAM inputs
     - +39.8
     - run 43
   * - open-group table, read cone
     - SRAM read data to register
     - +8.7
     - run 43

In run 43, 44 endpoints fail setup, and 262 endpoints fail hold at FF, all
of them SRAM inputs, the worst by -32.2 ps. Both open-group cones meet setup
but not the 45 ps guard band. Run 44 fails setup by -110.9 ps at 3,322
endpoints, because the RVT swaps of release 1.1's recovery slowed the paths
that release 1.0 had closed, and ``rx_ready`` by -53.0 ps. The grade
therefore starts from release 1.0's RTL and a new layout, not from release
1.2's database. The drain's staged address lies wholly within ``u_drain``
and touches no SRAM pin, so moving the drain gains nothing and SLVT on its
cone is the fix. The section Limiting paths gives an RTL change for that
path, which the grade does not take while the RTL stays frozen.

Derivative with 32 walk entries
-------------------------------

Release 3.0 is a derivative of the block for root ports whose devices keep
many distinct translations in flight, signed off as the level
``mizzen_prq_w32``. ``rtl/`` stays release 1.0's. ``make w32-rtl`` copies it
to ``build/w32/source/rtl`` and applies one patch
(``w32/walk_entries_32.patch``) that sets the top's ``WALK_ENTRIES``
default from 16 to 32, and it refuses a patch that does not apply, that
leaves the top at another size or that changes any other line. The bench
sets no parameter, so the locked bench, coverage, mutants, synthesis and
equivalence of the level all read that copy. The clock (900 MHz), ports,
pin order, clock and mode names, memories, port budgets, cycle counts and
targets are the block's. No port or register field changes, since walk IDs,
the free index and the walker queue's pointers and count are 6 bits wide.
What the walker sees changes (Mizzen-PRQ integration notes, section Release
3.0).

The derivative builds in ``build/w32`` at six threads (``make
w32-TARGET``), with the flow of the 1,100 MHz grade at the block's clock:
spare cells, an SRAM tap table, SLVT on the critical cones and release
1.2's ECO stage on the routed database. Its size at synthesis is the row
for 32 entries in section Walk table size.

Outline and bumps
~~~~~~~~~~~~~~~~~

The outline is derived as in section Floorplan, from the derivative's own
synthesis: 12,166.5 um2 of cells, 98.7 um2 of spare cells (37 clusters) and
9,996.3 um2 of macros need 42,810 um2 of core at 52%. The smallest 2:1 die
that holds them is 299.16 x 149.58 um, with a core of 42,828 um2 used to
52.0%. The die must also keep one copy in each 300 um of the die's 50 um
bump grid, so that eight copies take 2,400 um of the IOMMU core's edge as
before. The largest 2:1 die in whole rows within 300 um is 299.70 x
149.85 um (44,910 um2), and the limits hold the die to that area. The
outline step takes the largest die within it when the smallest at 52% is
larger and the cells fit at up to 52.5%. Above that, the derivative's
floorplan stops with a message before it starts (``make outline-check``,
which derives the outline again and compares it with the committed one).

The macros keep their columns and tiers in the north 85 um. The extra
height goes to the band of rows along the south edge (7.56 um more) and the
extra width to the centre column (15.12 um more), which holds the walk match
and the fence. The power grid is the block's, and the bump sites keep their
50 um grid. On the wider core the sixth ``VSS`` column (x 282.16 um) lands
on a ``VSS`` strap, so the derivative's bump list feeds it, and the ``VDD``
strip east of the last ``VDD`` column widens from 21.5 to 36.6 um.
Sign-off's static drop of run 54 is 1.79% on ``VDD`` and 1.54% on ``VSS``,
and 1.09% in the widened strip.

Pins
~~~~

The pins keep release 1.0's order, edge and layers and are spread by the
block's rule over the longer edge, so every interface moves east: the
memory write port's first pin by 0 um and the TX port's last by 15.12 um
(``make w32-pin-offsets``, which the integration notes quote for each
interface). The sign-off configuration holds the ports and the pin order
against release 1.0's final layout by names, edge and sequence.

Spare cells
~~~~~~~~~~~

The clusters are listed again from the derivative's synthesis by the
block's rule, one for every started 2,500 cells of a unit
(``flow/spare_clusters.py``): 37 clusters, 9 of them in the walk match for
22,214 cells. Their gates are tied open as in release 2.0. Placed after the
first global placement and stitched into the scan chains there, the
walker interface's and the record allocator's clusters were drawn 139 to
213 um away by the timed placement (run 53). The derivative therefore moves
each cluster whole to the centre of its unit's share once the timed
placement is done (``flow/spare_recentre.tcl``). On the routed layout of run
54 no cluster lies more than 12.7 um from that place. Units spread over
several places keep cells more than 40 um from a cluster of their own, as
the drift table of run 54 gives.

SRAM clock taps and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path that was expected to limit the derivative is the request record's
read data into the walk table (the retry compare), whose key fans out to 65
loads a bit at 32 entries. It was named from the first placement (+71.0 ps
with ideal clocks, run 52), and it is closed by a lead of the records' taps
beyond their 40 ps of latency, the walk table's place against the records'
read pins, SLVT on its cone and setup repaired to 60 ps. The SRAM groups
keep 55 ps of setup at SS in sign-off, since the macros' models are typical
only.

.. list-table::
   :header-rows: 1

   * - macro
     - lead at SS (ps)
     - reason
   * - request records
     - 70
     - their read data into the walk table binds
   * - queue store
     - 80
     - at 55 ps its write data inputs stayed short of hold at FF through
       the ECO stage (run 52), and its inputs had setup to spare
   * - waiter links, completion queue, fence store
     - 55
     - both sides with setup to spare
   * - open-group table
     - 45
     - its input and read cones, as in the block

The fixed loops stay as they are: the fence check and its table update close
in one cycle, and a walk response reaches its first merged completion on TX
in at most 7 cycles. Hold is repaired to the block's 10 ps at FF and SS in
both modes, and the ECO stage chooses its delay cells to 18 ps, since the
cells for the queue store's upper tier find rows only below the macro tiers.

SRAM clock taps after routing (release 3.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The taps are tuned on global-route parasitics, and detailed routing moved
release 3.0's by -23.9 to +17.9 ps. Its ``clk`` skew at SS, 80.0 ps in the
clock report, was set at the early end by one queue store tap and at the
late end by a spare flop. Release 3.1 is an ECO on release 3.0's routed
database, signed off as the level ``mizzen_prq_w32_eco`` with the
derivative's limits and RTL copy. Its clock targets are tighter than the
block's:

.. list-table::
   :header-rows: 1

   * - figure
     - target of release 3.1
   * - ``clk`` skew, each SRAM clock pin's 40 ps of latency counted
     - at most 70 ps at SS and 80 ps at FF
   * - each SRAM clock tap's lead against the tap table, at SS
     - within 8 ps
   * - insertion delay, each macro and each flop group
     - at most 350 ps at SS and FF

Every other target of release 3.0 still holds, the SRAM groups' 55 ps of
setup at SS among them.

The ECO edits only the tap branches (tap buffer, delay buffers, feed wire
and the buffer beside the macro) and the spare gates' clock inputs. The
flop tree, its clock gates and the flops keep their cells and places. The
ECO runs in rounds, each ending with an incremental route and extraction
(``make w32-taps``):

1. Every SRAM clock pin is timed at SS and FF against the tap table, and
   the read data and inputs of each are timed for setup at SS and hold at
   FF and SS.
2. A tap more than 5 ps from its table is aimed 3 ps to the side that its
   tightest paths need: more lead where read data setup or input hold has
   the least margin, less where input setup or read data hold has. A tap at
   the early end of the skew takes at most 4 ps more lead than its table.
3. Sizes of the feed wire's driver and of the buffer beside the macro are
   tried on the extracted wires. Where no size reaches the aim, a delay
   buffer is taken out of the branch, or the tap buffer is fed from the
   tree net one stage earlier, and the next round sizes the branch again.
4. A spare gate whose flops set the late end of the skew gets a stronger
   gate, or its clock from the tree net one stage earlier.
5. The ECO ends when every tap is within 8 ps of its table, the skew at SS
   is at most 67 ps and no SRAM group is under its setup margin. A round
   that cannot reach a tap's aim stops with a report naming the tap.

Release 1.2's ECO stage then adds delay cells before every input whose hold
fell under the 18 ps that it chooses to, holding each SRAM input to no less
than its slack in release 3.0. Mizzen-PRQ releases, section Release 3.1,
gives the rounds and their figures.

Changes from the reviewed plan
------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - A lookup is compared and updated in one cycle, in phase A only.
     - A retry and a new request share one lookup slot, and phase B belongs
       to pops that read a link word. A lookup meets only a pop of a list of
       one waiter in one cycle (next row).
   * - A parked retry takes the phase A lookup slot, and RX waits one slot.
     - A retry and a new request looked up in the same phase could take one
       free entry or append to one tail (design review row 15).
   * - The waiter's tag and attributes are carried in the link word, and a
       completion never reads the request record.
     - The record port's phase B read is then free for parked retries, and
       the record read leaves the walk-response-to-TX path.
   * - The park list is a FIFO of 256 record numbers in flops.
     - A park list threaded through the waiter links needs more SRAM
       accesses than the slot provides (design review row 18).
   * - After RX has waited three slots in a row for retries, the next slot
       goes to RX.
     - Gate-level simulation of the random run with random power-up values
       failed: an invalidation completion waited at RX behind requests
       that retries held back while a long park list drained, and
       ``cmd_done_valid`` came more than 40 cycles after it. The parked-rate
       run still measures 1.771 cycles per completion.
   * - A list of one waiter also pops in phase A, and a request that joins
       it in that cycle becomes the list.
     - The workload measured 2.001 cycles per translation completion with
       pops in phase B alone: the pop rate equalled the arrival rate, so a
       slot lost to an invalidation or a stall was never made up. With phase
       A pops it measures 2.000.
   * - An invalidation marks every walk of its PASID, whatever the page.
     - A large-page translation in flight stays stale otherwise (design
       review row 14).
   * - A completion matches an invalidation by the overlap of the
       invalidated range with the aligned range of its translation size.
     - A translation covers every page of its size, not only the requested
       one.
   * - An invalidation request follows only the messages that passed the
       fence before it, and a later invalidation never holds a message
       already held.
     - An invalidation and a held completion would otherwise wait for each
       other (design review row 13).
   * - The completion store is strictly in order and carries translation
       completions alone. Page group responses and invalidation requests
       wait in a four-entry queue in egress. An invalidation request leaves
       once as many completions have been sent as had passed the fence when
       it was accepted.
     - New completions passing the store starve the stored ones and the
       invalidation requests behind them (design review row 17). With every
       message in the store, a short TX stall left a backlog that never
       cleared at the full rate.
   * - An invalidation completion clears its bit in the hold vector written
       in the same cycle.
     - The pipeline model found a message held for good otherwise.
   * - Completions carry no order, those of one walk included.
     - The fence can hold one waiter of a walk and pass a later one.
