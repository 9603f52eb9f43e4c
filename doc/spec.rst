=====================================
bisbeeite-rcc specification
=====================================

Design
======

bisbeeite-rcc is the reliable-connection (RC) retransmission checker of an InfiniBand HDR analyzer. It taps four HDR100 links through one receive PHY macro (``hdr_rx_phy``) and checks the RC rules of every tracked queue pair (QP) on both directions of each link. It is built in ASAP7 at 850 MHz as two levels: the checker tile ``rcc_tile``, hardened once and placed four times (``u_tile_nw``, ``u_tile_ne``, ``u_tile_sw``, ``u_tile_se`` for links 0 to 3), and the top ``rcc_top``, which holds the PHY (``u_phy``), the spine, the configuration decoder and the event merger.

Each tile keeps 256 contexts of 192 bits in six ``fakeregfile_128x64`` macros (24 in the design). Headers are extracted from the two receive streams of its link, checked against their context in a four-stage read-modify-write pipeline, and every violation leaves as a 128-bit record. Ports, registers, record formats and the checking rules are given in the interface document. This document describes how the design meets them.

Clocking
========

There is one clock, ``clk``, at 850 MHz (period 1.176 ns), with no asynchronous domain. The PHY retimes its eight channels into ``clk`` and its own clock pin is fed from the core tree. The mode ``func`` runs at 1.176 ns and the mode ``shift`` at 10 ns (100 MHz) with ``scan_en`` at 1. The PHY clock pin hangs on the register tree, never on a macro tree, because the stock tree clocks macros early and the 2,072 S1 inputs would then need hold buffers (see PHY clock window).

The tile's tree is built for its registers and clock gates alone. Its six SRAM clock pins are taken off ``clk`` before the tree is built and hung afterwards on one buffer each, driven from the parent of the nearest ungated leaf, so that no SRAM is clocked through a gate or ahead of the flops. At the top the four tile pins and the PHY pin are likewise taken off the net. The tree runs from ``clk`` on the south edge; each tile gets its own buffer chain up the spine, clocked early by the tile's insertion delay as its timing view gives it (332 ps at SS on the routed tile), so that the tile's port registers line up with the top registers that face them, and the PHY pin hangs on the register tree about 100 ps after the S1 stations.

A scan input of an SDFH flop needs about 50 ps more hold than its neighbour's clock-to-output at FF, so nearly every short scan hop needs delay. Hold repair may use the HB delay cells, which give it with one cell a hop; they are barred elsewhere. A receive port that drives a single register needs about 120 ps of hold delay at FF, from its -70 ps budget, the uncertainty, the derates and its register's late place in the tile's tree. The tile's placement script therefore puts four HB4 delay cells (about 150 ps at FF) ahead of each such register before global placement, so that the placer makes room for them.

Reset
=====

