Units and internal interfaces
=============================

This is the contract between the units of ``mizzen_prq``. Each unit is one
module in one file under ``rtl/``. Every unit runs on ``clk`` unless stated
and takes ``rst`` (synchronous, active high, from ``prq_reset_sync``). A
unit on the slot schedule also takes the slot phase ``phase`` (0 in phase A,
1 in phase B, 0 in the first cycle after reset, then toggling every cycle).
Every unit except ``prq_record_alloc`` takes ``scan_en``, the top's port,
which is the test enable of its clock gates and holds its SRAM wrappers
idle. Streams between units are valid/ready unless named a pulse. A pulse is high
for one cycle.

Common fields
-------------

.. list-table::
   :header-rows: 1

   * - name
     - width
     - packing, most significant first
   * - translation key
     - 93
     - guest[3:0], requester[15:0], pasid_valid, pasid[19:0], page[51:0]
   * - waiter attributes
     - 13
     - tag[9:0], no_write, exe_req, priv_req
   * - request record
     - 128
     - 22 zero bits, key[92:0], attributes[12:0]
   * - waiter link word
     - 32
     - 11 zero bits, next_record[7:0], next_attributes[12:0]
   * - TX item
     - 128
     - the low 128 bits of a TX beat (interface, TX beat format)
   * - walk result
     - 64
     - status[1:0], page[51:0], size[5:0], read, write, exe, priv

``WALK_ENTRIES`` (parameter of the top and of ``prq_walk_match``) sets the
walk entries. A walk ID is 6 bits.

Slot schedule
-------------

The core runs a fixed two-cycle slot. The request record and waiter link
memories are single-port. They are written only in phase A and read only in
phase B. The fence, the completion queue and egress are not on the slot.
They move one message per cycle, and the completion store does one access
in any cycle.

.. list-table::
   :header-rows: 1

   * - phase
     - request records
     - waiter links
     - walk table
     - open groups
   * - A
     - write of the arriving translation request
     - write of the link of the request looked up in the previous slot
     - lookup: one translation request or one parked retry, compared and updated in this cycle
     - one access per page request
   * - B
     - read of the key of the oldest parked request
     - read for the completion engine's pop
     - pop: one completion, count decremented, entry freed at zero
     - one read per page group response, or a write of an owed answer

A list of one waiter needs no link read, so the walk table also pops such a
list in phase A, beside the lookup (see Pop below).

Walk table lookup (phase A, one cycle)
  The key is compared with every valid, unmarked entry. On a hit the request
  joins: tail and count update at the end of the cycle, and the link word
  ``{request, attributes}`` is written at the old tail in the next phase A.
  On a miss with the park list empty and a free entry, the lowest free entry
  is allocated: key, state pending, head = tail = request, head attributes,
  count 1, and a walk request is queued. On a miss otherwise, the request is
  parked at the tail of the park list. While the park list is not empty, a
  new miss always parks, so a freed entry goes to the oldest parked request.

Parked retry
  In phase B, when the park list is not empty, an entry is free and no retry
  is under way, the record of the oldest parked request is read. Its number
  comes from a register loaded in every cycle, which takes the record of the
  lookup while the park list is empty, so a request that parks in a phase A
  in which a pop frees an entry is retried from its own record in the next
  phase B. In the next phase A the retry takes the lookup slot (RX waits one
  slot) and is looked up like a new request. After RX has waited three slots in a row, no retry
  starts in the next phase B, and RX has that slot. It cannot park again, because the free entry that
  started it can be taken only by lookups, and it is the only one.

Pop (every cycle)
  The completion engine picks a done entry, round robin, in every cycle, for
  the next cycle, leaving out the entry picked now. A pick for phase B may be
  any done entry; a pick for phase A only an entry with one waiter (head
  equal to tail; head and tail do not change in phase B). When the fence can
  take a completion, the engine builds the completion of the head waiter
  from the entry (result, key and head attributes) and frees the entry when
  it was the last waiter. A phase B pop of a list of more waiters reads the
  link word at the head. The word returns in the next phase A and becomes
  the new head; the entry left out of that cycle's pick is the one whose
  head is arriving. When that read hits the link write still pending from
  the phase A just before (the head was the old tail), the pending word is
  forwarded instead of the memory's. A lookup that joins a list of one
  waiter in the phase A that pops it becomes the whole list: the entry stays
  valid, and the joining request is its head and tail. The link write owed
  to that join goes to the popped record, which no list holds any more, and
  lands before the record can be allocated again.

