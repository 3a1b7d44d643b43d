Mizzen-PRQ interface
====================

Mizzen-PRQ connects to the host bridge of one CXL root port (RX and TX),
to the IOMMU core (walker, command and memory write ports) and to the
register master. Every port is on the south edge of the block. This
document gives what you see at each port: timing, formats, registers, what
each reset does, and the outcome wherever two requests can meet on one
address or resource.

``rx_valid``, ``rx_data`` bits 3:0, ``tx_ready``, ``cmd_valid``,
``mem_wr_ready`` and ``reg_req`` feed handshake logic and clock-gate enables
before any flop.
``walk_rsp_valid`` drives a clock-gate enable directly, and ``cmd_data``
passes a two-way select into its register. Every other input goes straight
to a flop. ``rx_ready`` is its flop gated with the synchronized core reset,
and ``tx_data`` bits 255:128 and ``walk_req_data`` bits 127:99 are tied to
zero. Every other output comes straight from a flop. All ports except the
register port are on ``clk``. Bit 0 of every bus is its least significant
bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     - --
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``reg_clk``
     - in
     - 1
     - --
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register front end reset, active low, synchronized inside
   * - ``rx_valid``, ``rx_ready``
     - in, out
     - 1, 1
     - ``clk``
     - RX handshake, a beat moves when both are high
   * - ``rx_data``
     - in
     - 256
     - ``clk``
     - one request per beat (RX beat format)
   * - ``rx_guest``
     - in
     - 4
     - ``clk``
     - guest of the beat, 0 is the host
   * - ``tx_valid``, ``tx_ready``
     - out, in
     - 1, 1
     - ``clk``
     - TX handshake
   * - ``tx_data``
     - out
     - 256
     - ``clk``
     - one message per beat (TX beat format), bits 255:128 are zero
   * - ``walk_req_valid``
     - out
     - 1
     - ``clk``
     - walk request, one cycle, needs a credit
   * - ``walk_req_data``
     - out
     - 128
     - ``clk``
     - walk request format
   * - ``walk_req_credit``
     - in
     - 1
     - ``clk``
     - one pulse returns one walk request credit
   * - ``walk_rsp_valid``
     - in
     - 1
     - ``clk``
     - walk response, one cycle
   * - ``walk_rsp_data``
     - in
     - 128
     - ``clk``
     - walk response format
   * - ``walk_rsp_credit``
     - out
     - 1
     - ``clk``
     - one pulse returns one walk response credit
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - ``clk``
     - command handshake
   * - ``cmd_data``
     - in
     - 128
     - ``clk``
     - command format
   * - ``cmd_done_valid``
     - out
     - 1
     - ``clk``
     - one cycle per completed invalidation
   * - ``cmd_done_tag``
     - out
     - 8
     - ``clk``
     - command tag of that invalidation
   * - ``mem_wr_valid``, ``mem_wr_ready``
     - out, in
     - 1, 1
     - ``clk``
     - memory write handshake
   * - ``mem_wr_addr``
     - out
     - 59
     - ``clk``
     - address bits 63:5 of the 32-byte beat
   * - ``mem_wr_data``
     - out
     - 256
     - ``clk``
     - write data, byte *i* in bits 8i+7:8i
   * - ``mem_wr_strb``
     - out
     - 32
     - ``clk``
     - byte enables
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - ``reg_clk``
     - four-phase register handshake
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 10
     - ``reg_clk``
     - word address, byte address bits 11:2
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - ``reg_clk``
     - write and read data
   * - ``scan_en``
     - in
     - 1
     - --
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - --
     - scan chains 0 to 14 on ``clk``, chain 15 on ``reg_clk``

Pin order
---------

Every port is on the south edge, which abuts the IOMMU core. Pins run from
west to east in the order below, grouped by interface. Within a port the
bits run from bit 0 to the top bit. Pins alternate between M3 and M5,
starting with M3 at the west end. The full list, one pin a line with its
index and layer, is ``flow/pin_order.txt``, which the flow reads and
``flow/pin_order.py`` generates from the top's port list.

.. list-table::
   :header-rows: 1

   * - interface
     - ports, west to east
     - pins
   * - memory write
     - ``mem_wr_valid``, ``mem_wr_ready``, ``mem_wr_addr``, ``mem_wr_data``, ``mem_wr_strb``
     - 349
   * - register
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 77
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
   * - command
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data``, ``cmd_done_valid``, ``cmd_done_tag``
     - 139
   * - clocks and resets
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - 4
   * - RX
     - ``rx_valid``, ``rx_ready``, ``rx_data``, ``rx_guest``
     - 262
   * - walker request
     - ``walk_req_valid``, ``walk_req_data``, ``walk_req_credit``
     - 130
   * - walker response
     - ``walk_rsp_valid``, ``walk_rsp_data``, ``walk_rsp_credit``
     - 130
   * - TX
     - ``tx_valid``, ``tx_ready``, ``tx_data``
     - 258

