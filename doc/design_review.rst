=============
Design review
=============

The plan was reviewed against the requirements for ordinary operation, limits and mode changes, and budgets. A second review added R14 to R16, a review of the soft reset after RTL freeze added R17, and R18 and R19 were found in the released RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The two ends of a connection number their QPs independently, so a request and its ACK land in different contexts and every ACK looks unexpected.
     - high
     - per-direction QP map written by configuration, contexts paired 2k and 2k+1
     - tile ``test=connections_unrelated_qpn``
   * - R2
     - A connection with requests both ways sends the peer's requests to the requester check and gives false violations.
     - medium
     - dispatch by opcode, context i holds the stream QP i originates
     - tile ``test=bidirectional``
   * - R3
     - With a tile held in soft reset, an access to it waits on ``cfg_ready`` forever and blocks the write that would release it.
     - high
     - the decoder owns the soft-reset bits and completes accesses to a tile in reset itself
     - top ``test=soft_reset``
   * - R4
     - A context write accepted right after reset is overwritten by the clear, and the scanner reads uncleared contexts.
     - high
     - no configuration context slot or scanner slot during the clear; headers counted as dropped
     - tile ``test=first_cycle_after_reset`` (clear length and context accesses held to its end); four-state reset simulation
   * - R5
     - A violation burst on both directions fills the record FIFO and leaves no room for a register read answer.
     - high
     - drop and count when full, lost flag on the next record, responses in their own buffer
     - tile ``test=evt_backpressure``
   * - R6
     - A PHY read answer has no ready and no path to the host.
     - medium
     - five-source merger with the decoder's holding register, one top or PHY read at a time
     - top ``test=phy_reads``
   * - R7
     - A registered ``ready`` makes the sender present a taken record again.
     - medium
     - skid buffers on every receiving side, incoming ``ready`` drives the output stage
     - tile ``test=ready_toggle``, top ``test=ready_toggle``
   * - R8
     - A valid-gated spine station keeps ``valid`` high and repeats a one-word ACK, and never resets.
     - medium
     - ``valid``, ``sop``, ``eop`` in plain flops with synchronous reset, only ``data`` gated
     - top ``test=single_word_gaps``; four-state reset simulation
   * - R9
     - Feeding the PHY's 150 mA from bumps south of it drops 16.9 mV (2.7%), above the top's share.
     - high
     - bumps on the PHY's own M9 straps at 20 um per rail, split 0.5% tile and 2.5% top, bump centres as sources
     - sign-off IR at both levels; bump pitch derivation in the specification
   * - R10
     - With the PHY clock pin early, hold on the 2,072 S1 inputs fails by about 115 ps and needs thousands of buffers.
     - high
     - PHY minus S1 latency within -35 to +550 ps, aimed at +100, PHY clock on the register tree
     - flat timing script at SS and FF after clock tree synthesis, hold buffer count in the run record
   * - R11
     - An obstruction over the whole PHY footprint blocks access to its own M5 and M7 pins.
     - high
     - M5 and M7 obstructions stop 0.2 um short of the pin field
     - PHY view test; top detailed route without access errors
   * - R12
     - A bump landing pad on M9 breaks the kit's 2 um maximum width.
     - medium
     - M9 straps at most 2 um wide, bumps as feed points on them
     - sign-off DRC at the top with the PHY abstract
   * - R13
     - Read responses queued ahead of a record push it past 10 cycles.
     - medium
     - responses in their own buffer, records first, a response after 16 cycles of waiting
     - tile ``test=read_during_burst`` and the latency figure of every tile run
   * - R14
     - A second read is accepted while the first one's answer is still in the pipeline, both answers need the one response buffer, and one is lost.
     - high
     - the buffer is reserved when a read is accepted and released when its answer leaves on ``evt_``
     - tile ``test=back_to_back_reads`` (acceptance in consecutive cycles, answer order against the records)
   * - R15
     - The decoder cannot tell that a released tile is still clearing, so a context write 20 cycles after release is either discarded or applied late.
     - high
     - registered ``cfg_clearing`` tile output; the decoder completes context accesses while clearing and all accesses in soft reset
     - top ``test=soft_reset`` (context write 20 cycles after release, map write and status read in the same window), top ``test=first_cycle_after_reset``
   * - R16
     - A 32-bit count of cycles wraps after 5.05 s, so a timeout of code 21 (8.59 s) is never flagged.
     - high
     - time stamp counts ticks of ``TICK_DIV`` cycles (about 4.096 us), ``sent_tick`` in ticks, wrap after about 17,592 s
     - tile ``test=timeout_wrap`` (flag tick exact across the wrap and at 2^31 after a jump)
   * - R17
     - A register read accepted by a tile in the cycle before the host sets that tile's ``SOFT_RESET`` bit is never answered, because the reset discards the tile's response, so the host waits for ever.
     - high
     - the decoder counts each tile's open reads and asserts a set soft reset only once every answer has left the tile; a clearing write before then cancels it
     - top ``test=soft_reset_read`` (read then reset in the next host cycle, an answer held in the tile by header load, a cancel, ``host_evt_ready`` held low)
   * - R18
     - A tile's ``cfg_ready`` and ``evt_valid`` are registers that its reset clears, so in its first reset cycle they still show their last value. A configuration write presented then is taken and lost, and a waiting record transfers while the tile is in reset. The top's ``host_cfg_ready`` and ``host_evt_valid`` do the same in the top's first reset cycle.
     - high
     - every registered ready or valid output is also taken low by the reset of the logic behind it, and ``cfg_clearing`` is high from the first reset cycle
     - tile ``test=first_cycle_after_reset`` (resets of 1, 2 and 4 cycles), top ``test=reset_port_cycle``
   * - R19
     - With ``host_evt_ready`` low, a read of ``BAD_PACKET`` waits in the command register for the holding register while the parser goes on, so a bad packet sent after the read is counted first and the read answers 1 for 0.
     - medium
     - a word that ends a packet as bad waits for the command ahead of it, as a word that forms an access does
     - top ``test=bad_packets``

