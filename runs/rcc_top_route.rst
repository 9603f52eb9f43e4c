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

Second route, on the final tile LEF
===================================

The top was then taken again from synthesis (``place-top``, ``cts-top``, ``route-top``, ``final-top``, 6 to 8 threads) on the tile views written from the routed tile, with four changes: the tile LEF and the PHY LEF give their supply pins as segments, the PHY's Liberty states no leakage (its 94.5 mW is the macro's power in the locked limits), the tree gives lone far sinks a buffer of their own, and sign-off feeds the grid at the bump centres (``make bumps``).

IR drop
-------

With the six M9 pin shapes of each rail as sources the PHY read 67%. With the bump centres as sources on the old database it still read 17.3% on VDD and 49% on VDDA. The solver's files showed why: each macro is loaded at the centre of each of its supply pin shapes, so the PHY's current entered each M9 strap at mid-height, 10 um from the nearest bump (three segments of 50.9 mA each, 109 mV), each tile's 87 mA entered its five M7 pins at mid-height (72 mV at ``u_tile_sw``), and the PHY's Liberty leakage was counted on top of the macro power and loaded on VDDA too (425 mW in all). With segmented pins, three bumps on each PHY strap and no PHY leakage::

  Worstcase IR drop: 5.10e-03 V   Percentage drop: 0.81 %   (VDD)
  Worstcase IR drop: 4.02e-03 V   Percentage drop: 0.64 %   (VSS)

VDDA and VSSA read 0.01%; no current is stated for them.

Clock tree
----------

The stock tree had joined lone registers along the tile edges (S2 controls, tile resets, lockup latches) into leaves up to 290 um long. A first fix gave every group of sinks more than 25 um from its driver a copy of that driver, fed from the parent net; it loaded the parents, and host port skew at the tree stage rose from 92 to 143 ps, so it was dropped. The kept fix gives groups more than 50 um away a BUFx4 of their own on the leaf (19 groups), and host port skew stayed at 90 ps at the tree stage. On the routed top, clock slew at TT fell from 277 ps on 52 pins to 139 ps on 19, but one host port register, ``u_evt_merge.head_data[27]``, is the only sink of such a buffer (``clkbuf_far_17``), a stage deeper than its leaf, and sits 66.5 ps after the mean at SS against the 58.8 ps bar. A port register in a far group should be fed from the leaf's parent instead.

Routing and ECO
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - notes
   * - tree, after repair
     - +6.1 / 0
     - +4.7
     - PHY clock pin minus S1 +101 ps (-35 to +112)
   * - global route, first try, after repair (slew 10%, hold 5 ps)
     - +2.6 / 0
     - +5.0
     - no overflow (22.9% of resources)
   * - detailed route, first try
     - +16.4 / 0 (extracted)
     - -15.8 (9 scan inputs)
     - 0 violations, 36 min, 23.2 GB peak
   * - ECO on the first try
     - 
     - 
     - 117 buffers and 124 resized cells for 341 slew misses at a 10% margin, 9 hold buffers; detailed route stopped at ``DRT-1231`` on ``u_evt_merge.gen_skid[2].spare_data[73]$_DFFE_PP_/D`` after two iterations (8,327 to 430 violations)
   * - global route, second try, after repair (slew 20%, hold 25 ps)
     - -1.0 / -1.7
     - +15.7
     - 345 buffers for 421 slew misses; the hold repair stood at +9.4 ps on one endpoint for about 3,000 iterations before it went on
   * - detailed route, second try
     - 
     - 
     - 0 violations, 30 min, 24.3 GB peak
   * - finish, extracted, no ECO
     - +18.9 / 0
     - +3.0
     - PHY clock pin minus S1 +65.4 ps at SS (-19.5 to +86.1), +53.5 ps at FF

The ECO route failed here as it did on the tile, so the top is now finished from its detailed route (``TOP_ECO = no``), with the margins of the second try at global route.

Sign-off
--------

``signoff run signoff/rcc_top.toml --record`` on the second route: slack passes in both modes at SS, TT and FF, and so do LVS (VDDA and VSSA on their own nets and pins, no short into a tile), macros (the tile LEF is the one routed on), IR drop, grid, power, gate-level simulation and crossings. Open: 143 pins over the slew limit at SS (worst 474 ps at ``_12898_/Y``, the INVx2 behind an S2 station of bus 7 that drives ``u_tile_se``), one port register 66.5 ps from the mean clock arrival at SS against 58.8 (``u_evt_merge.head_data[27]``), clock slew up to 139 ps at TT on 19 pins (``scan_lockup_1``), and the rows of the command's faults.

Not checked
===========

The worst slew miss was looked at on one net only. ``_12898_`` (INVx2, behind the S2 station of bus 7 at y = 295 um) drives ``u_tile_se/rx1_data[191]`` at y = 95 um. On the placement estimate the net has 36 fF and 277 ps of slew at SS, and the extracted route has 56 fF and 474 ps; the repair at global route, on its own estimate of the global routes (not read back here), left the net unbuffered. Nothing mends such nets after detailed routing while the ECO route fails, so a maximum wire length for ``repair_design`` at the top is the next step. The other 142 misses were not studied.