The 1,382 pins share the south edge at about 0.2 um a pin.

Handshakes
----------

``rx``, ``tx``, ``cmd`` and ``mem_wr`` are valid/ready streams. A transfer
happens in each cycle in which valid and ready are both high. Once valid is
raised, data must stay stable and valid must stay high until the transfer.
Ready may rise and fall freely.

The walker ports are credit based. After a core reset the block holds
``WALK_CREDITS`` (8) walk request credits and the walker holds 4 walk
response credits. The block sends a walk request only while it holds a
credit, and the walker returns it with one ``walk_req_credit`` pulse. The
block returns a response credit with one ``walk_rsp_credit`` pulse in the
cycle after each response, so walker responses never wait.

The register port is a four-phase handshake on ``reg_clk``. The master sets
``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req``. The
block does the access and raises ``reg_ack``; for a read, ``reg_rdata`` is
valid while ``reg_ack`` is high. The master then lowers ``reg_req`` and the
block lowers ``reg_ack``. The master keeps its outputs stable from the rise
of ``reg_req`` to the fall of ``reg_ack``.

Rate
----

The block accepts one RX request every two cycles, sustained, and returns
one translation completion every two cycles, sustained, when TX takes a beat
every two cycles. Invalidation completions take no request slot and may
arrive in any cycle. ``rx_ready`` is high while fewer than four requests
wait in the block. While four wait, it is high only in the cycle after one
of them leaves the buffer, and an invalidation completion offered in that
cycle takes it. A run of
invalidation completions that outlasts the four waiting requests therefore
leaves request slots unused. A walk response reaches TX as its first completion in
at most 7 cycles when nothing else contends: a response visible at the port
in cycle *n* gives ``tx_valid`` with that completion by cycle *n* + 7, and
by cycle *n* + 6 when the walk has one waiter. Walks with one waiter can
complete in consecutive cycles, so completions can leave faster than
requests arrive while a backlog clears.

RX beat format
--------------

The host bridge turns each CXL.io TLP that it forwards into one beat. Bits
255:160 are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - translation request
     - page request
     - invalidation completion
   * - 3:0
     - kind
     - 1
     - 2
     - 3
   * - 7:4
     - reserved
     - --
     - --
     - --
   * - 23:8
     - requester ID
     - yes
     - yes
     - yes
   * - 33:24
     - tag
     - yes
     - --
     - --
   * - 34
     - no write (NW)
     - yes
     - --
     - --
   * - 35
     - execute requested
     - yes
     - --
     - --
   * - 36
     - privileged mode requested
     - yes
     - --
     - --
   * - 37
     - PASID valid
     - yes
     - yes
     - --
   * - 57:38
     - PASID
     - yes
     - yes
     - --
   * - 115:64
     - page, address bits 63:12
     - untranslated
     - faulting page
     - --
   * - 124:116
     - page request group index
     - --
     - yes
     - --
   * - 125
     - last request of the group
     - --
     - yes
     - --
   * - 126
     - read access requested
     - --
     - yes
     - --
   * - 127
     - write access requested
     - --
     - yes
     - --
   * - 159:128
     - ITAG vector
     - --
     - --
     - yes

A beat of any other kind is dropped and counted in ``RX_UNKNOWN``. With
PASID valid at 0 the PASID field must be 0.

TX beat format
--------------

Bits 255:128 are zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - translation completion
     - page group response
     - invalidation request
   * - 3:0
     - kind
     - 1
     - 2
     - 3
   * - 7:4
     - guest
     - yes
     - yes
     - yes
   * - 23:8
     - requester ID (destination)
     - yes
     - yes
     - yes
   * - 33:24
     - tag, or group index in 32:24
     - tag
     - group index
     - --
   * - 34
     - PASID valid
     - yes
     - yes
     - yes
   * - 54:35
     - PASID
     - yes
     - yes
     - yes
   * - 58:55
     - status or response code
     - status
     - response code
     - --
   * - 63:59
     - ITAG
     - --
     - --
     - yes
   * - 115:64
     - page, address bits 63:12
     - translated
     - --
     - base of the range
   * - 121:116
     - size, log2 of bytes
     - translation size
     - --
     - range size
   * - 122
     - read permitted (R)
     - yes
     - --
     - --
   * - 123
     - write permitted (W)
     - yes
     - --
     - --
   * - 124
     - execute permitted
     - yes
     - --
     - --
   * - 125
     - privileged
     - yes
     - --
     - --

