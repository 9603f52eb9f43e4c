=====================================================
Sixth build: the ECO route in one attempt, top on it
=====================================================

The fifth build's routed tile (RTL 35ac6c1, flow bc6f64c up to detailed routing) was taken through the ECO stage again, and the top was built on its views with the evened-out scan segments. Detailed routing and the ECO routes ran at 12 threads, every other stage at 4.

Tile ECO route
==============

The stage of commit 0fb0ac1 ran as the fifth build's had, since its repair is the same: four threshold swaps, then ``repair_design`` on the 49 slew pins, 25 cells changed, and a route over the kept wires. The first iteration of that route reached 2,612 violations at 30% and stopped at 40% on the same pin::

  Completing 30% with 2612 violations.
  [ERROR DRT-1231] Pin u_map0.index\[409\]$_DFFE_PP_/SE does not have access point
  eco: route attempt 1 stopped at u_map0.index\[409\]$_DFFE_PP_/SE, every net is routed again
  Completing 10% with 2612 violations.

The second attempt had taken every signal wire off, yet its first iteration began with the 2,612 violations of the stopped one. The router keeps the markers of a stopped run inside the session, so the fifth build's second attempt, which ended its 64 iterations at exactly 2,612, had not been judged on its own wires. That run was stopped.

A run beside it tested whether the access points that the first detailed route stores in the database were read back and no longer fitted the changed placement: every stored point was cleared (``clearPinAccess`` on each pin, ``clearPrefAccessPoints`` on each instance pin) before the route. Pin access reported the same counts (367 unique instances, 0 pins without an access point), and the route reached the same 2,612 violations at 30% and stopped on the same pin. The change was reverted (commit 088cd87). The cause of ``DRT-1231`` on a route over kept wires is still not known.

``eco.tcl`` (commit b44709c) now takes off every signal wire after the incremental global route and routes the whole level once on the guides, as the first detailed route did, in a session that has run no other route. Setup repair keeps 10 ps (3 before) for the new wires. On the tile::

  eco: 25 cells changed, 54 nets with new guides
  eco: wires of 41612 nets taken off
  [INFO DRT-0199]   Number of violations = 0.
  eco: after, setup WNS 13.3 ps TNS 0.0 ps at slow, hold WNS 6.5 ps TNS 0.0 ps at fast

The route took 2 hours 13 minutes at 12 threads (23,413, 5,111, 4,495, 410 and 27 violations after iterations 0 to 4, none after the ninth), with a peak of 19.6 GB.

.. list-table:: Tile, fifth build's route and this ECO
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - slew pins (flow)
     - router violations
   * - detailed route, extracted
     - -121.6
     - +6.8
     - 49
     - 0
   * - after four threshold swaps
     - +6.0
     - +6.8
     - 49
     - 0
   * - ECO, routed again
     - +13.3
     - +6.5
     - 7
     - 0

The repair did not mend the 7 pins of ``net1370``, whose driver ``place1370`` (``BUFx3_ASAP7_75t_L``) at y = 140 um feeds 9 loads between y = 168 and 187 um. ``repair_design`` runs after ``global_route -start_incremental`` and reported 30 slew violations where the extracted wires gave 49, so it judged this net on its global route and found it within the limit. The final report reads 393.4 ps at ``_47087_/C``. Its SLVT flavour alone brings the extracted slew to 365.6 ps in the flow, which is not enough. The next ECO must buffer such a net from the extracted slew (``insert_buffer -load_pins`` on the far loads) before the incremental global route.

Sign-off of this tile (``signoff run signoff/rcc_tile.toml --record -j 6``, flow of b44709c) gave SIGNOFF FAIL with 27 checks passed and electrical failed::

  fail slew/func/SS: 7 pins over; worst _47087_/C 0.3934 ns (at most 0.32), place1369/A 0.3929 ns (at most 0.32)
  fail slew/func/TT: 7 pins over; worst _47087_/C 0.3407 ns (at most 0.32), place1369/A 0.3401 ns (at most 0.32)
  fail slew/func/FF: 2 pins over; worst _47087_/C 0.3215 ns (at most 0.32), place1369/A 0.3208 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 370 s

Setup is +21.1 ps at SS and hold +6.5 ps at FF against the port-group budgets, and DRC, LVS, routing, clocks, IR drop, equivalence, gate-level simulation, coverage and mutants pass. The figures are in runs/signoff.csv.

