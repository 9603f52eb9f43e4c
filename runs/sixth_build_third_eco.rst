==========================================================
Third ECO of the sixth build: slack on the extracted wires
==========================================================

The tile's fifth-build detailed route and the sixth build's top route were taken through the ECO stage again with three changes (commits bb9d932 and 05a8f81). The RTL is that of 35ac6c1. Detailed routing ran at 12 threads, every other stage at 4.

Causes
======

Port reference read on ideal wires
----------------------------------

The constraints give every port delay from the register clocked nearest the mean clock arrival (``at_mean_arrival``), which is chosen when the SDC is read. The ECO read its SDC before the extracted wires, so the register was chosen on ideal wires. On the sixth build's final top the two orders give::

  sdc first: setup WNS -12.6 hold 0.5 chosen u_evt_merge.head_data[10]$_DFFE_PP_/CLK
  spef first: setup WNS -36.5 hold 0.5 chosen u_evt_merge.gen_skid[1].spare_data[114]$_DFFE_PP_/CLK

Sign-off, which reads the wires first, gave -37.2 ps on that layout. The ECO had therefore judged every port path of the top about 24 ps too well, which is why its report read -12.6 ps where sign-off read -37.2, and why its hold repair saw -39.1 ps at FF on the routed top where the corrected session sees -14.9 ps. ``eco_load.tcl`` now reads the SPEF first. On the tile the two orders choose the same register, and the ECO's figures are unchanged (-121.6 ps before the swaps, +6.0 after).

Changed nets judged without wires
---------------------------------