Test plan
=========

The tile bench (``rcc_tile``) runs the following. Random traffic on a connection keeps packets of one context on opposite directions 3 cycles apart, so that the model may apply headers in arrival order, and a response acknowledges only requests that arrived 3 or more cycles before it. Where marked, it also carries READ requests, READ responses First and Only, sequence-error, RNR and fatal NAKs at una, GRH headers, cut-short headers, undefined opcodes and idle cycles with noise inside packets. Every run ends by reading all counters against the model, clearing each by a write and reading it back as 0. The retransmission cases are trace files among the test cases, each stating the events it expects.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - content
   * - ``test=connections_unrelated_qpn``
     - three connections with unrelated QPNs, marked traffic against the model
   * - ``test=bidirectional``
     - RC requests in both directions on one connection, then the legal retransmission cases on both ends (RNR NAK passing twice, READ executed twice, go-back overtaken by a NAK, una moving past the NAKed PSN), no event expected
   * - ``test=checks``
     - every violation class, duplicates, the go-back rules read back from lane 1, ``rtx_pend`` kept by responses that leave una at the NAKed PSN, a NAK at una with more than 2^23 PSNs outstanding, the two stated limits (a link copy after a NAK gives RTX_BAD, a lost RNR NAK brings RNR_RETRY one early), responses that move una by 2^23 - 1, 2^23 - 256, 2^23 and 2^24 - 2 on contexts with a flagged timeout, untracked and cut-short headers, SOP rule, bad register addresses
   * - ``test=timeout_wrap``
     - ticks longer than a scanner round, so every timeout is checked for the exact tick: requests sent just below 2^32 and flagged across the wrap, a restart by a go-back copy, a 2^31 threshold met by a jump of 2^31 and one met 4 ticks after it, every threshold exponent from 2 to 31 met 4 ticks after its context is written and exponent 32 never; then two timeouts in one tick whose records move apart by one cycle for each configuration context access between their scanner visits
   * - ``test=reset_mid_traffic``
     - tile ``rst_n`` during marked traffic on both directions and configuration; every register at its reset value, and all 512 map entries read from reset, then after writing all ones, valid with index 0, a pattern upwards and downwards, and every entry valid with its own row and with the complement of its row as index
   * - ``test=first_cycle_after_reset``
     - context write and read, map write and header in the first cycle after reset ends; ``cfg_clearing`` falls 129 cycles after ``rst_n`` (port register and 128 rows) and no context read is answered before; then every lane of all 256 contexts written with an open window, an untracked ACK inside every window as the last header, a second reset, and all 768 lanes read back as 0; then resets of 1, 2 and 4 cycles, each with a map write presented from the first reset cycle and held until taken, then with two read answers held by ``evt_ready`` low and ``evt_ready`` raised in the first reset cycle; ``cfg_ready`` and ``evt_valid`` low and ``cfg_clearing`` high in every reset cycle, the write taken after the reset and read back, no record transferred in reset and no held answer delivered later
   * - ``test=evt_backpressure``
     - ``evt_ready`` low through a violation burst, lost flag and counter, a read answered
   * - ``test=ready_toggle``
     - back-to-back records of marked traffic on contexts 124 to 135 (both banks) with ``evt_ready`` toggling every cycle
   * - ``test=read_during_burst``
     - register reads, and context reads of all three lanes during marked traffic, each checked against the model's lane after some slot between its acceptance and its answer; then reads in the idle slots right behind headers on the same context, checked for the exact slot; three-word headers followed at once by one-word packets on both directions; latency figure
   * - ``test=back_to_back_reads``
     - two context reads accepted in consecutive cycles while six records hold the output, a write taken behind them and the next access refused; after release the order is record, answer, five records, answer
   * - ``test=map_read_behind_wait``
     - for each map, in the clear after a reset, a map read behind a context write that waits at the head of the skid buffer, with a register read held at the port whose address names another map entry; the map read is answered with its own entry once the clear ends, and the context write is read back; then map writes swept from 6 cycles before to 2 cycles after a header's lookup (rows 0, 92 and 255 of both maps, indexes 0 and 255, valid and invalid entries, queue waits 0 to 2, both directions on one row, neighbouring rows and a read of the other map in the lookup cycle), each record 5 cycles after its lookup; random map reads and writes under traffic; ``cfg_addr`` and data at random while ``cfg_valid`` is low
   * - ``test=workload``
     - one-word headers on both directions at one SOP every two cycles on contexts 104 to 151 (both banks), ``FIGURE header_rate_mps`` and ``FIGURE header_latency_cycles``