Unused fields are zero. The completion status is 0, successful (SC), or 4,
completer abort (CA). The block never sends 1 (UR). Page group response
codes: 0 Success, 1 Invalid Request, 15 Response Failure. A completion's W
is 0 when the request had NW set, its execute bit is 0 unless execute was
requested, and its privileged bit is 0 unless privileged mode was
requested.

Walk request format
-------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - walk ID
   * - 9:6
     - guest
   * - 25:10
     - requester ID
   * - 26
     - PASID valid
   * - 46:27
     - PASID
   * - 98:47
     - page, address bits 63:12
   * - 127:99
     - zero

Walk response format
--------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - walk ID of an outstanding walk
   * - 7:6
     - status: 0 translated, 1 no translation, 2 abort
   * - 59:8
     - translated page, address bits 63:12
   * - 65:60
     - translation size, log2 of bytes, 12 to 52
   * - 66
     - read permitted
   * - 67
     - write permitted
   * - 68
     - execute permitted
   * - 69
     - privileged
   * - 127:70
     - ignored

Status 1 gives a successful completion with page 0, size 12 and every
permission bit at 0. Status 2 gives a completer abort with page, size and
permission bits at 0. The fence checks both by the requested page alone.
The translation applies to the aligned range of its size that holds the
requested page.

Command format
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - page group response
     - invalidation
   * - 3:0
     - kind
     - 1
     - 2
   * - 11:4
     - command tag
     - --
     - yes
   * - 15:12
     - guest
     - yes
     - yes
   * - 31:16
     - requester ID
     - yes
     - yes
   * - 40:32
     - page request group index
     - yes
     - --
   * - 44:41
     - response code
     - yes
     - --
   * - 45
     - PASID valid
     - --
     - yes
   * - 65:46
     - PASID
     - --
     - yes
   * - 117:66
     - base page, address bits 63:12
     - --
     - yes
   * - 123:118
     - range size, log2 of bytes, 12 to 52
     - --
     - yes

Any other kind is dropped and counted in ``CMD_UNKNOWN``. The base of an
invalidation must be aligned to its size.

Page request descriptor
-----------------------

Each accepted page request becomes one 16-byte descriptor in the queue of
its guest.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - requester ID
   * - 24:16
     - page request group index
   * - 25
     - last request of the group
   * - 26
     - read access requested
   * - 27
     - write access requested
   * - 28
     - PASID valid
   * - 31:29
     - zero
   * - 51:32
     - PASID
   * - 63:52
     - zero
   * - 115:64
     - page, address bits 63:12
   * - 119:116
     - guest
   * - 127:120
     - zero

Registers
---------

Registers are 32 bits wide. Reads of unlisted addresses return 0 and writes
to them are ignored. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - byte address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D505251
   * - 0x008
     - ``RX_UNKNOWN``
     - RO
     - 15:0 count of RX beats of unknown kind, saturating
   * - 0x00C
     - ``RSP_DROPPED``
     - RO
     - 15:0 count of page group responses dropped, saturating
   * - 0x010
     - ``CMD_UNKNOWN``
     - RO
     - 15:0 count of commands of unknown kind, saturating
   * - 0x014
     - ``ITAG_UNKNOWN``
     - RO
     - 15:0 count of invalidation completions with an ITAG bit that matched no pending invalidation, saturating
   * - 0x400 + 0x40 *q*
     - ``Q_BASE_LO``
     - RW
     - 31:5 ring base address bits 31:5
   * - 0x404 + 0x40 *q*
     - ``Q_BASE_HI``
     - RW
     - 31:0 ring base address bits 63:32
   * - 0x408 + 0x40 *q*
     - ``Q_SIZE``
     - RW
     - 3:0 log2 of ring entries, 1 to 15
   * - 0x40C + 0x40 *q*
     - ``Q_HEAD``
     - RW
     - 14:0 index of the next descriptor that software reads
   * - 0x410 + 0x40 *q*
     - ``Q_TAIL``
     - RW
     - 14:0 index of the next descriptor that the block writes
   * - 0x414 + 0x40 *q*
     - ``Q_CONTROL``
     - RW
     - 0 enable, 1 MSI enable
   * - 0x418 + 0x40 *q*
     - ``Q_STATUS``
     - RW1C
     - 0 overflow
   * - 0x41C + 0x40 *q*
     - ``Q_MSI_ADDR_LO``
     - RW
     - 31:2 MSI address bits 31:2
   * - 0x420 + 0x40 *q*
     - ``Q_MSI_ADDR_HI``
     - RW
     - 31:0 MSI address bits 63:32
   * - 0x424 + 0x40 *q*
     - ``Q_MSI_DATA``
     - RW
     - 31:0 MSI data

