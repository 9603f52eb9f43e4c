==================
Interface
==================

Ports
=====

rcc_top
-------

All ports are on the south edge at the spine.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - port
     - dir
     - width
     - notes
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous, active low, synchronized inside
   * - ``host_cfg_valid``, ``host_cfg_last``
     - in
     - 1
     - configuration stream, ``last`` on the final word of a packet
   * - ``host_cfg_ready``
     - out
     - 1
     - a register taken low by the reset, two-entry skid buffer behind it
   * - ``host_cfg_data``
     - in
     - 64
     -
   * - ``host_evt_valid``
     - out
     - 1
     - records and read responses
   * - ``host_evt_ready``
     - in
     - 1
     - drives the output stage directly
   * - ``host_evt_data``
     - out
     - 128
     - event record
   * - ``scan_en``
     - in
     - 1
     - 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - top chains

rcc_tile
--------

All ports are on the spine-facing edge, in the order of the specification's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - port
     - dir
     - width
     - notes
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous, active low, registered at the port
   * - ``tile_id``
     - in
     - 2
     - tied at the top (0 to 3 for links 0 to 3)
   * - ``rx0_valid``, ``rx0_sop``, ``rx0_eop``
     - in
     - 1
     - direction 0, no back-pressure
   * - ``rx0_data``
     - in
     - 256
     - byte 0 of the packet in ``[255:248]``
   * - ``rx1_valid``, ``rx1_sop``, ``rx1_eop``, ``rx1_data``
     - in
     - 1, 256
     - direction 1, alike
   * - ``timestamp``
     - in
     - 32
     - tick count from the top
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1
     - configuration access
   * - ``cfg_ready``
     - out
     - 1
     - a register taken low by the reset, two-entry skid buffer behind it
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 16, 64
     -
   * - ``cfg_clearing``
     - out
     - 1
     - 1 in reset and until the context clear ends
   * - ``evt_valid``, ``evt_data``
     - out
     - 1, 128
     - records and read responses
   * - ``evt_ready``
     - in
     - 1
     - drives the output stage directly
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - tile chains

hdr_rx_phy
----------

The PHY is 160 x 45 um. Its signal pins are on the south edge on M5 and M7, west to east: channels 0 and 1, channels 4 and 5, ``clk`` and the register pins, channels 6 and 7, channels 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - pin
     - dir
     - width
     - notes
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - from the top reset pipeline
   * - ``reg_valid``, ``reg_write``
     - in
     - 1
     - one-cycle pulse per access
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 8, 32
     -
   * - ``reg_rvalid``
     - out
     - 1
     - one cycle, 1 to 8 cycles after a read's ``reg_valid``
   * - ``reg_rdata``
     - out
     - 32
     - valid with ``reg_rvalid``
   * - ``chN_valid``, ``chN_sop``, ``chN_eop`` (N = 0 to 7)
     - out
     - 1
     - low in reset
   * - ``chN_data``
     - out
     - 256
     -
   * - ``VDD``, ``VSS``, ``VDDA``, ``VSSA``
     - inout
     -
     - M9 straps, at most 2 um wide

Pin timing: outputs valid 420 ps after ``clk`` at SS and held 80 ps at FF; inputs need 450 ps of setup at SS and 50 ps of hold at FF.

Receive streams
===============

A word is taken when ``valid`` is high. A packet starts at a word with ``sop`` and ends at a word with ``eop`` (one word may carry both). Word w holds bytes 32w to 32w + 31. An SOP in the cycle after an accepted SOP on the same channel is dropped and counted (``drop_sop``). It ends the open packet, whose header, if incomplete, is cut short, and its own words are ignored until the next accepted SOP. Words outside a packet are ignored.

Header layout
-------------

LRH is bytes 0 to 7, LNH is byte 1 bits [1:0]. With LNH 2 the BTH starts at byte 8, with LNH 3 the GRH takes bytes 8 to 47 and the BTH starts at byte 48. LNH 0 and 1 are raw packets, counted as untracked. The BTH (12 bytes) holds the opcode (byte 0), flags, P_Key (2 bytes), a reserved byte, DestQP (3 bytes), the A byte and the PSN (3 bytes). After it come RETH (16 bytes, DMA length in its last 4) for opcodes 0x06, 0x0A, 0x0B, 0x0C, AtomicETH (28 bytes) for 0x13, 0x14, and AETH (syndrome 1 byte, MSN 3 bytes) for 0x0D, 0x0F, 0x10, 0x11, 0x12.