``rst_n`` at the top is asynchronous. It enters the two-flop synchronizer ``rcc_sync`` (assertion and release both pass through it), so ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low for at least 4 cycles. The synchronized reset is registered once more before it reaches the top's logic, so with ``rst_n`` low in cycles X to Y - 1, as sampled at the clock edges, the top is in reset in cycles X + 3 to Y + 2. The synchronized reset is pipelined to the tiles and to the PHY. Every register uses a synchronous reset because ASAP7 has no scan flop with an asynchronous reset. A tile is in reset while the top reset or its ``SOFT_RESET`` bit is set, except that a soft reset first waits for the answers to reads that the tile has already accepted. Its ``rst_n`` port is synchronous, active low and registered at the port.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - top ``rst_n``
     - Resets every register of the top (decoder, ``SOFT_RESET`` to 0, ``TICK_DIV`` to 3482, top counters, time stamp to 0, merger and its skid buffers, spine station ``valid``, ``sop`` and ``eop``) and drives the reset of the PHY and of all four tiles. ``host_cfg_ready`` and ``host_evt_valid`` are low in every cycle in which the top is in reset, the first one included. Records in flight are lost. After release the decoder treats every tile as clearing until it has seen that tile's ``cfg_clearing`` low.
   * - tile soft reset (``SOFT_RESET[k]``)
     - Holds tile k alone in reset for as long as the bit is 1. The other tiles, the PHY and the top run on. If tile k has accepted reads whose answers the merger has not yet taken from it, the decoder asserts the reset only once every such answer has been taken, so those reads are answered as usual. A write that clears the bit before then cancels the reset, and the tile is never reset. Records still in tile k when the reset is asserted are discarded; records that have reached the merger are delivered. The decoder completes every access to tile k itself while the bit is set and every context access until the clear of tile k has ended.
   * - tile ``rst_n`` (tile level)
     - Returns every tile register to its reset value (QPN bases, ``PARAM``, QP maps invalid, counters 0), empties the header queues, record FIFO, response buffer and skid buffers, and resets the slot phase and the scanner index to 0. A low ``rst_n`` in cycle X puts the tile in reset in cycle X + 1. In reset the tile ignores ``rx0_`` and ``rx1_``, holds ``cfg_ready`` and ``evt_valid`` low and ``cfg_clearing`` high from its first reset cycle on, and counts nothing. After release it clears all contexts to zero in 128 cycles through the macros' write ports (both banks, one row per cycle). During the clear, headers are dropped and counted (``drop_clear``), no configuration context slot or scanner slot is issued, and register and map accesses are performed.

For each tile the decoder counts the reads that the tile has accepted (``cfg_valid`` and ``cfg_ready`` with ``cfg_write`` at 0) less the answers that the merger has taken from it (``evt_valid`` and ``evt_ready`` on a record of kind 2 or 3). At most three reads are open at one tile, two in its ``cfg_`` skid buffer and one that holds its response buffer, so the count has two bits. A tile's reset is asserted while its ``SOFT_RESET`` bit is set and its count is 0, so a tile with no open read is reset as soon as the bit is written. A held reset that is asserted in the cycle of the write that clears its bit lasts one cycle. An access that the decoder presents to the tile in that cycle waits at ``cfg_ready`` low and is taken by the tile after its reset, or completed by the decoder if it is a context access, since ``cfg_clearing`` is then high.

A packet whose SOP arrived during reset is ignored to its end. The outcome of every access that meets a reset or a clear is listed in the interface document (Ordering and collisions).

Tile
====

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - function
   * - header extractor (x2)
     - ``rcc_hdr_extract``
     - registers the port word, follows words 0 to 2 of a packet, extracts LRH, GRH, BTH, AETH, RETH and AtomicETH into a header record with a malformed flag, applies the SOP rule, two-entry record queue
   * - QP map (x2)
     - ``rcc_qp_map``
     - 256 entries of valid and 8-bit index in flops per direction, one read port with a registered address, used by the I stage in its own direction's cycles and by configuration reads in the other direction's; synthesis puts each row's index bits behind a clock gate
   * - slot scheduler
     - ``rcc_slot_sched``
     - even cycles to direction 0, odd cycles to direction 1; an idle slot goes to a configuration context access, else to the timeout scanner
   * - context pipeline
     - ``rcc_ctx_pipe``
     - read-modify-write of the 192-bit context in QPS / 128 banks of three lane macros (bank = index bits above 6, two banks at 256 QPs), W and W2 forward registers
   * - requester checker
     - ``rcc_req_check``
     - responses against the requester state
   * - responder checker
     - ``rcc_rsp_check``
     - requests against the responder state
   * - timeout scanner
     - ``rcc_timeout_scan``
     - one context per idle slot, cyclic over all contexts
   * - event unit
     - ``rcc_event``
     - counters, eight-entry record FIFO, one-entry response buffer, ``evt_`` output stage
   * - configuration
     - ``rcc_tile_cfg``
     - ``cfg_`` skid buffer, registers, map and context accesses, clear sequencer, ``cfg_clearing``

The macros sit behind ``rcc_ctx_ram``, clock gates behind ``rcc_clock_gate`` and the reset synchronizer behind ``rcc_sync``.