Units
-----

Ports are listed without ``clk``, ``rst``, ``phase`` and ``scan_en``.

``prq_ingress``
  ``rx_valid``, ``rx_ready``, ``rx_data[255:0]``, ``rx_guest[3:0]`` (top
  ports), a request buffer of four requests and decode. ``rx_ready`` is
  registered and is high while fewer than four requests wait, counted after
  the cycle's stage. Invalidation completions and beats of unknown kind
  never enter the buffer. Each gives its ``icpl_valid`` or ``rx_unknown``
  pulse in the cycle after its RX transfer.
  Out: ``xreq_valid`` (pulse, phase A), ``xreq_key[92:0]``,
  ``xreq_attr[12:0]``, ``xreq_record[7:0]``; in: ``xreq_ready`` (the walk
  table takes a new request in this phase A; low when a retry has the slot).
  Out: ``preq_valid`` (pulse, phase A), ``preq_guest[3:0]``,
  ``preq_requester[15:0]``, ``preq_pasid_valid``, ``preq_pasid[19:0]``,
  ``preq_page[51:0]``, ``preq_group[8:0]``, ``preq_last``, ``preq_read``,
  ``preq_write``. Out: ``icpl_valid`` (pulse, any cycle),
  ``icpl_itags[31:0]``. Out: ``rx_unknown`` (pulse).
  Record allocation: ``alloc_valid`` (a free record exists),
  ``alloc_record[7:0]``, ``alloc_take`` (pulse).
  At most one translation or page request leaves per slot, in phase A.

``prq_record_alloc``
  256-bit free map. ``alloc_valid``, ``alloc_record[7:0]`` (lowest free),
  ``alloc_take``; ``release_valid`` (pulse), ``release_record[7:0]`` from the
  completion engine when a completion leaves it.

``prq_walk_match``
  In: the ``xreq_*`` stream from ingress. Owns the walk table
  (``WALK_ENTRIES`` entries in flops) and the park list (FIFO of 256 record
  numbers in flops). Memory requests to ``prq_complete``:
  ``rec_wr_en`` (phase A), ``rec_wr_addr[7:0]``, ``rec_wr_data[127:0]``;
  ``rec_rd_en`` (phase B), ``rec_rd_addr[7:0]``, ``rec_rd_data[127:0]``
  (valid in the next cycle); ``link_wr_en`` (phase A), ``link_wr_addr[7:0]``,
  ``link_wr_data[31:0]``.
  Walk requests to ``prq_walker_if``: ``wreq_valid`` (pulse), ``wreq_id[5:0]``,
  ``wreq_key[92:0]``. Walk results from it: ``wrsp_valid`` (pulse),
  ``wrsp_id[5:0]``, ``wrsp_result[63:0]``.
  Marks from ``prq_fence``: ``mark_valid`` (pulse), ``mark_pasid_valid``,
  ``mark_pasid[19:0]``.
  Pop interface to ``prq_complete``: ``pop_valid`` (pulse, phase B, or
  phase A for a list of one waiter),
  ``pop_key[92:0]``, ``pop_attr[12:0]``, ``pop_record[7:0]``,
  ``pop_result[63:0]``, ``pop_marked``, ``pop_more`` (count was above 1);
  ``pop_ready`` (the fence can take a completion in the next cycle);
  ``next_valid`` (pulse, phase A), ``next_record[7:0]``, ``next_attr[12:0]``
  (the new head). ``prq_walk_match`` may equally own the pop selection and
  only hand the built waiter to ``prq_complete``.

``prq_walker_if``
  Walk request queue (``WALK_ENTRIES`` deep) and credits, response register
  and credit return. Top ports ``walk_req_*`` and ``walk_rsp_*``.

``prq_complete``
  Holds the request record memory (2 x ``fakeram_256x64``) and the waiter
  link memory (1 x ``fakeram7_256x32``) behind their wrappers, and builds
  one completion per pop: a TX item of kind 1 with the waiter's tag and the
  result masked by its attributes, the untranslated page aligned to the
  translation size, and the walk's mark. Out to ``prq_fence``:
  ``cpl_valid``, ``cpl_ready``, ``cpl_item[127:0]``, ``cpl_upage[51:0]``,
  ``cpl_marked``. Releases the record when the completion leaves.