A header is complete at the word holding its last header byte, or at EOP if that comes first, in which case it is cut short. Headers are classified in this order:

#. LNH 0 or 1: untracked.
#. Opcode present and its bits [7:5] not 000: untracked.
#. Cut short, or opcode 0x15 or 0x18 to 0x1F: MALFORMED record, no context update.
#. DestQP[23:8] differs from the direction's QPN base, or the map entry of DestQP[7:0] is invalid: untracked.
#. Otherwise tracked, with index = map entry. A request (0x00 to 0x0C, 0x13, 0x14, 0x16, 0x17) is checked by the responder rules on context (index XOR 1), a response (0x0D to 0x12) by the requester rules on context (index).

A MALFORMED record carries the fields the header holds, 0 for those it lacks, and the map index only when the header holds its DestQP, the entry is valid and the base matches (else 0). Its ``npsn`` field is 0, and the header is counted in neither ``hdr_checked`` nor ``untracked``. It takes a slot like any header.

QP map and connections
----------------------

The host registers a connection as a pair of contexts 2k and 2k+1 and writes the map entry of each end in the direction that carries packets to it (end A: index 2k, end B: index 2k+1). Context i holds the request stream that QP i originates, with its requester state and its peer's responder state, so both directions of a link reach one context.

Context
=======

.. list-table:: Context (192 bits, three 64-bit lanes, lane L in bank macro L)
   :header-rows: 1
   :widths: 12 18 70

   * - lane
     - bits
     - field
   * - 0
     - [63]
     - ``en``
   * - 0
     - [62:58]
     - ``tmo_code``
   * - 0
     - [57:55]
     - ``rnr_limit`` (7 = unlimited)
   * - 0
     - [54:52]
     - ``rnr_count``
   * - 0
     - [51]
     - ``rtx_pend``
   * - 0
     - [50]
     - ``in_msg``
   * - 0
     - [49]
     - ``rd_pend``
   * - 0
     - [48]
     - ``tmo_flagged``
   * - 0
     - [47:24]
     - ``npsn``
   * - 0
     - [23:0]
     - ``una``
   * - 1
     - [63:40]
     - ``msn``
   * - 1
     - [39:16]
     - ``rtx_psn``
   * - 1
     - [15]
     - ``goback``
   * - 1
     - [14]
     - ``nak_goback``
   * - 1
     - [13:0]
     - reserved
   * - 2
     - [63:32]
     - ``sent_tick``
   * - 2
     - [31:8]
     - ``rd_psn``
   * - 2
     - [7:0]
     - reserved

Reserved bits are written as 0 by the host. They are stored as written and never changed by a check. The clear sets every bit to 0.

Checking rules
==============

PSNs compare mod 2^24: a is ahead of b when (a - b) mod 2^24 lies in [1, 2^23), and behind b when b is ahead of a. Each slot updates at most one context and gives at most one record. A context with ``en`` = 0 is neither checked nor updated, and the header is counted as untracked. Otherwise the header is counted in ``hdr_checked0`` or ``hdr_checked1`` by its direction.

Requests (responder rules)
--------------------------

A request with PSN p consumes N PSNs: 1, or for a READ request (0x0C) max(1, ceil(DMA length / PMTU)) mod 2^24, with PMTU = 128 << PMTU code.

* p == ``npsn`` (new): ``npsn`` := p + N, ``goback`` := 0. The opcode order is checked: First (0x00, 0x06) needs ``!in_msg``, Middle and Last (0x01 to 0x03, 0x07 to 0x09, 0x16) need ``in_msg``, Only (0x04, 0x05, 0x0A, 0x0B, 0x17), READ (0x0C) and atomics (0x13, 0x14) need ``!in_msg``; a miss gives OPSEQ. ``in_msg`` := 1 after First or Middle, else 0. ``msn`` += 1 on Last, Only, READ and atomics. If ``una`` == ``npsn`` before the update, ``sent_tick`` := timestamp and ``tmo_flagged`` := 0. A READ with ``!rd_pend`` sets ``rd_pend`` := 1 and ``rd_psn`` := p.
* p ahead of ``npsn``: REQ_GAP, then the same updates as a new request from p. The opcode order is not checked, because the lost packets make it meaningless.
* any other p (duplicate): counted in ``dup_req``, no record unless below, ``goback`` := 1. If ``rtx_pend``, p == ``rtx_psn`` clears ``rtx_pend``, p ahead of ``rtx_psn`` clears ``rtx_pend`` and gives RTX_BAD unless ``nak_goback`` (the requester was already going back when the NAK passed, so its retransmission need not restart at the NAKed PSN), and any other p is an older copy that changes neither. Every duplicate sets ``sent_tick`` := timestamp and ``tmo_flagged`` := 0.