Pipeline
--------

A header word takes one cycle in the rx port register and one in the extractor, whose output register is the head of the record queue. A slot issued in cycle S then passes four stages.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - cycle
     - stage
     - work
   * - S
     - I
     - slot select, QP map read, read address to the three macros of one bank
   * - S+1
     - R
     - macro read data (218 ps typical plus a 10% derate for the typical-only view, an estimate), bank select, forward from W, else from W2
   * - S+2
     - C
     - forward from W, then the check and the context update in one cycle, result to W
   * - S+3
     - W
     - write the new context, write the record into the FIFO, W moves to W2

A slot that changes nothing writes nothing and forwards nothing. Configuration context accesses and scanner slots pass the same stages, so they are ordered with headers by slot.

QP map read
-----------

A map is read in the I stage, and its entry goes in the same cycle to the macros' read address and, for a configuration read, to the response that ``evt_data`` takes at the next edge. The 256-way select therefore starts at registers. Each map registers its read address one cycle ahead, decoded into two one-hot halves of 16 bits (address bits [7:4] select a group of 16 rows and bits [3:0] a row within every group), so that each select register drives 16 rows and no multiplexer lies in front of the select. The address is taken from the next state of its sources: the slot phase, the DestQP[7:0] of the map's own queue head in the cycle before its own direction's slot, and the address of the next head of the configuration skid buffer before the other direction's slot.

The configuration address follows ``cfg_addr`` whenever the skid buffer's head may be empty in the next cycle, without waiting for ``cfg_valid``, because ``cfg_valid`` arrives late and no map access reads the address of an empty head. In every cycle in which a lookup or a configuration read uses a map, its entry is therefore the one that the old address select on the current phase, queue head and skid buffer head would give, and the tile is cycle-exact at its ports. A map write takes effect at the end of its cycle, so a read of its entry in the same cycle returns the old entry and a read in any later cycle the new one.

The configuration response is not cut further. It would need the map's entry a cycle before the read is performed, when the map's one read port belongs to the lookup of its own direction, or a later answer at ``evt_``.

Context loop and forwarding
---------------------------

The slot of the other direction, one cycle later, must see this slot's new context in its C stage. That loop is the W register, a 2:1 forward mux on the context index and the checker logic, and it closes within one cycle. It is the critical path of the tile, which is why the checkers are single-cycle and were synthesized alone at SS first. Every other dependency is forwarded one cycle earlier, at R.