``prq_fence``
  16 entries (valid, PASID valid, PASID, base page, size, command tag), the
  fenced-response store (2 x ``fakeregfile_64x64``, 64 x 128) used as a FIFO,
  and a 16-bit hold vector per held message in flops. Each cycle it takes one
  of, by priority: the release of the oldest held message, once its hold
  vector is empty; a completion; a page group response; an invalidation. The check
  against the 16 entries, the hold decision, the store write and the vector
  update close in that cycle.
  In: ``cpl_*``; ``pgr_valid``, ``pgr_ready``, ``pgr_item[127:0]``;
  ``inv_valid``, ``inv_ready``, ``inv_tag[7:0]``, ``inv_guest[3:0]``,
  ``inv_requester[15:0]``, ``inv_pasid_valid``, ``inv_pasid[19:0]``,
  ``inv_page[51:0]``, ``inv_size[5:0]``; ``icpl_valid``, ``icpl_itags[31:0]``.
  Out: ``pass_valid``, ``pass_ready``, ``pass_item[127:0]`` (translation
  completions); ``side_valid``, ``side_ready``, ``side_item[127:0]``,
  ``side_after[9:0]`` (page group responses and invalidation requests);
  ``mark_*``; ``cmd_done_valid``, ``cmd_done_tag[7:0]``; ``itag_unknown``
  (pulse).
  Each output has its own register. A passed or released message goes out
  on the one of its kind, in the order in which the fence takes it, and a
  release waits while that register is full. ``side_after`` is a 10-bit
  count of the completions that entered the ``pass_*`` register before the
  message was taken. For an invalidation request it is the number of
  completions that egress must send first. For a page group response it
  carries the same count and is not used.
  ``cpl_ready`` is low while ``pass_*`` is full, ``pgr_ready`` and
  ``inv_ready`` while ``side_*`` is full, and all three while the store is
  full or a release waits. An invalidation completion is taken in any cycle
  beside that action, and it also clears its bit in a hold vector written in
  the same cycle.

``prq_cpl_queue``
  Completion store (2 x ``fakeram_256x64``, 256 x 128) as a FIFO between an
  input stage and an output stage of two entries each in flops. In:
  ``pass_*``; ``pass_ready`` is low while the input stage is full. Out:
  ``txq_valid``, ``txq_ready``, ``txq_item[127:0]``.
  Strict order: a completion bypasses the store only when the store, a read
  in flight and the input stage ahead of it are empty and the output stage
  has room, and then reaches ``txq_*`` one cycle after ``pass_*``. The store
  does at most one access in any cycle. It reads when it holds items and the
  output stage has room for that read and for the one in flight. It writes
  the oldest input item that cannot go to the output stage in a cycle with no
  read. While the last item of the store is being read, the input item waits
  one cycle and then goes straight to the output stage. Reads come first, so
  the input stage fills and holds the fence back until a backlog clears, even
  while completions keep arriving.

``prq_egress``
  Registers the TX beat. Top ports ``tx_*``. In: ``txq_*``; ``side_*``, into
  a 4-entry FIFO in flops (``side_ready`` is low when it is full).
  A 10-bit count of the completions taken from ``txq_*`` runs beside the
  FIFO. The head side item is eligible when it is a page group response, or
  an invalidation request whose ``side_after`` the count has reached (the
  count minus ``side_after``, modulo 1024, is below 512). The beat register
  takes one item per cycle and alternates between the eligible side head and
  ``txq_*`` when both wait. An invalidation request therefore follows every
  completion that passed the fence before it, by the count, and every page
  group response that did, by the FIFO. Later completions may overtake it.

``prq_cmd``
  Command skid buffer and decode. Top ports ``cmd_valid``, ``cmd_ready``,
  ``cmd_data``. Out: ``inv_*`` to the fence; ``grsp_valid``, ``grsp_ready``,
  ``grsp_guest[3:0]``, ``grsp_requester[15:0]``, ``grsp_group[8:0]``,
  ``grsp_code[3:0]`` to the group tracker; ``cmd_unknown`` (pulse).