Responses (requester rules)
---------------------------

For a response with PSN p, let d = (p - ``una``) mod 2^24 and n = (``npsn`` - ``una``) mod 2^24.

* d >= n and ``una`` ahead of p or p == ``una`` - 1: duplicate, counted in ``dup_rsp``, no record, no update.
* a sequence-error or RNR NAK (0x11, s[7:5] = 011 with s[4:0] = 0, or s[7:5] = 001) with p == ``una`` while ``rtx_pend`` and p == ``rtx_psn``: a repeated NAK, counted in ``dup_rsp``, no record, no update.
* d >= n otherwise: ACK_UNSENT, no update.
* d < n: the response is applied by opcode and syndrome s (AETH), MSN m:

  - ACK (0x11, s[7:5] = 000): if ``rd_pend`` and p is not behind ``rd_psn``, ACK_READ and no update. Else ``una`` := p + 1, ``rnr_count`` := 0, and MSN_BAD if m is ahead of ``msn`` (``una`` still updated).
  - sequence-error NAK (0x11, s = 011 00000): ``una`` := p, ``rtx_pend`` := 1, ``rtx_psn`` := p, ``nak_goback`` := ``goback``, ``rnr_count`` := 0.
  - RNR NAK (0x11, s[7:5] = 001): ``una`` := p, ``rtx_pend`` := 1, ``rtx_psn`` := p, ``nak_goback`` := ``goback``. If ``rnr_limit`` != 7 and ``rnr_count`` == ``rnr_limit``, RNR_RETRY, else ``rnr_count`` += 1.
  - other NAK (0x11, s[7:5] = 011, s[4:0] != 0): NAK_FATAL, ``una`` := p.
  - other syndromes of 0x11: MALFORMED, no update.
  - READ response First or Middle (0x0D, 0x0E): ``una`` := p. Last or Only (0x0F, 0x10) and atomic ACK (0x12): ``una`` := p + 1.

  If ``rd_pend`` and the new ``una`` is ahead of ``rd_psn``, ``rd_pend`` := 0. If ``rtx_pend`` and the new ``una`` is ahead of ``rtx_psn``, ``rtx_pend`` := 0, because the retransmission has then been acknowledged. When ``una`` has advanced (new ``una`` ahead of old) and ``una`` != ``npsn``, ``sent_tick`` := timestamp and ``tmo_flagged`` := 0.

Timeouts
--------

A scanner slot on context j (j from 0 to 255, cyclic, bank j[7]) gives TIMEOUT and sets ``tmo_flagged`` when ``en``, ``una`` != ``npsn``, ``tmo_code`` c != 0, ``!tmo_flagged``, c + ``TMO_SHIFT`` < 32 and (timestamp - ``sent_tick``) mod 2^32 >= 2^(c + ``TMO_SHIFT``). The timestamp a slot uses is the value at the ``timestamp`` port in its I cycle.

Event record
============

.. list-table:: Common fields
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [127:124]
     - kind: 1 violation, 2 register read data, 3 error
   * - [123:122]
     - tile id (0 for top and PHY records)

.. list-table:: Violation (kind 1)
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [121]
     - lost: records were dropped between the previous record and this one
   * - [120]
     - direction (0 for TIMEOUT)
   * - [119:116]
     - class
   * - [115:107]
     - context index
   * - [106:83]
     - packet PSN (``una`` for TIMEOUT)
   * - [82:59]
     - ``npsn`` before the update
   * - [58:51]
     - opcode (0 for TIMEOUT)
   * - [50:43]
     - AETH syndrome, 0 when none
   * - [42:32]
     - 0
   * - [31:0]
     - timestamp used by the slot

.. list-table:: Read data and error (kinds 2 and 3)
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [121:120]
     - source: 0 tile, 1 top, 2 PHY
   * - [119:104]
     - register address
   * - [103:64]
     - 0
   * - [63:0]
     - read data (PHY data zero-extended, 0 for an error)