.. list-table:: Forwards seen by a slot issued in cycle S
   :header-rows: 1
   :widths: 22 26 52

   * - earlier slot
     - its result is in
     - taken by slot S at
   * - S-1 (other direction)
     - W in cycle S+2
     - C, from W
   * - S-2 (same direction)
     - W in cycle S+1
     - R, from W
   * - S-3
     - W2 in cycle S+1 (its macro write lands on the same edge as slot S's read)
     - R, from W2
   * - S-4 and older
     - macro
     - R, read data

At R, W has priority over W2 because it is newer, and the C forward overrides both. The read and write of one entry in one cycle is never relied on.

Latency
-------

Latency is counted from the cycle in which the last header word is at the tile's rx port to the cycle in which the record is valid at ``evt_``, with ``evt_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - rx port register
     - 1
   * - extractor output (queue head)
     - 1
   * - queue and slot phase
     - 0 to 2
   * - I, R, C, W (record in the FIFO the cycle after W)
     - 4
   * - ``evt_`` output stage
     - 1
   * - total
     - 7 to 9

The limit is 10. The queue wait of 2 is reached when a packet whose header ends in its third word is followed directly by a one-word packet, so two records of one direction are complete one cycle apart. Under the SOP rule the records of one direction come at most one ahead of one per two cycles, so the wait never grows beyond 2. A register read response sent ahead of a waiting record delays the records behind it by one cycle until the FIFO next runs empty (10 cycles, within the limit). Two such responses inside one run of back-to-back records would exceed the limit, and records back to back in every cycle occur only when every slot gives a violation.

A response is checked after its request when its last header word reaches the port at least 3 cycles after the request's, because the request's slot is issued no later than 4 cycles after its last word and the response's no earlier than 2.

Throughput
----------

Each direction gets one slot every two cycles: 850 MHz / 2 = 425 M headers/s. The requirement's 417 M/s is the rate of back-to-back ACKs at 100 Gb/s. An ACK is LRH (8), BTH (12), AETH (4), ICRC (4) and VCRC (2), 30 bytes or 240 bits, and 100 Gb/s / 240 bits = 416.7 M/s. Start and end delimiters and idles between packets only lower the rate, and line coding lies outside the 100 Gb/s data rate, so this is an upper bound. The margin is 2%. The SOP rule (one SOP in two cycles) is the same rate, so the header queues never overflow.

Timeout scanner and time base
-----------------------------

The scanner gets only idle slots, ahead of nothing but behind configuration context accesses. It visits one context per idle slot, cyclically over all 256. With one slot per cycle in the tile and a fraction ``load`` of slots taken by headers and configuration, the worst interval between visits of one context is 256 / (1 - load) cycles: 256 cycles (301 ns) idle, 512 cycles at load 0.5. At the link's top rate of 416.7 M/s in both directions 2% of slots stay idle, which gives about 13,000 cycles (15 us). A stream at one SOP every two cycles on both directions, above what a link can carry, takes every slot, and then the scanner stops (as do configuration context accesses) until the load falls.

The top divides ``clk`` by ``TICK_DIV`` into ticks. The reset value 3482 gives 4.0965 us per tick at 850 MHz, 0.01% above the 4.096 us of the ACK timeout unit. The 32-bit tick count wraps after about 17,592 s, above the largest timeout of 2^31 ticks. Because ``sent_tick`` is a tick count, a timeout is flagged between one tick early and the scanner's visit interval late relative to its threshold. The tile registers ``timestamp`` at its port, so every tile uses the count one cycle after the top. Codes whose threshold exponent reaches 32 are never flagged (codes 30 and 31 at the reset ``TMO_SHIFT``).

Top
===

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - function
   * - PHY
     - ``hdr_rx_phy``
     - black box with LEF, SS and FF Liberty, Verilog stub and model, GDS abstract and pin-only SPICE subcircuit
   * - spine stations
     - ``rcc_spine_stage``
     - two stages on each of the eight 259-bit buses, S1 in the band under the PHY, S2 in the spine beside the tile's receive ports, equal latency to all tiles; ``valid``, ``sop``, ``eop`` are plain flops with synchronous reset, only ``data`` is gated by ``valid``
   * - configuration decoder
     - ``rcc_cfg_decode``
     - host packets, top registers, PHY register port, tile ``cfg_`` ports, the count of each tile's open reads, the holding register for its own records
   * - event merger
     - ``rcc_evt_merge``
     - round-robin over the four tiles and the decoder, each behind a two-entry skid buffer, onto ``host_evt_``
   * - time base, reset
     - ``rcc_top_ctrl``
     - tick divider and time stamp, reset synchronizer, tile resets from ``SOFT_RESET``

Channels 2k and 2k+1 of the PHY feed link k (``rx0_`` and ``rx1_`` of tile k).

Floorplan
=========

The first estimates below were set again from the first synthesis and placement of each level (runs: First placement of the tile, rcc_top synthesis to placement). The congestion map of the first global route may set them once more.

Tile
----

The tile is portrait and is drawn as the west tile. The east tiles are its MY mirror. The six macros (8.36 x 33.6 um) form one column flush with the outer edge, in orientation MY so that their pins face the spine, with banks 0 and 1 alternating down the column by lane so that each lane's bank mux is local. The checkers and the context pipeline sit against the macro pins, the extractors against the receive ports, the event unit and configuration at the south end. Ports are on the spine-facing edge, north to south: ``rx0_``, ``rx1_``, ``clk``, ``timestamp``, ``cfg_``, ``evt_``, ``scan_``.

The column sets the height: 6 x 33.6 = 201.6 um plus gaps and edge margins of about 8 um, about 210 um. The width follows from the starting utilization of 56% (standard cells and macros over the core). The macros take 6 x 281 = 1,685 um2. The 26,000-cell estimate plus the QP maps (2 x 256 x 9 = 4,608 SDFH flops at 0.36 um2 and their read multiplexers) comes to about 5,700 um2 of cells. (1,685 + 5,700) / 0.56 = 13,200 um2, and over 210 um that is about 63 um. The first synthesis gave 5,059 um2 of standard cells (the QP maps with one clock gate per row and a single read port), so (1,685 + 5,059) / 0.56 = 12,047 um2 and the core is 57.1 x 210.9 um.

Top
---

.. list-table:: Die height (north to south)
   :header-rows: 1
   :widths: 70 30

   * - item
     - um
   * - PHY
     - 45
   * - halo
     - 5
   * - S1 band
     - 20
   * - north tile
     - 210
   * - channel between north and south tile
     - at most 8
   * - south tile
     - 210
   * - south margin (host pins)
     - 7
   * - total
     - about 505

The width is two tiles and the spine. With the estimated tile it was 2 x 63 + 78 = 204 um. With the synthesized tile the die is 192.3 x 501.9 um, with a spine of 78.0 um and a channel of 2.4 um between north and south tiles. The PHY (160 x 45 um) is centered on the north edge with a 5 um cell-free halo and no top-level signal over it on M1 to M7. The S1 stations sit under their own pins in the band. The tiles form two mirrored pairs, west (NW over SW) and east (NE over SE), with plain channels of at most 8 um between them. The event merger, configuration decoder and host ports are at the spine's south end.

The spine width follows from its load at the north tiles, where it carries the south pair's receive buses (1,036 bits), the north pair's before they turn in (1,036), the north pair's configuration and event ports (2 x 213) and the time stamp (32), about 2,500 signals on the vertical layers M3, M5 and M7. Those offer 27.8 + 20.8 + 15.6 = 64.2 tracks per um. Using half of them, with the rest left to the S2 stations' pin access, supply vias and the turns into the tiles, gives 2,500 / 32 = 78 um.

Tiles route on M1 to M6 with supply pins on M7. The top routes signals to M7 and reaches the tiles' M7 supply pins from M8. M8 and M9 carry only supply.

Timing budget
=============

Every tile port has a register except an incoming ``ready`` (``evt_ready``), which drives the output stage directly. The tile has one constraint set for all four placements, with every delay counted from the mean clock arrival at the tile's registers. Skew at the port registers is checked by sign-off. Uncertainty is 35 ps for setup and 10 ps for hold, with 5% OCV derates. The host ports have 530 ps input and 590 ps output delay.

A port group's budget is the time that the worst of the four placements takes outside the tile, with about 30 ps to spare for setup and 15 ps for hold, and the tile is closed to what is left of the period. The outside time of an input is its data arrival at the tile pin, of an output the delay from the pin to the capturing register, both from the tile's mean edge. They were measured by flat timing on the routed fourth build, whose tile was closed to half the period on every port. Groups whose outside time is well under half the period keep half the period.

.. list-table:: Tile port budgets in ``func`` (ps from the tile's mean clock arrival)
   :header-rows: 1
   :widths: 34 8 11 11 18 18

   * - ports
     - dir
     - max delay
     - min delay
     - outside at SS, worst
     - outside at FF, earliest
   * - ``rx0_*``, ``rx1_*``
     - in
     - 350
     - -70
     - 257 (SE)
     - -53 (NW)
   * - ``rst_n``, ``tile_id``, ``timestamp``
     - in
     - 588
     - 0
     - 409 (NE)
     - +41 (SW)
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 400
     - -25
     - 336 (NE)
     - -11 (SW)
   * - ``cfg_ready``
     - out
     - 850
     - 0
     - 815 (NW)
     - +20 (SE)
   * - ``cfg_clearing``
     - out
     - 820
     - 0
     - 783 (NE)
     - +71 (SW)
   * - ``evt_valid``, ``evt_data``
     - out
     - 700
     - -50
     - 671 (NE)
     - -36 (SE)
   * - ``evt_ready``
     - in
     - 588
     - 0
     - 275 (NW)
     - +52 (SE)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 588
     - 0
     - not judged
     - not judged

``cfg_ready``, ``cfg_clearing`` and the event records of a north tile run the spine's length, about 300 um, to the decoder and the merger at its south end, and the north tiles' registers are clocked about 60 ps after the top's mean at SS. These outputs therefore take most of the period outside and leave the tile 291, 321 and 441 ps for clock-to-output and its own wire, after uncertainty. The S2 stations stand beside the receive pins, and at FF some of them, like some of the decoder's configuration registers, are clocked far enough ahead of the tile's registers that new data reaches a tile pin up to 53 ps before the tile's mean edge. The tile holds its port registers' inputs for that long. The merger's skid registers that capture ``evt_data`` are clocked after the south tiles' mean edge at FF, so the tile holds ``evt_data`` for up to 50 ps after it.

The tile's own timing view gives the top the tile's real arcs, so a top repaired against it may use up the slack that the tile keeps at a pin and still meet flat setup and hold. The top's placement, clock tree, routes, ECO and slew repair therefore read a budget view of the tile instead, written with the own views from the routed tile. In it each budgeted arc is moved to its budget wherever that is tighter, counted from the tile's mean register clock latency at that corner and with 10 ps to spare: the setup constraints and the latest output delays at SS, the hold constraints and the earliest output delays at FF. The scan ports keep their own arcs. The top's final report, its sign-off and flat timing read the tile's own views.

In ``shift`` each side of every port gets half the period, 5,000 ps. The scan ports carry no data in ``func``, so their budget there is half the period and flat timing reports it without judging it.

PHY clock window
----------------

The PHY's outputs are valid 420 ps after its clock pin at SS and held 80 ps at FF. With D the PHY clock pin latency minus the S1 flops' latency:

* setup at SS: 1,176 - 35 (uncertainty) - 420 leaves 721 ps, and the SDFH setup time, the short wire to S1 and the derates take about 120 ps, so about 600 ps remain. Setup holds for D up to about +550 ps, keeping 50 ps.
* hold at FF: 80 ps less the 10 ps uncertainty, the SDFH hold time and the derates leaves about 35 ps, so hold needs D of at least -35 ps.

D must therefore lie between -35 and +550 ps at every corner. It is aimed at +100 ps, which gives 135 ps of hold margin against corner spread of the two trees while setup keeps 450 ps. A PHY pin 150 ps early would leave -115 ps of hold on 2,072 inputs, about 14,500 hold buffers. The PHY's ``reg_`` inputs (450 ps setup at SS, 50 ps hold at FF) are driven from registers in the band and need only a few hold buffers. The flat timing script reports the measured D at SS and FF after clock tree synthesis.

Power and IR drop
=================

Static IR drop is limited to 3% of 0.63 V per rail (18.9 mV), shared because the drops of the two levels add: 0.5% (3.2 mV) in the tile from its M7 pins to its cells, and 2.5% (15.8 mV) at the top from the bumps to the tile and PHY pins, at SS with each SRAM at 2.5 mW. The sources given to sign-off are the bump centres, never every strap.

The PHY draws 150 mA (94.5 mW) from VDD over its 160 x 45 um footprint (7,200 um2), a current density J = 20.8 uA/um2 (13 W/mm2). Fed from bumps south of the PHY through M9 (0.4 ohm/sq) with half of M9 given to VDD, the drop across the 45 um height is 0.15 A x 0.4 x 45 / (2 x 80) = 16.9 mV (2.7%), above the top's share, so the PHY's bumps land on its own M9 straps.

Each rail is then a square array of bumps at pitch p, each bump feeding a p x p area through one M9 strap of width w (at most 2 um, the kit's maximum) with the load spread along it. The drop at the end of the strap is J x p x p x (0.4 / w) x p / 8 = J x 0.4 x p^3 / (8 w). With w = 2 um, p = 30 um gives 14.1 mV (2.2%), nearly the whole top share, and p = 20 um gives 4.2 mV (0.66%).

The PHY's LEF has eight M9 straps 1.8 um wide and 20 um apart: VDD at 10, 50 and 130 um from its west edge, VSS at 30, 70 and 150 um, VDDA at 90 um and VSSA at 110 um. Each VDD strap therefore carries a third of the 150 mA, 1.11 mA for each um of its 45 um length, through r = 0.4 / 1.8 = 0.22 ohm per um. A bump on the strap feeds an arm of length L on either side, whose far end drops by 1.11 mA/um x r x L^2 / 2. Two bumps per strap (12.5 and 32.5 um above the south edge) leave arms of 12.5 um and 19.4 mV (3.1%), over the share, so each PHY strap has three bumps 15 um apart, at 7.5, 22.5 and 37.5 um, whose arms of 7.5 um give 7.0 mV (1.1%). VDDA and VSSA have their own straps and bumps among these, apart from the core grid.

Over the core each M9 strap has a bump every 30 um, and the straps of one rail are 40 um apart, so VDD and VSS bumps alternate 20 um apart across the straps and 15 um apart along them. A tile draws 54.6 mW over 12,070 um2 (7.2 uA/um2), which the same formula with a 40 x 30 um area per bump gives as 7.2 mV (1.1%) on M9 alone, before the M8 mesh under it shares the current.

The bump centres are written from the top's grid by ``make bumps`` into the sign-off configuration (``power.sources``). Sign-off's solver loads a macro at the centre of each of its supply pin shapes, so the PHY's LEF gives each strap as nine 5 um segments and the tile's LEF, written for the top, gives each M7 supply pin as 20 segments, one M8 pitch long, which spreads each macro's current over its footprint as in the derivation above. The PHY's 94.5 mW is given to sign-off as the macro's power on VDD, and its Liberty states no leakage, which would otherwise be counted again and loaded on VDDA and VSSA as well. No current is stated for VDDA and VSSA, so their drop is not judged in earnest.

Scan
====

Scan uses SDFH flops. Each tile has 4 chains and the top 16. Top chain 4k + c runs from ``scan_in[4k + c]`` straight into chain c of tile k, then through a lockup latch and a top segment to ``scan_out[4k + c]``. The tiles' scan inputs are therefore wired as in the RTL, and stitching changes only the top's own scan ports. The lockup latch (``DLLx1``, transparent while ``clk`` is low) is placed at the tile's scan output and holds the tile's data until the falling edge. The segment's first flop, on the top tree, may then be clocked up to half a shift period after the tile's last flop, which hangs on the tile's own tree, without a hold miss. Clock gates are ICG cells behind ``rcc_clock_gate`` with their test enable on ``scan_en``. Shift runs at 100 MHz in the mode ``shift``.

Stated limits
=============

* The QP map holds one entry per DestQP[7:0] and direction, so two peers whose QPNs in one direction share bits [7:0] cannot be told apart. The host must not register two such connections.
* At one SOP every two cycles on both directions the scanner and configuration context accesses get no slot (see Timeout scanner and time base).
* Timeout codes with a threshold exponent of 32 or more are never flagged.
* The latency bound holds while ``evt_ready`` is high and at most one read response is sent inside one run of back-to-back records.
* An RNR NAK lost after the tap is counted although the requester never saw it, so RNR_RETRY can come early by one for each such loss. No rule at the tap can see the loss.
* A request copy from the link that reaches the tap after a NAK looks like a retransmission that skips the NAKed PSN and gives RTX_BAD. A link that copies packets is outside the RC rules.
* A packet ended by an accepted SOP without its EOP is abandoned. If its header was incomplete, it is discarded without a count.
* Headers that the extractor finds untracked (LNH 0 or 1, opcode bits [7:5] not 000) during the clear are counted as untracked, not in ``drop_clear``.