On the final tile with its extracted wires, a larger driver in place of ``place1370`` gives at ``_47087_/C`` at SS: 368.9 ps (``BUFx3`` SLVT), 353.3 ps (``BUFx4f``), 318.5 ps (``BUFx6f``), 303.8 ps (``BUFx8``) and 289.1 ps (``BUFx12f``). The wire sets most of the slew, so the repair must put a buffer among the loads rather than size the driver.

The net's loads span 13 by 64 um, but its extracted wire capacitance is 52.6 fF (3.5 to 4.7 fF of pins), several times what a direct route of that span carries, so its route takes a long detour through the dense QP map region. The path through it has 241.9 ps of setup slack, which leaves room for a buffer at the northern load group or a non-default route for the net.

Top
===

The top (flow of b32865f, ECO of b44709c) was placed, given its tree and routed on views written from the tile's detailed route while the tile's ECO ran, and its ECO and final stage ran on the views of the final tile. The evened-out stitching gave segments of 383 to 384 flops, and ``check-top-floorplan`` passed. The tree put the four tile clock pins at 303.5 to 325.0 ps at SS, aimed at 315.7 ps, and the PHY clock pin 84.6 ps after the mean of the S1 flops. Global routing ended without overflow at setup +19.5 ps and hold +11.5 ps after repair (1,103 hold buffers), and the detailed route with 0 violations in 32 minutes.

On the final tile's views the extracted route read hold -39.1 ps, with setup +29.4 ps and 32 slew pins. The ECO changed 187 cells (66 slew buffers, 64 hold buffers, one clock leaf to SLVT) and routed every signal net again in one attempt, with 0 violations::

  eco: 187 cells changed, 351 nets with new guides
  eco: wires of 28219 nets taken off
  [INFO DRT-0199]   Number of violations = 0.
  eco: after, setup WNS -12.6 ps TNS -12.6 ps at slow, hold WNS 0.5 ps TNS 0.0 ps at fast

The final report read the host port registers' mean insertion delay at SS as 574.3 ps, where the global route's estimate had read 634.4 ps, and the tile clock pins at 291.1 to 355.9 ps, where the tree's estimate had put them within 20.5 ps. A second ECO run that kept the clock wires (below) read the same figures, so the difference lies between the estimated and the extracted clock wires, not in the ECO route.

Sign-off (``signoff run signoff/rcc_top.toml --record -j 10``) failed on two checks::

  fail setup/func/SS: -0.037226 ns (at least 0), host_evt_ready to _19175_/ENA; 1 of 14546 endpoints miss
  fail slew/func/TT: 61.652 ps (at most 60), scan_lockup_0/CLK; 4 of 6158 pins over

The setup path is the fourth build's: ``host_evt_ready`` with its 530 ps input delay to an enable of the merger's clock gates, which are clocked about 155 ps before the port registers. On it lies ``hold10098``, an ``HB4xp67`` that the ECO's hold repair added, 156.0 ps at SS at its 5.4 fF load. The repair weighs that cell at its fast-corner delay, and the 100 ps of setup margin did not cover the difference at this load. Port register skew now passes, so every chain end is a register on the balanced tree. Electrical, LVS with VDDA and VSSA on their own nets, IR drop, equivalence, gate-level simulation, coverage and mutants pass.

Two changes follow for the next ECO (commit c59c56c): clock nets keep their wires through the ECO route, and the top's hold repair keeps 150 ps of setup.

Flat timing
===========

``make flat-timing`` on the sixth build's layouts (both levels extracted) failed in ``func`` at SS and passed the other three sessions::

  mode=func corner=slow ... wns_ps=-37.2 ... phy_clock_ps=94.2 u_tile_nw_mean_ps=663.1 u_tile_nw_budget_margin_ps=-3.3 ...
    result=FAIL reasons="setup slack -37.2 ps at 1 endpoints; u_tile_nw cfg_clearing output budget broken by 3.3 ps"
  mode=func corner=fast ... wns_ps=0.5 ... phy_clock_ps=60.8 ... result=PASS

The setup miss is the top's. Every tile port group keeps its budget at FF (tightest +4.5 ps, ``rx1`` of ``u_tile_nw``) and at SS but one: ``cfg_clearing`` of ``u_tile_nw`` takes 823.3 ps outside against its 820. That tile's registers are clocked 663.1 ps after the top's clock port, against 597.8 to 620.7 ps in the other three, since the extracted wires put the tile clock pins at 291.1 to 355.9 ps at SS, where the tree's estimate had put them within 20.5 ps. The PHY clock pin lies 94.2 ps (SS) and 60.8 ps (FF) after the mean of the S1 flops, inside the window of -35 to +550 ps.