.. list-table:: Classes and counters
   :header-rows: 1
   :widths: 10 30 60

   * - class
     - name
     - case
   * - 1
     - REQ_GAP
     - request PSNs skipped
   * - 2
     - OPSEQ
     - opcode out of message order
   * - 3
     - RTX_BAD
     - retransmission does not start at the NAKed PSN
   * - 4
     - ACK_UNSENT
     - response for a PSN not sent
   * - 5
     - ACK_READ
     - ACK covering an outstanding READ
   * - 6
     - MSN_BAD
     - MSN ahead of the responder's
   * - 7
     - RNR_RETRY
     - RNR retry count exceeded
   * - 8
     - NAK_FATAL
     - remote error NAK
   * - 9
     - TIMEOUT
     - ACK timeout expired
   * - 10
     - MALFORMED
     - header cut short, undefined RC opcode or syndrome

Configuration
=============

Host packets
------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - word
     - bits
     - field
   * - 0
     - [63:60]
     - op: 1 write, 2 read
   * - 0
     - [59:57]
     - target: 0 to 3 tile, 4 top, 5 PHY
   * - 0
     - [56:16]
     - 0, not checked
   * - 0
     - [15:0]
     - address
   * - 1
     - [63:0]
     - write data (writes only)

A read is one word and a write two. A packet with another op, target 6 or 7, or another length is discarded and counted in ``BAD_PACKET``. Packets are decoded in order, and a bad packet is counted only once every packet before it has been performed. The decoder passes tile accesses to ``cfg_`` of the target tile. For the PHY, address bits [15:8] must be 0 and write data is ``[31:0]``. A top or PHY read occupies the decoder until it is answered: a PHY read not answered within 28 cycles of the PHY's ``reg_valid`` gives an error record, and a late ``reg_rvalid`` is ignored.

Tile registers
--------------

Registers are 64 bits, unused bits read 0 and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - address
     - access
     - content
   * - 0x0000 ID
     - RO
     - [1:0] tile id, [25:16] QP count (256)
   * - 0x0001 QPN_BASE
     - RW
     - [15:0] direction 0, [31:16] direction 1; reset 0
   * - 0x0002 PARAM
     - RW
     - [2:0] PMTU code, reset 3 (1024); [9:8] TMO_SHIFT, reset 2. PMTU code 0 acts as 1 and 6, 7 as 5; TMO_SHIFT 3 acts as 2
   * - 0x0003 STATUS
     - RO
     - [0] clearing
   * - 0x0010 to 0x0019
     - counter
     - class 1 to 10 (0x0010 + class - 1), every event including dropped records
   * - 0x001A, 0x001B
     - counter
     - ``hdr_checked0``, ``hdr_checked1``
   * - 0x001C
     - counter
     - ``untracked``
   * - 0x001D, 0x001E
     - counter
     - ``dup_req``, ``dup_rsp``
   * - 0x001F
     - counter
     - ``drop_sop``
   * - 0x0020
     - counter
     - ``drop_clear``
   * - 0x0021
     - counter
     - ``lost_records``
   * - 0x0100 to 0x01FF
     - RW
     - direction 0 map entry DestQP[7:0]: [8] valid, [7:0] index; reset invalid; an invalid entry reads as 0
   * - 0x0200 to 0x02FF
     - RW
     - direction 1 map
   * - 0x8000 to 0x80FF, 0x9000 to 0x90FF, 0xA000 to 0xA0FF
     - RW
     - context lane 0, 1, 2 of index [7:0]; a write replaces the whole lane

Counters are 32 bits in [31:0], saturate at 2^32 - 1, and are cleared by any write. A read at any other address gives an error record, and a write there is ignored. Counters of the directions and channels are summed. The host writes lane 0 (with ``en``) last when it sets up a context.

Top registers (target 4)
------------------------

Registers are 64 bits, unused bits read 0 and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - address
     - access
     - content
   * - 0x0000 ID
     - RO
     - [7:0] tile count (4), [25:16] QP count per tile (256)
   * - 0x0001 SOFT_RESET
     - RW
     - [3:0], 1 holds that tile in reset; reset 0; a read returns [3:0] as written
   * - 0x0002 TICK_DIV
     - RW
     - [15:0], a tick every N cycles, 0 acts as 1; reset 3482; a write keeps the divider's count, so the next tick comes N cycles after the previous one, or in the next cycle if N cycles have already passed, and every later tick N cycles after the one before
   * - 0x0003 TIME
     - RO
     - [31:0] time stamp
   * - 0x0004 BAD_PACKET
     - counter
     - discarded host packets
   * - 0x0005 DISCARDED
     - counter
     - writes the decoder completed itself
   * - 0x0006 ERRORS
     - counter
     - error records made by the decoder

Top counters behave as tile counters. Other top addresses answer a read with an error record and ignore a write.

