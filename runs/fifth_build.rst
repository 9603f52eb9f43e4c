======================================================================
Fifth build: tile budgets by port group, top hold repair, chain ends
======================================================================

The tile was closed again to new port budgets, and the top was built on its views with two fixes from the fourth build's sign-off: the hold repair of the top's ECO keeps more setup margin, and every top scan chain ends on an ungated flop. The RTL is that of commit 35ac6c1. Detailed routing ran at 12 threads, as did both ECOs' routes, and every other stage at 4.

Tile budgets
============

Flat timing of the fourth build gave, for each placement and port group, the time used outside the tile. The tile had been closed to half the period on every port, and the north tiles' ``cfg_ready``, ``cfg_clearing`` and ``evt`` outputs need up to 814.7, 783.1 and 671.0 ps outside at SS, while receive, configuration and event pins see hold data up to 53.3, 11.1 and 35.8 ps before the tile's mean edge at FF. The new budgets in ``flow/rcc_tile.func.sdc`` take those figures with about 30 ps of setup and 15 ps of hold to spare (specification, Timing budget). Against them the fourth build's tile missed hold by 57.7 ps at FF on 454 receive inputs and by 11.9 ps on 49 ``evt_data`` outputs (``signoff run --only timing`` on that tile), and the fourth build's top kept every budget, with 29.0 ps of setup margin and 13.9 ps of hold margin at the tightest group.

Tile layout
===========

The hold repair after the tree added 5,064 delay cells (4,163 in the fourth build), the 901 more at the receive and event ports. Global routing ended without overflow, but the second repair round read setup at -130.0 ps on placement moves of at most 12.2 um: ``_39855_`` (``AO21x1``) in ``u_extract0``, 30 um north of its loads, took a detour through the receive port field to the west edge of that region and 27.9 fF of load. The detailed route took 2 hours 15 minutes (23,732, 4,644, 4,414 and 432 violations after iterations 0 to 3, none after the eighth), and the extracted route read setup at -121.6 ps on the same path, which four threshold swaps took to +6.0 ps::

  eco: before, setup WNS -121.6 ps TNS -506.4 ps at slow, hold WNS 6.8 ps TNS 0.0 ps at fast
  eco: 4 threshold swaps found, setup WNS 6.0 ps at slow; refused: none
  eco: 4 threshold swaps, setup WNS 6.0 ps at slow, hold WNS 6.8 ps at fast, 49 slew and 0 capacitance violations

The 49 slew pins sent the ECO on to repair (25 cells changed, 898 nets routed again). Its route worked over the whole tile, 40% of the first iteration in 22 minutes at 4 threads, so it was stopped and run again at 12 threads (``Makefile``, commit bc6f64c). The first attempt stopped at ``DRT-1231`` on ``u_map0.index[409]/SE``, and the stage took that scan enable net's wires off and routed again.

The ECO route's second attempt ran its 64 iterations (9,969, 5,383 and 5,204 violations after the first three, about 30 minutes each at 12 threads) and ended with 2,612, exactly the count at which the first attempt had stopped, and the stage wrote ``eco.odb`` without a word::

  eco: route attempt 1 stopped at u_map0.index\[409\]$_DFFE_PP_/SE, their nets are routed again
  [INFO DRT-0199]   Number of violations = 2612.
  eco: detailed route after 2 attempts, nets routed again for DRT-1231: 1
  eco: after, setup WNS 15.6 ps TNS 0.0 ps at slow, hold WNS 6.9 ps TNS 0.0 ps at fast

The report holds 1,001 metal spacing violations, 716 shorts, 712 end-of-line keep-outs and 183 others, on M1 to M6, 458 of them against ``VDD`` and 400 against ``VSS``. The stopped attempt's wires were left in place, and no later iteration removed their violations. ``eco.tcl`` now takes off the wires of every net of the round before another attempt, and counts the violations in the router's report after the route and stops on any (``route_violations.tcl``, commit dc09b75, seen to count 2,612 on this report and to fail on a missing one). The tile of this build is therefore not closed: its routed database before the ECO (setup +6.0 ps and hold +6.8 ps after the swaps, 49 slew pins) is the start for the next ECO run. Ripping up every net of the changed cells' neighbours in this dense part of the tile is also close to routing it again, which makes the ECO route as long as the first.

Sign-off of this tile (``signoff run signoff/rcc_tile.toml --record``) gave SIGNOFF FAIL with 27 checks passed. Slack passes against the new budgets in both modes, setup +17.2 ps at SS and hold +6.9 ps at FF, as do clocks, LVS, equivalence, gate-level simulation, IR drop, coverage and mutants. Electrical fails on 7 pins over the 320 ps slew limit at SS (worst ``_47087_/C``, 361.7 ps), which the ECO's repair was to mend. The command's DRC check passed on the windows that it draws, although the router's own report lists 2,612 violations, so that pass does not clear this layout.

