======================================
Clock tree and routing of the top
======================================

The placed top (run 2 of the top placement, 20,745 standard cells) was taken through ``cts-top``, ``route-top``, an ECO round and ``final-top`` at 4 threads. The tile was not routed yet, so this trial used tile views written from the tile's ``cts.odb`` with a propagated clock (338 ps of tile latency at SS, 213 ps at FF), and the GDS merge took a stand-in tile cell made from the tile LEF alone. Its figures therefore show the flow, not the final top.

Clock tree
==========

The stock tree builder put the four tiles and the PHY on a macro tree of their own and padded the registers against the tiles' latency with 1,999 delay buffers, about 3 ns of latency in all. The five macro clock pins are therefore taken off ``clk`` before the tree is built. Each tile gets its own buffer chain up the spine from a root buffer at the port, and the register tree is delayed until the registers sit one tile latency after the tile pins. The PHY's clock pin hangs on the register tree, aimed at 100 ps after the S1 stations at SS.

.. list-table:: Clock figures (midway between early and late arrival)
   :header-rows: 1

   * - figure
     - tree, SS / FF (ps)
     - extracted, SS / FF (ps)
   * - host port registers, insertion delay (skew)
     - 603 to 678 (75) / 368 to 423 (55)
     - 550 to 624 (74) / 341 to 394 (53)
   * - tile pins after the registers facing them
     - +3 / +10
     - +49 / +37
   * - skew between the four tile pins
     - 14 / 15
     - 48 / 50
   * - PHY clock pin minus the S1 stations, mean (range)
     - +101 (8 to 111) / +83 (2 to 87)
     - +73 (2 to 90) / +60 (-5 to 71)

The PHY window (-35 to +550 ps) holds at both corners. The tree estimate on M5 wire was pessimistic for the register tree by 5 to 15 ps a stage, and optimistic for the north stages of ``u_tile_ne``'s chain, so after extraction the tile pins arrive 40 to 50 ps late against their facing registers.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - notes
   * - tree, after repair
     - -12.1 / -41.2
     - +4.6
     - 253 hold buffers; the misses are ``host_evt_ready`` inputs
   * - global route, before repair
     - -4.1 / -6.4
     - -19.8
     - no overflow (M3 48%, M5 32%); clock on M4 to M7
   * - global route, after repair
     - +10.1 / 0
     - +5.1
     - 178 hold buffers
   * - detailed route
     - 
     - 
     - 0 violations after 5 iterations, 48 min, 22.4 GB; no signal on M8 or M9; PHY keep-out check passes
   * - extracted, before the ECO
     - -4.4 / -4.4
     - -22.6 (TNS -1,029)
     - 159 hold misses, 154 of them into ``u_tile_ne``; 319 slew misses
   * - extracted, after the ECO
     - +14.5 / 0
     - +2.8 / 0
     - 93 buffers for 226 slew misses, 59 cells resized, 195 hold buffers; 672 nets routed again, 3,814 violations to 0 in 5 iterations

A first global route with the clock free on M2 to M7 read -40.7 ps of hold and its repair stalled in incremental routing, so it was stopped. The ECO stage extracts in a session of its own and reads the SPEF once for each corner; reading it for one corner only left the fast corner unannotated, which showed -64 ps of hold that was not there, and that run was stopped.

Finish on the routed tile
=========================

The ECO's database was then finished (``final-top``) against the routed tile's views (written from ``final.odb`` with its SPEF and a propagated clock) and merged with the routed tile's GDS. The merge first stopped because ``GDS_ALLOW_EMPTY`` held two patterns separated by a space, which the merge reads as one regular expression; it now reads ``fake.*|hdr_rx_phy``.

On the final views the finish read setup +14.5 ps at SS and hold +3.1 ps at FF; the tile pins sit 41 ps after their facing registers at SS, the PHY 73 ps after the S1 stations. ``signoff run signoff/rcc_top.toml`` then gave::

  SIGNOFF FAIL rcc_top (not signed off): 5 passed; failed: gatesim, size, placement, grid, routing, antenna,
  power, drc, corners, parasitics, slack, sdc, constrained, exceptions, rebuilt, goals; open: equiv, rtl,
  structure, crossings, macros, ir, lvs, clocks, electrical, levels, record

Every check under "failed" failed only on its own pending row, under which nothing failed any more: DRC found 0 violations, slack passed in both modes at SS, TT and FF (setup +14.5 ps, hold +3.1 ps), and gate-level simulation passed. The open checks and their figures are in signoff/pending: 108 data pins and 52 clock pins over their slew limits, IR drop of 67% at the PHY, two shorts of top wires into the tiles (the top was routed on the tile LEF from the clock tree stage, whose obstructions differ from the final tile's), the scan and reset entries that the configuration lacked, and one register (``u_evt_merge.host_evt_data[125]``) whose next state differs from the RTL.

Not checked
===========

The shift mode was timed only by ``signoff``. The top was not routed again on the final tile LEF, and its IR drop has not been studied.