*q* is the queue, 0 to 15, and equals the guest. All registers reset to 0
on a core reset. ``Q_TAIL`` written by software while the queue is enabled
is ignored.

Ring in memory
--------------

Queue *q* writes descriptor *i* of its ring at ``base + 16 * i``, where *i*
runs from 0 to 2^``Q_SIZE`` - 1 and wraps. The ring holds at most
2^``Q_SIZE`` - 1 descriptors: it is full when ``Q_TAIL`` + 1 equals
``Q_HEAD`` modulo its size. While a queue is enabled and its ring has
space, the block writes its descriptors in arrival order, one or two per
32-byte beat (strobes mark the written halves), then advances ``Q_TAIL``.
Queues take turns in round-robin order. A queue waits while it is enabled,
holds a descriptor and its ring has space. If queue *p* waits when a turn
of queue *q* starts, *p* has a turn before *q* starts its next one. When a
turn starts, at most four beats of earlier turns, MSI writes among them,
still wait for the write port. A queue reads its ring space when a turn
starts, and the turn also writes descriptors that reach the queue while it
runs. A turn ends when the queue is empty, the space read at its start is
used, the queue is disabled, or another queue waits after 8 beats. A new
``Q_HEAD`` therefore takes effect at the next turn.

After every turn that wrote a descriptor, and when MSI is enabled, the
queue writes ``Q_MSI_DATA`` as a 4-byte write to ``Q_MSI_ADDR``. The MSI
write is the next write on the port after the last descriptor write of its
turn. After the write that disables a queue is acknowledged, at most three
descriptor beats that its turn had already issued, and that turn's MSI, can
still be written. Bytes outside the strobes carry no meaning.

Translation requests and completions
------------------------------------

Each translation request is compared with every walk in flight by guest,
requester ID, PASID valid, PASID and page. A request that matches an
unmarked walk joins its waiter list and gets that walk's result. Otherwise
it starts a new walk, or waits for a free walk entry and is then compared
again. Each request gives exactly one completion, with its own tag.

Completions may leave in any order, those of one walk included, because
the fence can hold one waiter of a walk and pass a later one. The device
matches each completion to its request by tag.

Invalidations and the fence
---------------------------

The command input holds two commands. An invalidation is accepted when the
fence takes it from there, in a cycle with a free entry, no completion or
page group response under check, no held message to release, room in the
fenced-response store and room in egress for its request. That can be
many cycles after its transfer, and is always before its invalidation
request leaves on TX. It takes the free fence entry, which holds its PASID,
range and command tag, and is given the entry's number (0 to 15) as its
ITAG. When it is accepted:

1. Every walk in flight with the same PASID valid and PASID is marked,
   whatever its page. No later request joins a marked walk.
2. The invalidation request is sent on TX after every message that had
   passed the fence before it was accepted. Messages held by the fence do
   not delay it.
3. Until the device's invalidation completion arrives with that ITAG, a
   translation completion of an unmarked walk whose PASID matches and whose
   range overlaps the invalidated range is held. The completion's range is
   the aligned range of the translation size that holds the requested page.
   A page group response whose PASID matches is held whatever its range.
   Completions of marked walks are not held: the device discards results of
   requests that it issued before the invalidation arrived. A completion
   that had left its walk before the walk was marked, and had not yet been
   checked, can still be held. The device must therefore answer an
   invalidation without waiting for translation completions.
4. Held messages leave in the order in which they were held, each once
   every invalidation that held it has completed. Invalidations accepted
   after a message was held never hold it.

When the invalidation completion arrives, the entry is freed and
``cmd_done_valid`` pulses once with the invalidation's command tag.
Completions of several ITAGs give one pulse each, one a cycle, lowest
ITAG first among those not yet reported, so the order of pulses across
beats is free. An invalidation completion with any ITAG bit that matches no
pending entry adds one to ``ITAG_UNKNOWN``.

When the fenced-response store (64 messages) is full, the completion engine
and the page group responses wait, and the fence takes no invalidation. The
command port takes up to two commands and then holds ``cmd_ready`` low. RX
never waits for a fenced slot.

Page requests and groups
------------------------

A page request is filed at once as a descriptor in the queue of its guest,
and the group tracker follows its group, keyed by guest, requester ID and
group index. A group opens with its first request and closes with its last
request. Software answers a closed group with a page group response on the
command port, which the block sends on TX with the PASID of the group's
first request.

