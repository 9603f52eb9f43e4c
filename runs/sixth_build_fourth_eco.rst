====================================================================
Fourth ECO of the sixth build: tile clock pins balanced on the wires
====================================================================

The top's ECO was run again on the sixth build's routed top (flow of b32865f) and the views of the signed-off tile of the third ECO (05a8f81), with one change (commit f40c27f): the four tile clock pins are measured on the extracted wires and padded to one target before the repair. The tile is that of the third ECO, unchanged. The RTL is that of 35ac6c1. Detailed routing ran at 12 threads, every other stage at 4.

Cause
=====

Flat timing of the third ECO broke the ``cfg_clearing`` budget of ``u_tile_nw`` by 4.0 ps, because that tile was clocked 45 to 70 ps after the other three. The tree stage pads each tile's feed chain on placement estimates, with the clock wires taken as M5. ``report_checks`` to a data pin of each tile, on the third ECO's final top, gives the clock pin arrival at SS::

  tile        estimate   extracted   feed stages, routed wire load of each (fF)
  u_tile_nw   306.7      338.8       5 and 3 pads, 13.7 14.7 13.6 18.2 (estimate 10.9 to 11.3)
  u_tile_ne   286.9      297.8       7, 6.2 6.9 10.3 14.1 15.4 11.2 11.7 (estimate 9.7 to 12.0)
  u_tile_sw   302.9      290.3       2 and 8 pads, 5.0 (estimate 7.5)
  u_tile_se   292.6      272.8       3 and 6 pads, 5.2 5.4 (estimate 9.1 to 9.3)

The routed chains of the two north tiles run the same length up the spine, but the wires of the west chain carry up to 70% more load than the estimate and those of the east chain up to 40% less, so the extracted pins spread over 66 ps where the estimate gave 20. No setting of the tree stage can see this before routing.

Fix
===

``eco_tile_clocks.tcl`` runs in the top's ECO after the extracted wires are read. It measures each tile pin as the tree stage does (the middle of the setup and hold clock paths at SS), and aims all four at the mean of the registers that face the tiles less the tile's own tree, or, where that is earlier, at the latest pin with its pads taken out. A pin more than half a pad (11.5 ps) from the target loses its first pad or gains one beside the pin, and is measured again. The ECO then repairs timing on the new tree, and the changed clock nets are routed with the rest::

  eco: u_tile_nw clock pin at 359.2 ps behind 3 pads
  eco: u_tile_ne clock pin at 317.7 ps behind 0 pads
  eco: u_tile_sw clock pin at 309.1 ps behind 8 pads
  eco: u_tile_se clock pin at 290.8 ps behind 6 pads
  eco: tile clock pins aimed at 317.7 ps (facing registers 586.6 ps, tile's own tree 310.3 ps), 2 to move
  eco: u_tile_nw clock pin at 310.2 ps after 2 pads taken out and 0 added
  eco: u_tile_se clock pin at 313.9 ps after 0 pads taken out and 1 added
  eco: 54 buffers among slow loads
  eco: 100 cells changed, 178 nets with new guides
  [INFO DRT-0199]   Number of violations = 0.
  eco: after, setup WNS 38.1 ps TNS 0.0 ps at slow, hold WNS -1.3 ps TNS -1.3 ps at fast
  eco: 1 hold swaps: _11333_ OAI21x1_ASAP7_75t_SL to OAI21x1_ASAP7_75t_L
  eco: after hold swaps, setup WNS 37.2 ps at slow, hold WNS 0.5 ps TNS 0.0 ps at fast

The ECO measures the routed top before any change, and takes the middle of the early and late clock paths, where the table above gives the early path on the third ECO's final top, so its figures lie 15 to 20 ps higher. ``u_tile_ne`` has no pad, so its pin sets the target, and the facing registers stay about 35 ps ahead of the tiles' own. The detailed route took 30 minutes at 12 threads (peak 28.0 GB), beside the release run's tile global route at 4 threads. The final stage reads::

  final: tile clock pins at slow: 306.5 to 315.6 ps, skew 9.1 ps, with the tile's own 310.3 ps at 621.8 ps against 586.7 ps at the 3424 facing registers (536.2 to 701.8)
  final: tile clock pins at fast: 181.1 to 203.1 ps, skew 22.0 ps, with the tile's own 194.7 ps at 386.8 ps against 364.7 ps at the 3424 facing registers (321.8 to 449.5)
  final: phy clock at slow: pin 656.3 ps, 2072 S1 registers 529.9 to 632.2 ps (mean 562.1), difference 94.2 ps (24.1 to 126.4)

Flat timing
===========

``make flat-timing`` on this top and the third ECO's tile (both levels extracted, flow of f40c27f) passes in every mode and corner::

  mode=func corner=slow ... wns_ps=33.0 ... phy_clock_ps=94.2 u_tile_nw_mean_ps=613.5 u_tile_nw_budget_margin_ps=25.3 u_tile_ne_mean_ps=619.9 u_tile_ne_budget_margin_ps=25.1 u_tile_sw_mean_ps=616.3 u_tile_sw_budget_margin_ps=166.4 u_tile_se_mean_ps=621.9 u_tile_se_budget_margin_ps=131.0 ... result=PASS
  mode=func corner=fast ... wns_ps=0.5 ... phy_clock_ps=61.0 u_tile_nw_budget_margin_ps=8.9 ... u_tile_se_budget_margin_ps=1.9 ... result=PASS
  mode=shift corner=slow ... wns_ps=4505.7 ... result=PASS
  mode=shift corner=fast ... wns_ps=0.5 ... result=PASS

``cfg_clearing`` of ``u_tile_nw`` now keeps 53.5 ps of its budget at SS. The least margins are ``cfg`` of ``u_tile_ne`` at SS (+25.1 ps) and ``cfg`` of ``u_tile_se`` at FF (+1.9 ps), whose pin gained a pad and is clocked 15 ps later at FF than before.

.. list-table:: Flat timing, third and fourth ECO of the sixth build
   :header-rows: 1

   * - ECO
     - func setup at SS
     - func hold at FF
     - tile registers' mean at SS
     - least tile budget margin, SS / FF
     - PHY minus S1, SS / FF
     - verdict
   * - third (c4d8a02)
     - +18.5 ps
     - +0.9 ps
     - 596.9 to 667.0 ps
     - -4.0 / +1.1 ps
     - +94.9 / +61.4 ps
     - FAIL
   * - fourth (f40c27f)
     - +33.0 ps
     - +0.5 ps
     - 613.5 to 621.9 ps
     - +25.1 / +1.9 ps
     - +94.2 / +61.0 ps
     - PASS

Sign-off
========

``signoff run signoff/rcc_top.toml`` on this top was stopped in its DRC check when the machine was shut down, so it gave no verdict, and the scan flush, the four-state reset simulation and the target checks were not run on this layout. Its report and the layouts were lost with the machine's cache. The release run rebuilds both levels with this flow from a clean checkout and signs them off (runs/release_run.rst), so the figures above stand only as the record of the fix.