After ``global_route -start_incremental`` the repair commands report ``EST-0027`` (no estimated parasitics, wire load models used). Unchanged nets keep their extracted parasitics, and a net that the repair changes is judged without any wire. ``net1370`` of the tile was not changed by the sixth build's ECO and kept 390.8 ps (route) and 393.4 ps (ECO) on its extracted wires; why ``repair_design`` left it was not found. Loads over 90% of the limit (288 ps) on the extracted wires are now found before the incremental global route, and each such net drives them through a ``BUFx4f`` placed halfway between its driver and their centre, so that neither half keeps the long wire. The first form of this change put the buffer at the loads' centre, which for a lone load (18 of the tile's 30 nets) leaves the long wire on the driver, and that run was stopped early in its detailed route.

Hold cells on setup paths
-------------------------

The hold repair weighs a delay cell's setup cost at the fast corner, so a margin did not keep ``hold10098`` (156 ps at SS) off the ``host_evt_ready`` path. After the repair, each new hold cell on a path with negative setup slack at SS is now removed again, its net is held (``setDoNotTouch``), and hold is repaired once more, up to three rounds.

Lockup latch leaf
-----------------

``clkbuf_leaf_21_clk_regs`` clocks the four lockup latches at y = 222 um, three S2 framing flops at y = 147 um and the two near buffers of far groups 14 and 15, from y = 186 um. The threshold swap of clock leaves skipped it because it drives tree buffers. A leaf with at most two buffer loads now counts as a leaf, and it takes SLVT at 74.5 ps at SS.

Power and IR of the sixth build's top
-------------------------------------

The sixth build's top sign-off read 113.6 mW, where the fourth build's read 213.4 mW. Its power report gives 95.0 mW to macros, which is the PHY's 94.5 mW, and nothing to the tiles: sign-off counts a hardened block with the power of its own passing run on the same GDS, and no tile run had passed on that GDS. The fourth build's top counted four tiles at their own run's 25 mW. The same run's IR drop reads 0.62% on ``VDD`` and 0.43% on ``VSS`` in its report, not the 0.05% and 0.06% given for it before, and it too leaves the tiles' current out. Both figures stand only once the top is signed off on a passing tile.

Tile
====

The ECO (commit 05a8f81) ran on the fifth build's routed tile with the swaps of the sixth build's run (four cells to SLVT). It found 30 nets with loads over 288 ps on the extracted wires, gave each a buffer, and ``repair_design`` then resized 15 drivers. No hold repair was needed and no hold cell was taken out::

  eco: 30 nets with loads over 288.0 ps on the extracted wires
  eco: 30 buffers among slow loads
  eco: hold round 1, 0 delay cells on paths that miss setup at SS:
  eco: 45 cells changed, 78 nets with new guides
  eco: wires of 38868 nets taken off
  [INFO DRT-0199]   Number of violations = 0.
  eco: after, setup WNS 26.5 ps TNS 0.0 ps at slow, hold WNS 6.4 ps TNS 0.0 ps at fast

The route needed 3 hours 31 minutes at 12 threads, against 2 hours 13 minutes in the sixth build's run, with 24,363, 5,441, 4,511, 308, 23, 11 and 11 violations after iterations 0 to 6 and none after the seventh, a stubborn-tiles iteration of about 25 minutes. Its peak memory was 24.9 GB (19.6 GB before).

Sign-off of this tile (``signoff run signoff/rcc_tile.toml --record -j 5``, flow of 05a8f81) first failed only because the pending row ``rcc_tile:electrical`` had nothing left under it. With that row removed it gave::

  SIGNOFF PASS rcc_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Tile, sixth build's ECO and this one (sign-off, extracted)
   :header-rows: 1

   * - ECO
     - setup at SS (ps)
     - hold at FF (ps)
     - worst slew at SS (ps)
     - clock slew at TT (ps)
     - IR drop VDD / VSS
     - verdict
   * - sixth build (b44709c)
     - +21.1
     - +6.5
     - 393.4, 7 pins over
     - not recorded
     - not recorded
     - SIGNOFF FAIL, electrical
   * - this one (05a8f81)
     - +24.2 (``evt_ready`` to ``_48652_/ENA``)
     - +6.4
     - 288.2 (``_40308_/B2``), none over
     - 43.7
     - 0.29% / 0.40%
     - SIGNOFF PASS

Port register skew is 35.5 ps at SS against 58.8 ps, power 25.2 mW on the bench workload (an estimate, with each SRAM at 2.5 mW), and 0 DRC markers over 258 rules. The tile's scan flush (4 chains of 2,208, 2,208, 2,208 and 2,206 flops) and four-state reset simulation pass on its final netlist.

Top
===

The top's ECO (commit 05a8f81) ran on the sixth build's routed top and the views of this tile. On the corrected port reference the routed top read setup +32.0 ps and hold -14.9 ps after the two clock leaf swaps. The ECO put 54 buffers on slow loads, and its repair resized 7 cells, added 13 buffers on 25 nets and 13 hold buffers, none of which lay on a path that missed setup at SS::

  eco: 2 clock leaves over 70 ps at SS take SLVT: clkbuf_leaf_2_clk 83.7 ps, clkbuf_leaf_21_clk_regs 74.5 ps
  eco: hold round 1, 0 delay cells on paths that miss setup at SS:
  eco: 97 cells changed, 174 nets with new guides
  [INFO DRT-0199]   Number of violations = 0.
  eco: after, setup WNS 19.5 ps TNS 0.0 ps at slow, hold WNS -0.9 ps TNS -0.9 ps at fast

The route took 36 minutes at 12 threads (peak 27.7 GB). The hold removal step was exercised beforehand in a scratch session on the routed top, with an ``HB4xp67`` put in front of the worst setup endpoint (``_19170_/ENA``, setup then -70.7 ps): the first round removed it and one repair cell on the same path, the second found nothing, and setup came back to +34.4 ps with hold +3.1 ps.

Sign-off of that top (stopped after 23 of its checks, before DRC, routing and levels) failed only on hold and on the pending row ``rcc_top:clocks``, which had nothing left under it::

  fail hold/func/FF: -0.00093 ns (at least 0), u_evt_merge.head_data[630]$_DFFE_PP_/QN to u_evt_merge.host_evt_data[118]$_DFFE_PP_/D; 1 of 14545 endpoints miss

Setup, clock slew, port register skew, electrical, LVS with ``VDDA`` and ``VSSA`` on their own nets, IR drop, equivalence, gate-level simulation, coverage and mutants passed. The hold path is the one that the second ECO of the sixth build left at -2.2 ps. The route had moved it after the hold repair, so a scripted stage after the ECO (``eco_hold_swaps.tcl``, commit c4d8a02) now gives a slower flavour to a cell on each path that misses hold, where setup through that cell keeps 30 ps and the level's setup does not fall. On this top it swapped one cell and kept every wire::

  eco: 1 hold swaps: _11333_ OAI21x1_ASAP7_75t_SL to OAI21x1_ASAP7_75t_L
  eco: after hold swaps, setup WNS 19.2 ps at slow, hold WNS 0.9 ps TNS 0.0 ps at fast

The final stage's own report read its constraints before the extraction, so its line (setup +30.4 ps, hold -18.1 ps) rested on the ideal-wire reference. The final stages now read them after the extracted wires (commit 2a44d00), and on this database the line reads setup +19.2 ps and hold +0.9 ps, with the DEF and netlist unchanged; on the tile +26.3 ps and +6.4 ps.

Sign-off of the top with the hold swap (``signoff run signoff/rcc_top.toml --record -j 10``, flow of c4d8a02, with the pending rows ``rcc_top:slack`` and ``rcc_top:clocks`` removed) ran every check, ``levels`` on this tile's passing run included::

  PASS  slack        30 of 30 items passed, 480 s
  PASS  clocks       10 of 10 items passed, 572 s
  PASS  drc          3 of 3 items passed, 1935 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS rcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top, sixth build's first ECO and this one (sign-off, extracted)
   :header-rows: 1

   * - ECO
     - setup at SS
     - hold at FF
     - clock slew at TT
     - port register skew at SS
     - IR drop VDD / VSS
     - power
     - verdict
   * - first of the sixth build (b44709c)
     - -37.2 ps, ``host_evt_ready`` to ``_19175_/ENA``
     - +0.5 ps
     - 61.7 ps, 4 pins over
     - 44.3 ps
     - 0.62% / 0.43%, tiles left out
     - 113.6 mW, tiles left out
     - SIGNOFF FAIL
   * - this one (c4d8a02)
     - +18.5 ps, ``host_evt_ready`` to ``_19162_/ENA``
     - +0.9 ps
     - 58.5 ps (``scan_lockup_0/CLK``)
     - 44.3 ps (at most 58.8)
     - 0.78% / 0.76%
     - 214.5 mW
     - SIGNOFF PASS

The power and IR figures now count the four tiles at their own run's 25.2 mW. They rest on the SRAMs' and the PHY's power as the specification gives it, so they are estimates. DRC ran 258 rules with no marker, and LVS is clean with ``VDDA`` and ``VSSA`` on their own nets and pins.

Flat timing
===========

``make flat-timing`` on this tile and top (both levels extracted, flow of c4d8a02)::

  mode=func corner=slow ... wns_ps=18.5 ... phy_clock_ps=94.9 u_tile_nw_mean_ps=667.0 u_tile_nw_budget_margin_ps=-4.0 ...
    result=FAIL reasons="u_tile_nw cfg_clearing output budget broken by 4.0 ps"
  mode=func corner=fast ... wns_ps=0.9 ... phy_clock_ps=61.4 ... result=PASS
  mode=shift corner=slow ... wns_ps=4501.5 ... result=PASS
  mode=shift corner=fast ... wns_ps=0.9 ... result=PASS

Setup and hold are met flat at both corners in both modes, and the PHY clock pin lies 94.9 ps (SS) and 61.4 ps (FF) after the mean of the S1 flops, inside the window of -35 to +550 ps. Every tile port group keeps its budget but one, the same as in the sixth build's first ECO::

  tile       group         side     pins  idle     slack     mean      time   outside   budget    margin  worst pin
  u_tile_nw  cfg_clearing  output      1     0      20.3    667.0     984.0     824.0    820.0      -4.0  u_tile_nw/cfg_clearing

The path has 20.3 ps of slack. Its budget is broken because it ends at the enable of the clock gate ``_19170_``, which the top's tree clocks at 466 ps at SS, about 200 ps before the registers of ``u_tile_nw`` (667.0 ps), and that tile is clocked 45 to 70 ps after the other three (596.9 to 621.4 ps) on the extracted tree, where the tree's estimate put the four tile clock pins within 20.5 ps. Either the decoder's clock gates hang on the balanced tree, or the tile clock pins are balanced on extracted wires; both change the top's tree stage and need the top routed again, which this run did not do.

.. list-table:: Flat timing, sixth build's first ECO and this one
   :header-rows: 1

   * - ECO
     - func setup at SS
     - func hold at FF
     - least tile budget margin, SS / FF
     - PHY minus S1, SS / FF
   * - first of the sixth build (b44709c)
     - -37.2 ps
     - +0.5 ps
     - -3.3 / +4.5 ps
     - +94.2 / +60.8 ps
   * - this one (c4d8a02)
     - +18.5 ps
     - +0.9 ps
     - -4.0 / +1.1 ps
     - +94.9 / +61.4 ps

Own checks
==========

On this tile and top (IR from the two sign-off runs)::

  rcc_tile scan flush PASS: 4 chains of 2208 2208 2208 2206 flops, 4416 bits checked on each over 6624 shift cycles at 10 ns
  rcc_top scan flush PASS: 16 chains of 2591 2592 2592 2590 2592 2592 2592 2590 2591 2592 2592 2590 2592 2592 2592 2590 flops, 5184 bits checked on each over 7776 shift cycles at 10 ns
  rcc_tile reset x PASS: no X or Z in 400 cycles after 8 reset cycles; cfg_ready=1 from 1 evt_valid=0 from 0 cfg_clearing=0 from 128
  rcc_top reset x PASS: no X or Z in 400 cycles after 8 reset cycles; host_cfg_ready=1 from 3 host_evt_valid=0 from 0
  utilization: pass, starting 56.0% (target 56% within 1 point), final 75.5% (cells, taps and macros over the core)
  channel: pass, u_tile_nw to u_tile_sw 2.430 um, u_tile_ne to u_tile_se 2.430 um (at most 8 um)
  slvt share: pass, rcc_tile 5.8% (2379 of 40758), rcc_top 8.0% (2073 of 25755) (at most 25% a level, fillers and taps left out)
  ir drop: pass, VDD 0.288% tile + 0.782% top = 1.070%, VSS 0.403% tile + 0.695% top = 1.098% (at most 3% a rail)
  phy keep-out: pass, 0 cells within 5 um of the phy, 0 signal shapes on M1 to M7 over it (none allowed, the pin field on M5 and M7 aside)
  header latency: pass, 9 cycles in run.test=connections_unrelated_qpn.log, over 7 of 12 runs (at most 10)

The top's VSS figure in ``check-ir`` (0.695%) is taken at the tile pins, where the sign-off figure (0.76%) is the level's worst node.

Not checked
===========

The ECO and hold-swap changes are not exercised by CI, which stops at global placement, and CI was not run on these commits. The changed ECO stage ran on the routed databases of earlier flows (tile: route of bc6f64c; top: route of b32865f), so ``make signoff`` from a clean checkout has not rebuilt these results, and no release run was made. The hold-swap stage was run once, on this top, in a scratch session with the committed script, and its database was taken as the stage's output.