The top bench (``rcc_top``) runs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - content
   * - ``test=reset_mid_traffic``
     - top ``rst_n`` during traffic on all links
   * - ``test=first_cycle_after_reset``
     - a host access in the first cycle after top reset and after a soft reset ends
   * - ``test=soft_reset``
     - soft reset of one tile in mid-traffic, a write and a read to it in reset, release, a context write taken 20 cycles after the release and discarded (``DISCARDED``), a map write and a ``STATUS`` read in the same window performed by the tile, a context read during the clear answered with an error, the other tiles checked throughout
   * - ``test=phy_reads``
     - PHY and top reads under tile event load with ``host_evt_ready`` toggling, a PHY read that is never answered
   * - ``test=ready_toggle``
     - four tiles and the decoder at the merger with ``host_evt_ready`` toggling
   * - ``test=single_word_gaps``
     - one-word packets with idle gaps on every channel
   * - ``test=bad_packets``
     - bad op, target and length, bad top and PHY addresses, ``BAD_PACKET`` and ``ERRORS``; then four ID reads and a ``BAD_PACKET`` read held by ``host_evt_ready`` low, followed by a bad packet, the read answering 0 and a later read 1
   * - ``test=workload``
     - sustained traffic on all links, ``FIGURE header_rate_mps`` from the tiles' counters, activity for power
   * - ``test=soft_reset_read``
     - a tile read followed in the next host cycle by the write of that tile's ``SOFT_RESET`` bit, answered once; a read held in the tile by header load while the bit is set, with accesses in that window completed by the decoder; a cancel before the answer, with the tile's state and counters kept; ``host_evt_ready`` held low while the answer waits
   * - ``test=wide_windows``
     - on all four tiles, one response each (ACK, READ First and Middle) that moves una by 2^23 - 1, 2^23 - 256, 2^23 or 2^24 - 2 on contexts with a flagged timeout, records, counters and ``sent_tick`` against the model
   * - ``test=reset_port_cycle``
     - top resets of 4 and 7 cycles with an answer waiting at ``host_evt_valid``, one in the merger and ``host_cfg_ready`` high, ``host_evt_ready`` raised in the first reset cycle; both ports low and no record transferred in every cycle in which the top is in reset, the held answers lost, registers, tile set-up, traffic and counters correct after it
   * - ``test=tile_checks``
     - every map entry of every tile from reset, then after all ones, valid with index 0, a pattern written upwards and downwards, and every entry valid with its own row and with the complement of its row as index; all counters from reset; then marked traffic from one reference model per tile on all eight channels, with SOPs dropped by the SOP rule, every record checked but for its time stamp; timeouts of outstanding contexts at a short and a long code with ``TICK_DIV`` 1; counters and context lanes read against the models, ``sent_tick`` at a common distance from the model's within 3 ticks

Besides the benches, project scripts run the four-state reset simulation, the scan shift simulation through every chain, the PHY view test and the flat timing check.