Top setup and the hold repair
=============================

The fourth build's miss, -60.8 ps at SS from ``host_evt_ready`` to the merger's clock gate ``_19174_/ENA``, came from ``hold10709``, an ``HB4xp67`` that the ECO's hold repair placed on a trunk with 97 ps of setup slack under ``-setup_margin 0``. The cell takes 44 ps at FF and 128.5 ps at SS, and the path was left at -31.2 ps in the stage's own report, so the repair weighs a delay cell's setup cost at the fast corner. The top's ECO now gives the hold repair 100 ps of setup margin: the slow minus fast delay of that cell, and the 30 ps by which the flow read this path better than sign-off. The tile keeps 0.

A trial top on the fourth build's tile views (``make place-top cts-top route-top eco-top final-top``, routes at 3 threads beside the tile's route) closed hold on the routed wires with setup kept::

  eco: before, setup WNS 47.1 ps TNS 0.0 ps at slow, hold WNS -28.4 ps TNS -3458.6 ps at fast
  eco: 345 cells changed, 3426 nets to route again
  eco: after, setup WNS 48.6 ps TNS 0.0 ps at slow, hold WNS 2.4 ps TNS 0.0 ps at fast

Sign-off on that trial (``--only slack,clocks``) read setup +15.5 ps at SS and hold +3.7 ps at FF.

Top scan chain ends
===================

The fourth build's port register skew miss (89.6 ps at SS against 58.8) was on two S1 station flops that ended the first segments of the north chains and drove ``scan_out``. The trial split each tile's share of top flops into its station band part and the rest, so that no segment ended in the band, and still had one register over: ``gen_bus[7].u_s2.out_data[201]``, 79.9 ps after the mean at SS, the end of chain 13 behind its station's data gate. Of the trial's 16 chain ends, 14 were behind a clock gate. ``top_scan_stitch.tcl`` now chooses the ends first, each the ungated flop below the band nearest its ``scan_out`` port, and shares out the other flops as before. On the trial's placement the ends are merger and decoder flops near the host ports.

The fifth build's top was built on the views of this tile, whose timing is that of the routed tile. Global routing read setup +24.5 ps and hold -9.9 ps before repair, and the detailed route finished. The ECO found setup +26.3 ps and hold -33.0 ps on the extracted route, with 36 slew pins, and changed 191 cells. Its route's first attempt stopped at DRT-1231 on a scan input (``u_evt_merge.gen_skid[1].spare_data[96]/SI``) with 323 violations in its third iteration, and the second attempt, with every net of the round taken off (commit dc09b75), began and ended at those same 323, so the corrected stage stopped::

  eco: route attempt 1 stopped at u_evt_merge.gen_skid\[1\].spare_data\[96\]$_DFFE_PP_/SI, their nets are routed again
  Error: eco.tcl, 176 detailed route left 323 violations (build/rcc_top/reports/eco_drc.rpt)

A stopped attempt therefore leaves wires with violations on nets outside the round, which the router's later iterations in the interrupted run had ripped up and routed again. ``eco.tcl`` now takes off every signal wire after a stopped attempt and routes the whole level again on the kept global routes, as a full detailed route (20 minutes at the top, 2 hours 15 minutes in the tile). That version has not been run yet. The top's sign-off was not run on this build.

Flat timing
===========

``make flat-timing`` on the fourth build's layouts with the new budgets (flat script of 5d99dc9) keeps every judged group's budget in every placement, the tightest being ``evt`` of ``u_tile_ne`` at SS (+29.0 ps) and ``cfg`` of ``u_tile_sw`` at FF (+13.9 ps). Setup (-60.8 ps), hold (+0.4 ps) and the PHY clock pin (+98.6 ps at SS, +64.5 ps at FF after the S1 flops) are those of the fourth build. The scan groups are reported and not judged in ``func``.

Own checks
==========

The scan flush, the four-state reset simulation and the target checks were not run on the fifth build. ``signoff run --early`` on the fifth build's placed tile passes the constraint checks (``sdc``, ``constrained``, ``exceptions``) with the new budgets.

Not checked
===========

The chain-end choice was run through this build's placement, tree and routes, but its port skew was not judged, since the top's ECO stopped. The trial top sign-off ran slack and clocks alone. The tile's ECO route cost is a weakness of the ECO stage on a dense tile: a repair of a few cells reroutes most of the tile.