``prq_group_tracker``
  Row state in 256 x 2 flops (free, open, closed, owed), a lost bit per row,
  the open-group memory (2 x ``fakeram7_256x34``: 29-bit group key, PASID
  valid, PASID, 18 zero bits) and 8 lost-group entries in flops.
  In: ``preq_*``, ``grsp_*``. Out: ``enq_valid`` (pulse), ``enq_queue[3:0]``,
  ``enq_desc[127:0]``; in ``queue_full[15:0]``; out ``overflow_set[15:0]``
  (pulse per queue); out ``pgr_*`` to the fence; ``rsp_dropped`` (pulse).
  Row of a group: guest ^ requester[7:0] ^ requester[15:8] ^ group[7:0] ^
  {group[8], 7'b0}, with guest zero-extended.

``prq_queue_store``
  16 queues of 64 descriptors in 4 pairs of 2 x ``fakeram_256x64``. Queue
  *q* uses pairs 0 and 1 when q < 8, else 2 and 3; even slots in the first
  pair of the two, odd slots in the second; row {q[2:0], slot[5:1]}. Write
  and read pointers per queue (7 bits). In ``enq_*``. Out
  ``queue_full[15:0]``, ``queue_count`` (16 x 7 bits). Read port for the
  drain: ``deq_valid`` (pulse), ``deq_queue[3:0]``, ``deq_two`` (take two
  descriptors); data ``deq_data_lo[127:0]`` (the oldest) and
  ``deq_data_hi[127:0]`` (the next) valid in the next cycle. The two halves
  may come from different rows, because each pair has its own address.

``prq_drain``
  Picks queues round robin; writes one or two descriptors per beat at the
  ring tail while the ring has space; advances the tail; writes the MSI at
  the end of each burst. A queue whose descriptor writes are still on their
  way to the write port keeps its place in the round robin, and its turn
  waits until ``Q_TAIL`` holds their last tail, except for the queue of the
  last turn, which starts from the tail that the drain issued. Top ports
  ``mem_wr_*``. Reads the queue registers from ``prq_regs`` as wide buses
  and returns ``tail_wr_valid``, ``tail_wr_queue[3:0]``,
  ``tail_wr_value[14:0]``.

``prq_regs``
  Register file in the core domain. Core-side request from the bridge:
  ``creg_req`` (pulse), ``creg_write``, ``creg_addr[9:0]``,
  ``creg_wdata[31:0]``; ``creg_ack`` (pulse), ``creg_rdata[31:0]`` (held
  until the next request). Counter pulses from the units.

``prq_reg_bridge``
  ``reg_clk`` front end and the handshake crossing, with ``prq_sync`` on the
  request level and the restart level into ``clk``, and on the done level
  and the restart acknowledge into ``reg_clk``. Address and data cross as
  held words qualified by the synchronized levels. A core reset leaves the
  done level and the two synchronizers into ``clk`` as they are (Mizzen-PRQ
  specification, section Clocking and resets).
  Its clock gates sit in both domains, and ``scan_en`` is their test enable
  in each.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - wraps
     - ports
   * - ``prq_sram_256x64``
     - ``fakeram_256x64``
     - ``clk``, ``scan_en``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
   * - ``prq_sram_256x32``
     - ``fakeram7_256x32``
     - as above, 32 bits
   * - ``prq_sram_256x34``
     - ``fakeram7_256x34``
     - as above, 34 bits
   * - ``prq_rf_64x64``
     - ``fakeregfile_64x64``
     - ``clk``, ``scan_en``, ``re``, ``raddr[5:0]``, ``rdata[63:0]``, ``we``, ``waddr[5:0]``, ``wdata[63:0]``
   * - ``prq_clock_gate``
     - ``ICGx2_ASAP7_75t_L``
     - ``clk``, ``enable``, ``scan_en``, ``gclk``
   * - ``prq_sync``
     - two flops
     - ``clk``, ``rst``, ``d``, ``q``
   * - ``prq_reset_sync``
     - two flops
     - ``clk``, ``rst_n_in``, ``rst_out`` (active high)

An SRAM wrapper holds chip enable low while ``scan_en`` is high. A read
returns data in the next cycle; the data is valid for that one cycle only.

A clock gate passes the edges of ``clk`` in the cycles for which
``enable``, latched while ``clk`` is low, is high, and every edge while
``scan_en`` is high. The units gate their register banks through it, as
Mizzen-PRQ specification, section Clock gating, lists.
