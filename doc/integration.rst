Mizzen-PRQ integration notes
============================

Mizzen-PRQ sits between the host bridge of one CXL root port and the IOMMU
core, and the die carries eight instances, one per root port. Its south
edge abuts the IOMMU core. This document gives the rules that the host
bridge, the IOMMU core, the register master and software must keep. The
ports, formats and registers are specified in Mizzen-PRQ interface, and the
block itself in Mizzen-PRQ specification.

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
  it holds back. The block accepts invalidation completions whatever the
  state of its walks, records and fenced-response store. An invalidation
  completion held in the host bridge behind a translation request that
  cannot be forwarded, because 256 are outstanding, deadlocks the block
  when the fence holds completions of those 256.
* It keeps at most 256 translation requests outstanding in the block. A
  translation request is outstanding from its RX beat to its completion on
  TX. The block has 256 request records and does not check this count.
* It keeps at most 256 page requests outstanding in the block.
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
* It keeps at most 16 invalidations pending. An invalidation is pending from
  its command transfer to the ``cmd_done_valid`` pulse that returns its tag
  on ``cmd_done_tag``.
* It answers every walk request exactly once, with the walk ID of the
  request, and returns one ``walk_req_credit`` pulse per request that it
  takes. The block starts with 8 walk request credits and the walker with 4
  walk response credits.
* It takes every ``mem_wr_valid`` beat in order. An MSI write follows the
  descriptor writes of its queue's turn.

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
front end. After a register reset the front end takes no request until the
core side of the crossing is idle, so an access cut by the reset completes
once on the core side and is not repeated. The master must not start an
access while ``reg_rst_n`` is low.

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

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - relation
   * - ``clk``
     - 900 MHz in functional mode, 100 MHz in scan shift
     - core clock
   * - ``reg_clk``
     - 250 MHz in functional mode, 100 MHz in scan shift
     - asynchronous to ``clk``
   * - ``rst_n``
     - --
     - asserted asynchronously, released through a two-flop synchronizer on
       ``clk``
   * - ``reg_rst_n``
     - --
     - asserted asynchronously, released through a two-flop synchronizer on
       ``reg_clk``

Each reset can be asserted alone. While ``rst_n`` is low, ``rx_ready``,
``cmd_ready``, ``tx_valid``, ``walk_req_valid`` and ``mem_wr_valid`` are
low. While ``reg_rst_n`` is low, ``reg_ack`` is low. Scan shift runs with
``scan_en`` high and both clocks driven by the tester. ``scan_en`` must be
low in functional mode.

Placement
---------

Every port is on the south edge of the block, on M3 and M5, and the block's
south edge abuts the IOMMU core. The pin order along the edge follows the
IOMMU core's frozen bit order and is given in Mizzen-PRQ interface, section
Pin order. M8 and M9 carry power into the block from the die's bumps.
