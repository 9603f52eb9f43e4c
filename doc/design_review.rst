=============
Design review
=============

The plan was reviewed against the requirements for ordinary operation, limits and mode changes, and budgets. A second review added R14 to R16.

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
     - tile ``test=first_cycle_after_reset``; four-state reset simulation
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
     - tile ``test=back_to_back_reads``
   * - R15
     - The decoder cannot tell that a released tile is still clearing, so a context write 20 cycles after release is either discarded or applied late.
     - high
     - registered ``cfg_clearing`` tile output; the decoder completes context accesses while clearing and all accesses in soft reset
     - top ``test=soft_reset``, top ``test=first_cycle_after_reset``
   * - R16
     - A 32-bit count of cycles wraps after 5.05 s, so a timeout of code 21 (8.59 s) is never flagged.
     - high
     - time stamp counts ticks of ``TICK_DIV`` cycles (about 4.096 us), ``sent_tick`` in ticks, wrap after about 17,592 s
     - tile ``test=timeout_wrap``

Test plan
=========

The tile bench (``rcc_tile``) runs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - content
   * - ``test=connections_unrelated_qpn``
     - two connections with unrelated QPNs, ACKs, NAKs and read responses against the model
   * - ``test=bidirectional``
     - RC requests in both directions on one connection, no event expected
   * - ``test=checks``
     - every violation class, duplicates, untracked and cut-short headers, SOP rule, bad register addresses
   * - ``test=timeout_wrap``
     - time stamp crossing 2^32 with an outstanding request at a long code, codes beyond the wrap never flagged
   * - ``test=reset_mid_traffic``
     - tile ``rst_n`` during traffic on both directions and configuration
   * - ``test=first_cycle_after_reset``
     - context write, map write and header in the first cycle after reset ends
   * - ``test=evt_backpressure``
     - ``evt_ready`` low through a violation burst, lost flag and counter, a read answered
   * - ``test=ready_toggle``
     - back-to-back records with ``evt_ready`` toggling every cycle
   * - ``test=read_during_burst``
     - register and context reads during traffic, latency figure
   * - ``test=back_to_back_reads``
     - two context reads accepted back to back while records hold the output
   * - ``test=workload``
     - one-word headers on both directions at one SOP every two cycles, ``FIGURE header_rate_mps`` and ``FIGURE header_latency_cycles``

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
     - soft reset of one tile in mid-traffic, a write and a read to it in reset, release, a context write during its clear, a map write during its clear, the other tiles checked throughout
   * - ``test=phy_reads``
     - PHY and top reads under tile event load with ``host_evt_ready`` toggling, a PHY read that is never answered
   * - ``test=ready_toggle``
     - four tiles and the decoder at the merger with ``host_evt_ready`` toggling
   * - ``test=single_word_gaps``
     - one-word packets with idle gaps on every channel
   * - ``test=bad_packets``
     - bad op, target and length, bad top and PHY addresses, ``BAD_PACKET`` and ``ERRORS``
   * - ``test=workload``
     - sustained traffic on all links, ``FIGURE header_rate_mps`` from the tiles' counters, activity for power

Besides the benches, project scripts run the four-state reset simulation, the scan shift simulation through every chain, the PHY view test and the flat timing check.