A write that sets a ``SOFT_RESET`` bit resets that tile at once, unless the tile has accepted reads (``cfg_valid`` and ``cfg_ready`` with ``cfg_write`` at 0) whose answers the merger has not yet taken from it (``evt_valid`` and ``evt_ready`` on a record of kind 2 or 3). The decoder then holds the tile's reset and asserts it once every such answer has been taken, so those reads are answered by the tile as usual. From the write on, the decoder completes every new access to the tile as for a tile in reset. A write that clears the bit before the held reset is asserted cancels it, and the tile is never reset.

PHY registers (target 5)
------------------------

The decoder interprets no PHY register. A write pulses ``reg_valid`` with ``reg_write``, a read pulses ``reg_valid`` and waits for ``reg_rvalid``. The behavioural model holds 256 read/write registers of 32 bits, reset 0, with its read latency set by the bench package.

Ordering and collisions
=======================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests that meet
     - outcome
   * - both directions on one context
     - applied in slot order (direction 0 even cycles, direction 1 odd), the later slot seeing the earlier update through forwarding
   * - two headers of one direction on one context
     - applied in arrival order
   * - configuration context access and a header on one context
     - slot order; the access takes only idle slots, a read returns the lane after every earlier slot, a write holds for every later slot
   * - configuration access and scanner for an idle slot
     - the configuration access goes first
   * - map or register write and headers in flight
     - a write taken at ``cfg_`` in cycle T into an empty skid buffer is performed in cycle P = T + 1, later behind queued accesses. A map or ``QPN_BASE`` write holds for every header whose I stage is in P + 1 or later, a ``PARAM`` write for every header whose I stage is in P or later and every scanner slot whose I stage is in P - 1 or later; earlier headers and slots see the old value. A header's record leaves at ``evt_`` 5 cycles after its I stage while ``evt_ready`` is high.
   * - read response and violation record at ``evt_``
     - records first; a response that has waited 16 cycles goes next; with an empty FIFO it goes at once
   * - two reads at one tile's response buffer
     - the buffer is reserved when a read is accepted and released when its response transfers on ``evt_``; a second read waits at the head of the ``cfg_`` skid buffer, with accesses behind it, so both are answered in order
   * - record FIFO full (eight records at the start of the cycle)
     - the new record is dropped, even if one leaves the FIFO in that cycle, and counted in ``lost_records`` and its class counter; the next record written has lost = 1. The tile holds at most nine records with its output stage.
   * - two or more sources at the merger
     - round-robin over tiles 0 to 3 and the decoder, the priority starting after the last source served; each source's records stay in order, order between sources is free
   * - two top or PHY reads
     - one at a time in the decoder, in packet order
   * - counter increment with a read
     - the read returns the value before the increment
   * - counter increment with a write
     - the write wins, the counter is 0
   * - any access to a tile whose ``SOFT_RESET`` bit is set (top)
     - completed by the decoder: a write discarded and counted in ``DISCARDED``, a read answered with an error record (kind 3, source 0, that tile's id) and counted in ``ERRORS``
   * - context access to a clearing tile (top)
     - completed by the decoder in the same way. This holds for every access at 0x8000 to 0xFFFF, the unmapped addresses among them, which then give the decoder's error record, counted in ``ERRORS``, rather than the tile's. The decoder treats a tile as clearing from a write that sets its ``SOFT_RESET`` bit (and from top reset) until it has seen ``cfg_clearing`` high and then low, or until a write clears the bit of a held reset that was never asserted
   * - map or register access to a clearing tile (top)
     - passed to the tile and performed
   * - access to a tile in reset (tile level)
     - not accepted, ``cfg_ready`` is low in every reset cycle, the first one included
   * - context access during the clear (tile level)
     - accepted, waits at the head of the skid buffer until the clear ends, then performed, so it is never overwritten by the clear
   * - map or register access during the clear (tile level)
     - performed
   * - header during reset
     - ignored, not counted
   * - header during the clear
     - dropped and counted in ``drop_clear`` when ``cfg_clearing`` is high in the cycle after its last header word is at the rx port
   * - records and responses at a tile reset
     - those still in the tile are discarded, those in the merger are delivered, so the host sees a prefix of the tile's records
   * - read accepted by a tile before a write that sets its ``SOFT_RESET`` bit (top)
     - answered by the tile; the tile's reset is held until the merger has taken every such answer, and a write that clears the bit in the meantime cancels it

Latency and rate are specified in the specification (Latency, Throughput). Each tile answers its reads in order, as does the decoder. The bench runs are listed in the design review (Test plan).