A request is dropped, and its queue's overflow bit set, when its queue
holds 64 descriptors. Later drops of the same lost group do not set the bit
again. A group that has lost a request is a lost group. Every
later request of a lost group is dropped, and when its last request arrives
the block itself answers the group with Success, so the device asks again.
A group that finds its row in the open-group table taken by another group
is a lost group too. The row of a group is the guest (in bits 3:0) XOR
requester ID bits 7:0 XOR requester ID bits 15:8 XOR group index bits 7:0,
with group index bit 8 XORed into row bit 7. The block tracks up to 8 lost
groups that hold no row. While all 8 are in use, a further lost group is
not tracked: its later requests are filed if they find a free row of their
own, and when its last request arrives without a row the block answers it
with Success. The answer of such a group waits in a free row of the
table, which always exists while software keeps at most 256 page requests
outstanding.

A page group response for a group that is not closed, or that does not
exist, is dropped and counted in ``RSP_DROPPED``. A response for a lost
group is dropped the same way, because the block answers it.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Discards every request, walk, completion, held message, fence
       entry, open group, queued descriptor and register value. ``rx_ready``,
       ``cmd_ready``, ``tx_valid``, ``walk_req_valid`` and ``mem_wr_valid``
       are low from the third cycle after ``rst_n`` falls, once the reset has
       passed its two-flop synchronizer, until the first cycle after the
       synchronized reset is released. A transfer in the two cycles before
       is discarded by the reset. Walk credits restart at their
       reset values. A register access that the core side has performed
       before the reset completes with its own result and is not repeated.
       One that reaches the core side during the reset, or that the reset
       cut before it completed, waits and is performed once after the
       reset. Such a read returns the reset value and such a write is
       applied.
   * - ``reg_rst_n`` alone
     - Resets the register front end and restarts the core side of the
       crossing. ``reg_ack`` is low during the reset. An access that the
       reset cuts is performed at most once, only if the core side had
       already started it, and is never acknowledged. An access whose
       ``reg_req`` falls before ``reg_ack`` rises, as when the master is
       reset with ``reg_rst_n``, is dropped the same way, and the next
       access waits until the core side has finished it.

The first request after ``rst_n`` ends is accepted in the first cycle in
which its port is ready. After ``reg_rst_n`` ends, the front end takes the
first request once its restart handshake with the core side has ended, a
few cycles of each clock after the release.

These rules hold while ``clk`` runs at least as fast as ``reg_clk``. After
the front end ends a restart, the core side lowers its restart acknowledge
within four ``clk`` cycles (three through its synchronizer, one in its
register). A register reset that starts at once holds the front end for two
``reg_clk`` cycles and two more in its synchronizer, and the acknowledge's
synchronizer samples it in the fifth cycle. Four ``clk`` cycles fit in five
``reg_clk`` cycles, with one cycle to spare for a synchronizer that settles
late, while ``clk`` is at least as fast as ``reg_clk``. A slower ``clk`` can
leave the acknowledge of the ended restart high when the front end reads
it, and the front end then takes a request while the core side is still in
the restart that the new reset started. The rated clocks (``clk`` at 1.111
or 0.909 ns against ``reg_clk`` at 4.0 ns) leave a ratio of 3.6 or 4.4. The
testbench checks these rules with ``clk`` at 1.111 ns and 3.0 ns, and a
random probe of the crossing alone (``make crossing-probe``) with ``clk``
from 0.5 to 4.0 ns. Both also run with a model of the synchronizers that
passes each change after two or three edges at random (``make
crossing-bench``). Beyond the limit, with ``clk`` at 20 and 40 ns, the
probe has returned another access's data, and once at 40 ns performed an
access twice.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two translation requests of one key back to back
     - the second joins the walk that the first started
   * - a request of a key whose walk has finished but whose waiters are still being completed
     - it joins that walk and gets its stored result
   * - a request of a key whose walk is marked
     - it starts a new walk
   * - no free walk entry
     - the request waits in arrival order with the other waiting requests; a freed entry goes to the oldest waiting request
   * - an invalidation accepted in the same cycle as a completion is checked
     - the completion is checked first and is not held by it
   * - two page requests of one queue
     - filed in arrival order
   * - a page group response and a page request of one group
     - in the order in which they reach the block
   * - software writes ``Q_HEAD`` while the block writes descriptors
     - the block uses the new head from its next turn
   * - a page group response frees a row in the slot in which a page request of another group reaches that row
     - the page request takes the row
   * - register write and read of one address
     - in the order of the handshakes