The top's sign-off also failed ``levels``, because the tile's run had not passed on that GDS, and passed DRC on 194 of 969 windows. Its power figure reads 113.6 mW, where the fourth build's run read 213.4 mW; the difference was not examined.

Second top ECO
==============

A second ECO ran on the same routed top and final tile views with the flow of c59c56c: clock nets kept their wires through the ECO route, and hold repair kept 150 ps of setup margin. It changed 175 cells and routed with 0 violations::

  eco: after, setup WNS -7.3 ps TNS -7.3 ps at slow, hold WNS -3.1 ps TNS -18.5 ps at fast

The final report read the same clock insertion delays as the first ECO's (tile clock pins 290.4 to 360.3 ps at SS). Sign-off (``--only slack,clocks,electrical``) and flat timing gave:

.. list-table:: Top, the two ECO runs
   :header-rows: 1

   * - ECO
     - setup at SS (sign-off)
     - hold at FF (sign-off)
     - clock slew at TT
     - flat, func SS / FF
     - tile budgets, least margin SS / FF
   * - first (b44709c)
     - -37.2 ps, 1 endpoint
     - +0.5 ps
     - 61.7 ps, 4 pins
     - -37.2 / +0.5 ps
     - -3.3 / +4.5 ps
   * - second (c59c56c)
     - -30.6 ps, 1 endpoint
     - -2.2 ps, 1 endpoint
     - 60.4 ps, 2 pins
     - -30.6 / -2.2 ps
     - +3.0 / +0.4 ps

The setup path is the same, now through ``hold10097``, an ``HB4xp67`` of 150.1 ps at SS that the hold repair put at the same place under 150 ps of margin. The margin therefore does not keep delay cells off this path. The path reaches ``_19175_/ENA`` through the 10-load fanout of ``_10547_``, which the hold paths to the gate enables share, and the repair may compare its margin with the setup slack at the fast corner, where the path has about 230 ps; that was not checked. The hold miss is inside the merger (``u_evt_merge.head_data[630]`` to ``host_evt_data[118]``, -2.2 ps at FF). The margin is set back to 100 ps. The next top ECO must keep the repair off the ``host_evt_ready`` cone, for example by holding its nets from repair so that hold is met on the launching side, and the lockup latches' clock leaf needs its SLVT flavour or a second buffer.

Not checked
===========

The second top ECO was signed off for slack, clocks and electrical only, and its GDS was not judged by DRC or LVS. The release run was not made. The top's IR drop in this build's sign-off reads 0.62% (VDD) and 0.43% (VSS), against 0.77% and 0.74% in the fourth build's, together with the fall in the power figure from 213.4 to 113.6 mW. Both leave the tiles' power out, since no tile run had passed on that GDS (runs/sixth_build_third_eco.rst), so the README keeps the fourth build's IR figures.

Own checks
==========

On the final tile and the second top ECO's final top (IR from the sign-off runs above)::

  rcc_tile scan flush PASS: 4 chains of 2208 2208 2208 2206 flops, 4416 bits checked on each over 6624 shift cycles at 10 ns
  rcc_top scan flush PASS: 16 chains of 2591 2592 2592 2590 2592 2592 2592 2590 2591 2592 2592 2590 2592 2592 2592 2590 flops, 5184 bits checked on each over 7776 shift cycles at 10 ns
  rcc_tile reset x PASS: no X or Z in 400 cycles after 8 reset cycles; cfg_ready=1 from 1 evt_valid=0 from 0 cfg_clearing=0 from 128
  rcc_top reset x PASS: no X or Z in 400 cycles after 8 reset cycles; host_cfg_ready=1 from 3 host_evt_valid=0 from 0
  utilization: pass, starting 56.0% (target 56% within 1 point), final 75.5% (cells, taps and macros over the core)
  channel: pass, u_tile_nw to u_tile_sw 2.430 um, u_tile_ne to u_tile_se 2.430 um (at most 8 um)
  slvt share: pass, rcc_tile 5.8% (2380 of 40736), rcc_top 8.0% (2075 of 25829) (at most 25% a level, fillers and taps left out)
  phy keep-out: pass, 0 cells within 5 um of the phy, 0 signal shapes on M1 to M7 over it (none allowed, the pin field on M5 and M7 aside)
  header latency: pass, 9 cycles in run.test=connections_unrelated_qpn.log, over 7 of 12 runs (at most 10)

