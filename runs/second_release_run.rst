===================
Second release run
===================

The second release run builds the RTL of d45166e, which mends R18 and R19 of the design review, with one ``make signoff`` from a clean clone and an empty build folder, as the first release run did. Detailed routing and the ECO routes run at 12 threads, every other stage at 4.

First attempt
=============

The first attempt was started on 4c090f7, whose RTL and design descriptions are those of d45166e, at 04:20 UTC. Synthesis gave 30,101 cells (30,096 for the release), and the floorplan a core of 54.49 x 210.87 um at 56.0%. Placement ended at +75.1 ps of setup and the clock tree at +34.8 ps of setup and +3.3 ps of hold after repair. The global route stage then stopped at 05:41 in its second repair round::

  route: global, setup WNS 11.4 ps TNS 0.0 ps at slow, hold WNS -22.2 ps at fast
  route: global after repair 1, setup WNS -59.4 ps TNS -131.9 ps at slow, hold WNS 3.3 ps TNS 0.0 ps at fast, 70 slew violations
  [INFO RSZ-0034] Found 50 slew violations.
  [INFO RSZ-0039] Resized 21 instances.
  [INFO RSZ-0038] Inserted 65 buffers in 40 nets.
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
  Error: tile_global_route.tcl, 21 GRT-0232

The first global route had needed four extra iterations to end without overflow, at 43.8% of the resources (M3 77.5%, M6 3.3%). The first round's hold repair, on 3,951 endpoints that were at most 22.2 ps short, grew the cell area by 4.8%, and its legalization moved cells by 18,399 um in all and raised the wire length by 7%. The incremental route that closes the second round then left 62 gcells with horizontal overflow of 1 or 2 tracks (68 in all), every one of them between x = 44 and 54 um and y = 200 and 211 um, the north end of the east edge, where the 259 ``rx0_`` pins enter on M4 and their port registers sit. The stage wrote no database, so ``make signoff`` went on to the tile's sign-off without a layout and was stopped.

A second round in the session of the first had already been seen to lose its gain in the legalization and incremental route that close it, while the same round run on the saved database in a session of its own kept it (runs/release_run.rst, Weakness). Commit aacc131 therefore ends the first session after one round and runs the second round in the second session. The same change was run beside the attempt, in a scratch folder on a copy of its clock tree database, with ``-allow_congestion`` on the incremental routes so that the overflow could be read if it stayed; it gave the same lines as the attempt below, with no overflow.

Second attempt
==============

The second attempt went on in the same clone at 05:43 UTC on aacc131. The stage keys kept synthesis, floorplan, placement and the clock tree, and ran the global route again::

  route: global after repair 1, setup WNS -59.4 ps TNS -131.9 ps at slow, hold WNS 3.3 ps TNS 0.0 ps at fast, 70 slew violations
  route: global saved, setup WNS -59.4 ps TNS -131.9 ps at slow, hold WNS 3.3 ps at fast, 70 slew violations
  [INFO RSZ-0034] Found 50 slew violations.
  [INFO RSZ-0039] Resized 21 instances.
  [INFO RSZ-0038] Inserted 65 buffers in 40 nets.
  route: global after repair 2, setup WNS 15.9 ps TNS 0.0 ps at slow, hold WNS -1.2 ps TNS -1.2 ps at fast, 0 slew violations

The second round makes the same repairs as in the first attempt, and its legalization and incremental route in a new session end without overflow, at +15.9 ps of setup and no slew violation. The first session took 31 minutes and the second 2, where the first attempt's second round had run 45 minutes before it stopped.

While the tile was routed, CI on ba03fc1 failed in ``signoff``'s design check of both levels (``bench/runs: 13 runs (at most 12)``), because each of the new bench runs had been given a run of its own. Commit 36ee48e puts the tile's new checks into the run ``first_cycle_after_reset`` and the top's ``BAD_PACKET`` check into ``bad_packets``, which gives 12 runs at each level. The clone was moved to 36ee48e at 06:44 UTC, during the tile's detailed route. That commit changes only the bench, the bench lists of the design descriptions and the documents. The tile's synthesis key had been taken with the longer bench list, but synthesis reads only the description's file list, which is the same, and a synthesis of the tile from the checkout of 36ee48e in a scratch folder gave a netlist identical byte for byte to the build's (SHA-1 66f14951).

The detailed route of the second attempt started at 06:24 UTC at 12 threads and converges more slowly than the release run's, which ended clean after the seventh iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations, this run
     - 27,495
     - 7,621
     - 6,858
     - 1,885
     - 1,362
     - 1,312
     - 1,129
     - 1,101
     - 1,005
   * - violations, release run's tile on the split global route
     - 25,507
     - 6,109
     - 5,161
     - 580
     - 40
     - 20
     - 20
     - 0
     -

The sixth iteration ended at 09:33 UTC, 3 hours 9 minutes after the start. The router writes where its violations lie only when it ends, so their place is not known. The global route database gives a likely place: counted in bins of 5 um, the cells of the north end of the east edge (x from 40 to 54 um, y from 190 to 211 um) fill 90 to 102% of the bins' area, and that region holds 661 of the tile's 8,896 hold and delay cells. Traced back through buffers and delay cells, 343 of them are driven from ``rx0_data`` pins (259 ``rx0_`` pins lie from y = 140.8 to 210.9 um on M4, with a minimum input delay of -70 ps) and 318 from other cells. The same corner held every overflowed gcell of the first attempt.

The route was stopped at 10:03 UTC, 3 hours 39 minutes after its start, after the eighth iteration, because from the fourth iteration on it lost only 2 to 14% of its violations an iteration, about 10 minutes each. It wrote no database and no violation report, so the make ended there and neither level was built further.

A full global route of the detailed route's input database, in a session of its own with the stage's layer adjustments, ends with overflow where the stage's incremental routes had reported none::

  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its six overflowed gcells, of one track each, lie between x = 46.7 and 53.6 um and y = 204.1 and 208.6 um, on nets of the ``rx0_data`` pins and of the buffers and port logic beside them. The detailed route's violations are therefore most likely in that corner as well.

Trials at the north-east corner
-------------------------------

Three trials of a placement blockage of limited density over the corner were run from the floorplan in scratch folders, beside each other at 4 threads, and judged at placement and global route. A first version that reached the east edge stopped placement at ``DPL-0033``, because the check of the placement counts the row-end cells under a blockage as off their rows, so the blockage stops 0.54 um short of the edge. Global placement treats the limited density as nearly a full blockage and piles the cells against its sides:

.. list-table::
   :header-rows: 1

   * - trial
     - corner bins after placement (cell area)
     - bins beside it
     - global route
   * - none (this run)
     - 41 to 67%
     - 53 to 66%
     - +11.4 ps before repair, stage ended at +15.9 ps
   * - 10.8 um square, density 40%
     - 6 to 10%
     - up to 88%
     - +24.1 ps before repair; the first round's incremental route was still dropping the clock nets' spacing rules for congestion when the stage was stopped, 44 minutes after its start
   * - 16.2 um square, density 30%
     - 6%
     - up to 91%
     - -185.8 ps before repair, then as above
   * - 10.8 um square, density 80%
     - 5 to 11%
     - up to 98%
     - -102.4 ps before repair, then ``GRT-0183`` (heap underflow on a clock net)

None is better than the run without a blockage, and none was kept. The corner's load is the hold chains that repair adds after placement, so the next trial is to leave room for them where they are needed, at the ``rx0_`` port registers, rather than to move cells out of the corner.

Hold chains at the receive ports
--------------------------------

A receive port's hold path at FF on the second attempt's clock tree database (``report_checks -path_delay min -corner fast``, fields trimmed)::

                 169.5  169.5   clock network delay (propagated)
                 -70.0   99.5 ^ input external delay
                   1.5  100.9 ^ rx0_data[5] (in)
                  34.9  135.8 ^ hold8534/Y (HB4xp67_ASAP7_75t_R)
                  38.8  174.6 ^ hold4014/Y (HB4xp67_ASAP7_75t_R)
                  11.9  186.6 ^ input2666/Y (BUFx2_ASAP7_75t_L)
                  35.5  222.1 ^ hold4015/Y (HB4xp67_ASAP7_75t_R)
  ...
                 211.7  211.7   clock network delay (propagated)
                  10.0  221.7   clock uncertainty
                  -5.0  216.7   library hold time
                          5.5   slack (MET)

The input delay counts from the reference register's early arrival (169.5 ps) and the port register captures at its late arrival (211.7 ps), so with the -70 ps budget, the uncertainty and the hold time each receive bit needs about 120 ps of delay, three delay cells, which repair adds after the tree and the legalizer packs beside the registers. In the north-east corner 343 of the 661 delay cells came from ``rx0_data`` and 279 from scan hops that leave registers of the direction 0 QP map, which cannot be placed before the chains are stitched.

Commit 78779e6 therefore puts a chain of HB4 delay cells ahead of each receive port register in the placement script, before global placement, so that the placer spreads them with the rest. Of the 518 receive inputs, 420 drive a single register; the others are unused data bits or fan out. Trials from the same netlist, in scratch folders at 4 threads, were judged at the global route and by a full global route of its database, whose overflow the stage's incremental routes had not shown:

.. list-table::
   :header-rows: 1

   * - trial
     - setup, hold after the tree
     - global route (setup, hold)
     - full global route of the database
     - east corner bins at the global route
   * - none (second attempt)
     - +34.8, +3.3
     - +15.9, -1.2
     - 6 gcells overflowed
     - 79 to 84%
   * - three cells, not held
     - +5.6, +3.5
     - +17.6, +14.0
     - no overflow after 11 extra iterations, 46.4% used
     - 76 to 85%
   * - three cells, untouched through global placement
     - +17.6, +3.6
     - +13.0, +14.4
     - no overflow after 8 extra iterations, 44.7% used
     - 77 to 85%
   * - four cells, untouched through the whole flow
     - +10.6, +1.9
     - +12.1, +15.0
     - no overflow after 3 extra iterations, 44.3% used
     - 55 to 67%
   * - four cells, untouched through global placement (78779e6)
     - +10.6, +1.9
     - +12.1, +15.0
     - no overflow after 3 extra iterations, 44.3% used
     - 55 to 67%

In the first trial the global placer's timing-driven repair removed two cells of each chain, since a buffer that drives a buffer is redundant to it, so the chains stay untouched through global placement. Kept untouched in the clock tree stage as well, a chain of three stopped hold repair at ``RSZ-3009`` (``insert_buffer failed on drvr_pin 'rx0_data[47]'``), because repair would buffer a port net whose only load it may not touch, and the engineering change order repairs hold on the routed tile in the same way. Commit 78779e6 holds the chains through global placement only and uses four cells, the trial with the least wire and the emptiest corner; run from its own checkout, it gave the same figures at every stage through the global route as the trial that held them throughout. The east bins are those from x = 50 um to the edge; the bins from x = 40 to 50 um stay between 80 and 100% full in every trial, with the map's scan hops.

Third attempt
=============

The third attempt is one ``make signoff`` from a checkout of 78779e6 with an empty build folder, started at 13:07 UTC. Its tile gave the same figures as the trial through the global route. The detailed route, at 12 threads, ended clean after the seventh iteration in 2 hours 21 minutes:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations, third attempt
     - 20,590
     - 4,598
     - 3,986
     - 274
     - 39
     - 5
     - 5
     - 0
   * - violations, second attempt
     - 27,495
     - 7,621
     - 6,858
     - 1,885
     - 1,362
     - 1,312
     - 1,129
     - 1,101

The ECO on the extracted route closed with one threshold swap and kept every wire::

  eco: before, setup WNS -10.5 ps TNS -10.5 ps at slow, hold WNS 9.7 ps TNS 0.0 ps at fast
  eco: 1 threshold swaps, setup WNS 4.0 ps at slow, hold WNS 9.7 ps at fast, 0 slew and 0 capacitance violations
  eco: closed by threshold and slew swaps, every wire kept
  final: setup WNS 4.0 ps TNS 0.0 ps at slow, hold WNS 9.7 ps TNS 0.0 ps at fast

The tile's sign-off then ran on this layout. Fourteen checks passed, among them slack (36 of 36 items), electrical, DRC and LVS, but every check that reads the final netlist with Yosys stopped on it, and extraction left the chains' nets without parasitics::

  FAIL  parasitics   0 of 3 items passed, 123 s
          fail SS: 1642 of 41337 loaded nets have no or partial parasitics (unrouted or open?): rx_hold1, rx_hold2, rx_hold3, rx_hold4, rx_hold5 and 1637 more
  ERROR rtl          0 of 1 items passed, 8 s
          error run: yosys exited with 1: .../layout/final.v:138026: ERROR: Cannot add cell `\rx_hold1' because a signal with the same name was already created at .../layout/final.v:30398.7-30398.15!

``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and one ``gatesim`` item stopped in the same way. The placement script had given each chain cell and the net that it drives the same name (``insert_buffer -buffer_name rx_hold -net_name rx_hold`` numbers both alike). The slack figures of this run rest on incomplete parasitics and are not used. The run was stopped before its remaining checks reported, and before the top was started.

Fourth attempt
==============

Commit 3974a58 names the chains' nets ``rx_hold_net1`` and so on. The fourth attempt went on at 16:20 UTC in the same folder from that commit, so the stage keys kept synthesis and the floorplan and ran the tile again from its placement.

Its placement, tree and global route gave exactly the third attempt's figures. The detailed route started at 17:03 UTC, gave the same violation counts after every iteration and ended clean at 19:18 UTC, and the ECO's threshold swap search again found one swap for setup +4.0 ps. The run was stopped with its session during the ECO and started again at 20:04 UTC with ``make signoff`` in the same folder, which ran the ECO, the final stage and the views, and then the tile's sign-off. Every check passed but ``record``, since the run's wire is 9% shorter than release 1.0's::

  FAIL  record       15 of 16 items passed, 0 s
          fail wire_length_um: 2.8896e+05, recorded as 3.1662e+05 (within 6.33e+03)
  SIGNOFF FAIL rcc_tile (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rcc_tile.toml --record`` on the same layout then gave ``SIGNOFF PASS rcc_tile: 28 passed``, and e18494f commits its figures to runs/signoff.csv: setup +4.0 ps at SS, hold +9.7 ps at FF, 288,956 um of wire and 24.9 mW (an estimate, each SRAM at 2.5 mW). ``lock`` was not applicable in the first of these runs, because the folder had no copy of the locked limits beside it; one was put beside it for the runs that followed.

Top placement
-------------

The same ``make signoff`` went on to the top, whose stages ran for the first time on the new RTL. Placement ended at -0.6 ps of setup with ideal clocks, where release 1.0's had +89.5 ps, and the clock tree stage ended far short::

  place: setup WNS -0.6 ps TNS -0.6 ps at slow, hold WNS -31.1 ps at fast
  cts: before repair setup WNS -184.6 ps TNS -18827.9 ps at slow, hold WNS -83.7 ps at fast
  cts: setup WNS -76.8 ps TNS -12565.9 ps at slow, hold WNS 4.8 ps TNS 0.0 ps at fast
  route: global, setup WNS -89.5 ps TNS -16450.6 ps at slow, hold WNS -50.7 ps at fast
  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (184, 66) usage=65535 limit=3300
  Error: top_global_route.tcl, 35 GRT-0228

Every path short after the tree starts at ``host_evt_ready``, whose 530 ps of input delay leaves about 610 ps for the merger's grant, the pop of the granted skid buffer and the enables of its head registers and clock gates, which the tree clocks 84 to 176 ps ahead of the port registers. In this placement the grant logic sat at y = 212 um, beside the head registers of the north tiles' sources, which the placer had drawn up the spine toward their ``evt_`` pins at y = 224 um, while the port is at y = 0. The path therefore ran 175 um north and back again (``wire7504`` 35.3 fF, ``_10355_`` 115.5 ps, ``wire849`` 79.9 ps). The top was placed by wire length alone. Its netlist differs from release 1.0's by the new RTL's gates on ``source_ready`` and ``host_evt_valid``, and the tile's views differ too; which of them moved the placement was not looked into. Setup repair on the global routes then stopped the stage in the incremental router (``GRT-0228``, an edge usage of 65,535), so no database was written and the rest of ``make signoff`` had nothing to judge.

Two changes of ``top_place.tcl`` were tried on the same netlist, each in a folder of its own at 4 threads:

.. list-table::
   :header-rows: 1

   * - placement
     - place, setup
     - clock tree, setup and hold after repair
     - global route, setup and hold after repair
   * - by wire length (as run)
     - -0.6
     - -76.8, +4.8
     - stopped at ``GRT-0228``
   * - merger held in a fence at the spine's south end
     - diverged (``GPL-0305``)
     - not run
     - not run
   * - timing-driven (59d6592)
     - +23.7
     - +6.8, +4.9
     - +0.4, +11.5, no overflow

The fence diverged as the band's had, since the placer counts every fixed cell of the core in the region's area (8,540 um2 in a region of 1,777 um2). Commit 59d6592 makes the top's global placement timing-driven. The tree stage then repairs to +6.8 ps, against +8.9 ps in release 1.0, and the PHY clock pin comes 89.7 ps after the mean S1 register at SS and 58.0 ps at FF.

Fifth attempt
=============

The fifth attempt went on at 21:14 UTC in the same folder from e18494f. The stage keys kept every stage of the tile, whose sign-off ran again and passed with the recorded figures (``SIGNOFF PASS rcc_tile: 29 passed``, ``lock`` and ``record`` among them), and ran the top from its placement.

.. list-table::
   :header-rows: 1

   * - top stage
     - setup WNS
     - hold WNS
     - PHY clock pin minus mean S1 register, SS and FF
   * - placement, ideal clocks
     - +23.7
     - -31.1
     - not built
   * - clock tree, after repair
     - +6.8
     - +4.9
     - 89.7, 58.0
   * - global route, before repair
     - -3.4
     - not recorded
     - not recorded
   * - global route, after repair, no overflow
     - +0.4
     - +11.5
     - 81.9, 52.1

The tree clocks the four tiles' clock pins from 304.3 to 325.1 ps at SS, and the host port registers within 54.0 ps of each other. The top's detailed route started at 21:46 UTC and was cut off with the machine that ran it, before it ended, so no routed top, top sign-off, flat timing or gate-level own check came of this attempt.

Sixth attempt
=============

The sixth attempt is one ``make signoff`` from a new checkout of e18494f with an empty build folder on a new machine, started at 21:55 UTC.
Every stage gave the same figures as on the earlier machine. The tile's detailed route ran from 22:16 to 00:24 UTC with the third attempt's violation count after every iteration, its ECO found the same threshold swap, and its sign-off passed with the recorded figures::

  final: setup WNS 4.0 ps TNS 0.0 ps at slow, hold WNS 9.7 ps TNS 0.0 ps at fast
  SIGNOFF PASS rcc_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's placement, tree and global route repeated the fifth attempt's figures, and its detailed route ended clean after the seventh iteration. Its ECO then rebalanced the tile clock pins, buffered 22 nets with slow loads, repaired hold and routed every signal net again::

  eco: before, setup WNS 11.0 ps TNS 0.0 ps at slow, hold WNS -21.6 ps TNS -83.5 ps at fast
  eco: 3 clock leaves over 70 ps at SS take SLVT: clkbuf_far_23 70.6 ps, clkbuf_far_24 84.5 ps, clkbuf_far_22 78.0 ps
  eco: after, setup WNS 0.6 ps TNS 0.0 ps at slow, hold WNS 2.1 ps TNS 0.0 ps at fast
  final: phy clock at slow: pin 688.4 ps, 2072 S1 registers 561.8 to 629.7 ps (mean 589.1), difference 99.3 ps (58.7 to 126.6)
  final: phy clock at fast: pin 429.0 ps, 2072 S1 registers 343.5 to 390.7 ps (mean 361.8), difference 67.2 ps (38.3 to 85.5)

The top's sign-off failed two checks::

  FAIL  clocks       8 of 10 items passed, 612 s
          fail slew/func/TT: 78.369 ps (at most 60), u_cfg_decode.head_valid$_SDFF_PN0_/CLK; 9 of 6154 pins over
  FAIL  record       14 of 16 items passed, 0 s
          fail cell_area_um2: 3974.1, recorded as 4643.6 (within 92.9)
          fail setup_slack_ns: 0.000574, recorded as 0.031851 (within 0.0235)
  SIGNOFF FAIL rcc_top (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

``record`` compares with release 1.0's figures, which runs/signoff.csv still held for the top. The nine clock pins over the limit are every sink of three leaves that the tree stage made as copies of port leaves beside their driver, 63 to 72 um from their sinks:

.. list-table::
   :header-rows: 1

   * - leaf
     - sinks
     - distance from the driver
     - wire
     - worst sink slew at SS
     - at TT
   * - ``clknet_far_24``
     - four decoder registers (``head_valid``, ``skid_ready``, ``spare_valid``, ``parse_state[1]``)
     - 70 um
     - 13.2 fF
     - 83.5
     - 78.4
   * - ``clknet_far_22``
     - scan lockup latches 8 to 11
     - 63 um
     - not read
     - 77.4
     - 72.0
   * - ``clknet_far_23``
     - the merger's ``head_valid[2]``
     - 72 um
     - not read
     - 69.1
     - 64.0

Each driver, a BUFx8 already made SLVT by the ECO, switches in 17 to 23 ps at TT, so the slew at the sinks is the wire's. It is only 1.07 times higher at SS than at TT, where the ECO's swap rule assumes the 1.21 of a leaf set by its cell, so the swap left all three over the limit. A buffer at the sinks would add a stage, and the lockup latches behind ``clknet_far_22`` launch the top's worst setup path (to ``gen_bus[1].u_s2.out_valid``, +0.6 ps). Commit d3a7463 therefore has the top's ECO route a clock leaf again at double width and spacing on M4 to M7 when a sequential sink exceeds 64 ps at SS, which keeps its cells and stage count. The own checks of this pass ran on the layout before the fix.

The project's own checks then ran on the sixth attempt's layout. The scan flush (4 tile chains, 16 top chains), the four-state reset simulation and the target checks passed at both levels, and the hand-off views were written. Flat timing met setup (+0.6 ps at SS) and hold (+2.1 ps at FF) in both modes, with the PHY clock pin 99.3 ps after the mean S1 register at SS and 67.2 ps at FF, but it failed on the tile port budgets::

  mode=func corner=slow ... result=FAIL reasons="u_tile_ne cfg input budget broken by 14.2 ps; u_tile_sw cfg_clearing output budget broken by 12.3 ps; u_tile_se cfg input budget broken by 4.8 ps; u_tile_se cfg_clearing output budget broken by 40.2 ps"
  mode=func corner=fast ... result=FAIL reasons="u_tile_nw evt_ready input budget broken by 5.7 ps"

Every one of these paths meets timing with the tile's real delays (slack 36.3 ps at SS through ``u_tile_se/cfg_clearing``, 342.9 ps to ``u_tile_ne/cfg_valid``, 37.2 ps at FF through ``u_tile_nw/evt_ready``), but the top's part of each takes more than the half of the period that the tile's constraints leave it. All three groups come from the gates that d45166e puts on valid and ready outputs:

- ``cfg_valid`` of each tile is ``tile_request & rst_n`` in the decoder. The decoder's reset is the top's reset register ``u_ctrl.core_rst_n``, which reaches the four gates through four buffers of its fanout tree (701 to 921 ps at SS), so the pin of ``u_tile_ne`` is reached at 1,031 ps, 414 ps after the tile's mean register clock, against 400.
- ``cfg_clearing`` of ``u_tile_se`` leaves the tile 245 ps after its mean register clock and passes eleven gates of the decoder (``tile_blocked`` and the command state) to the enables of its head entry, 860 ps of the period against 820.
- ``evt_ready`` of ``u_tile_nw`` comes from the merger's ``skid_ready[0]`` through the new reset gate, and that register is clocked 41 ps before the top's mean at FF, so the pin's loads see it 5.7 ps before the tile's mean register clock.

The top's repair and the sign-off time the tiles by their Liberty views, which carry the routed tile's own delays rather than the budgets, so they see these paths as met. A top that keeps the budgets must be repaired against them, from views or constraints that give each tile port its budget, and this has not been done.

Seventh pass
------------

The seventh pass ran the top's ECO of d3a7463 on the sixth attempt's routed top (``make eco-top slew-top final-top bumps``), then ``signoff run signoff/rcc_top.toml --record`` and the top's own checks. The ECO found the same three leaves on its own wires and routed them wide::

  eco: 3 clock leaves over 64 ps at SS routed wide: clknet_far_23 68.7 ps, clknet_far_24 82.0 ps, clknet_far_22 76.2 ps
  eco: after, setup WNS 7.7 ps TNS 0.0 ps at slow, hold WNS 2.7 ps TNS 0.0 ps at fast

The worst clock sink came to 57.4 ps at TT (``u_evt_merge.head_valid[2]``) and ``clocks`` passed, and setup gained 7.1 ps, since the lockup latches behind ``clknet_far_22`` are now clocked earlier. Sign-off failed on DRC alone::

  FAIL  drc          3 of 4 items passed, 1489 s
          fail rule/M4.W.3: 12 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (66.42, 33.47) in rcc_top, (66.28, 33.47) in rcc_top, (66.42, 46.76) in rcc_top and 9 more; stock blocks have none
  SIGNOFF FAIL rcc_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

The kit forbids a width that is an even multiple of the minimum on M4 to M7, and the markers lie on ``clknet_far_22``. Commit 7b0b25c takes three times the minimum width. Flat timing gave the sixth attempt's budget misses again (``u_tile_se`` ``cfg_clearing`` by 41.2 ps, ``u_tile_ne`` ``cfg`` by 14.3 ps, ``u_tile_sw`` ``cfg_clearing`` by 12.6 ps, ``u_tile_se`` ``cfg`` by 5.2 ps at SS, ``u_tile_nw`` ``evt_ready`` by 5.5 ps at FF), with setup +7.7 ps and hold +2.7 ps. The scan flush and the four-state reset simulation passed on the top's new netlist.

Eighth pass
-----------

The eighth pass ran the top's ECO of 7b0b25c on the same routed top, in the same way. The three leaves took the wide rule again, the ECO route ended clean after its seventh iteration, and sign-off passed::

  eco: after, setup WNS 8.8 ps TNS 0.0 ps at slow, hold WNS 2.7 ps TNS 0.0 ps at fast
  PASS  clocks       10 of 10 items passed, 593 s
  PASS  drc          3 of 3 items passed, 1378 s
  SIGNOFF PASS rcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst clock sink is 57.4 ps at TT, the host port registers lie within 50.2 ps of their mean at SS, and ``--record`` wrote the top's figures to runs/signoff.csv (setup +8.8 ps, hold +2.7 ps, 3,974 um2 of standard cells). The target checks passed again. Flat timing gave setup +8.8 ps and hold +2.7 ps in both modes, with the PHY clock pin 98.9 ps after the mean S1 register at SS and 67.0 ps at FF, and the seventh pass's budget misses, so the new RTL is not signed off.

Seventh attempt
===============

The budget misses come from the top's repair, which timed each tile by its own view and so could use the slack that the tile keeps behind a pin. Commit 35d05fe writes a budget view of the tile beside its own views (``rcc_tile_budget_ss.lib`` and ``rcc_tile_budget_ff.lib``). Each budgeted arc is moved to its budget where that is tighter, counted from the tile's mean register clock latency (294.4 ps at SS, 182.1 ps at FF on the routed tile) with 10 ps to spare: setup and the latest output delay at SS, hold and the earliest output delay at FF. ``cfg_valid`` thus needs 456.6 ps of setup at SS where the tile's own view asks 57.5 ps, and ``cfg_clearing`` leaves the tile at 625.4 ps rather than 501.9 ps. The top's placement, tree, routes, ECO and slew repair read the budget views; its final report, sign-off and flat timing read the tile's own views. The tile is unchanged, so the stage keys kept every tile stage of the sixth attempt, and the tile's own views came out byte for byte as before.

The top ran again from synthesis in the sixth attempt's folder, at 4 threads and 12 for the routes, from 05:37 UTC::

  place: setup WNS -0.0 ps TNS -0.0 ps at slow, hold WNS -46.2 ps at fast
  cts: setup WNS 1.7 ps TNS 0.0 ps at slow, hold WNS 4.9 ps TNS 0.0 ps at fast
  route: global, setup WNS -28.5 ps TNS -102.7 ps at slow, hold WNS -25.0 ps at fast
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The global route itself had no overflow (23.5% of the resources). Its hold repair, with a margin of 12 ps, then inserted and removed buffers for about 20 minutes on ``u_evt_merge.head_data[101]/SI``, which stayed at +6.0 ps, the same endless repair that had set the margin to 12 ps before, and the incremental route that closes the stage ended congested. Where that congestion lay was not found, since the stage writes no database and a copy of it with ``-allow_congestion`` was stopped to free the cores for the route. Commit 3854f10 sets the margin to 5 ps and leaves the rest to the ECO. The stage then ended clean with 172 hold buffers, and the detailed route ended clean after its sixth iteration::

  route: global after repair, setup WNS 8.3 ps TNS 0.0 ps at slow, hold WNS 5.1 ps TNS 0.0 ps at fast
  route: detailed, 0 violations left

On the extracted route the ECO started at setup +12.0 ps and hold -24.2 ps (2,010 ps in all) against the budget views, and its hold repair stopped at ``u_tile_sw/cfg_wdata[19]``::

  eco: before, setup WNS 12.0 ps TNS 0.0 ps at slow, hold WNS -24.2 ps TNS -2010.0 ps at fast
  0 |       0 |       0 |            0 |    +0.0% | -20.421 | -1341.270 | u_tile_sw/cfg_wdata[34]
  final |       0 |     212 |            0 |    +0.0% | -16.719 | -191.217 | u_tile_sw/cfg_wdata[19]
  eco: after, setup WNS -6.6 ps TNS -9.9 ps at slow, hold WNS -19.4 ps TNS -222.8 ps at fast

Every hold miss left after the ECO route is a ``cfg_wdata`` pin of a south tile against its budget (eighteen pins, 5.0 to 19.4 ps short). The decoder's ``tile_cfg_wdata`` registers drive all four tiles through one inverter, the repair keeps 100 ps of setup at every driver of a path, and the north tiles' branch of that net has less, so the repair cannot delay the south branch. The check includes the budget view's 10 ps of margin and the 10 ps of extra hold uncertainty that the top's repair keeps at the tile clock pins. The setup misses were ``_19113_/ENA``, a clock gate of the decoder reached from ``u_tile_sw/cfg_clearing`` (-6.6 ps against the budget), and ``u_evt_merge.host_evt_data[18]`` (-3.2 ps).

The ECO's last step, which gives cells on the paths still short of hold a slower flavour, then stopped with a segmentation fault in ``sta::Path::vertex``, since it kept the path ends that it had found before its first swap. Commit 78c4f19 finds each endpoint's path again after the swaps before it and adds a pass that gives cells on paths short of setup a faster flavour. Tried on the ECO route's database, it slowed the buffers of the decoder's gated clock, which mended the tile pins but took the registers behind that clock 3.5 ps short of hold with the tiles' own views. Commit 05ee593 therefore leaves every cell that drives a clock net alone, and takes a swap back when the worst slack of its check falls or the other check gains a failing endpoint. On the same database it made nine hold and two setup swaps::

  eco: after swaps, setup WNS -1.5 ps at slow, hold WNS -11.1 ps TNS -73.4 ps at fast

With the tiles' own views that database gives setup +10.2 ps and hold +2.0 ps, with the extra 10 ps of hold uncertainty at the tile clock pins still applied. The ECO stage was then run again from the detailed route on 05ee593.

That run gave the same lines at every step, then::

  eco: after swaps, setup WNS -1.5 ps at slow, hold WNS -11.1 ps TNS -73.4 ps at fast
  eco: 2 slew swaps: hold18538 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L, hold18533 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L
  final: setup WNS 10.2 ps TNS 0.0 ps at slow, hold WNS 2.0 ps TNS 0.0 ps at fast

The final report reads the tiles' own views. Flat timing then passed in all four sessions, and every tile port budget is kept with room:

.. list-table:: Flat timing of the seventh attempt (``make flat-timing``, ps)
   :header-rows: 1

   * - figure
     - sixth attempt, eighth pass
     - seventh attempt
   * - setup at SS, func
     - +8.8
     - +10.1
   * - hold at FF, func and shift
     - +2.7
     - +2.0
   * - least budget margin at SS, NW, NE, SW, SE
     - +11.3, -14.3, -12.6, -41.2
     - +41.0, +42.6, +43.9, +77.8
   * - least budget margin at FF, NW, NE, SW, SE
     - -5.5, +1.9, +21.4, +28.0
     - +39.1, +30.7, +16.3, +24.1
   * - PHY clock pin after the mean S1 register, SS and FF
     - +98.9, +67.0
     - +79.4, +52.2

The top's scan flush (16 chains of 2,590 to 2,592 flops) and four-state reset simulation passed on the new netlist, and so did ``make check-targets`` with the top's figures from the sign-off run below (SLVT 6.2% at the top, IR drop summed over both levels 1.05% on ``VDD`` and 0.96% on ``VSS``, no cell or top signal in the PHY's keep-out). ``signoff run signoff/rcc_top.toml --record`` failed on two checks, and 27 passed, DRC, LVS, slack (setup +10.1 ps at SS, hold +2.0 ps at FF) and IR drop (0.76% on ``VDD``, 0.69% on ``VSS``) among them::

  FAIL  crossings    2 of 3 items passed, 78 s
          fail reset/rst_n: rst_n to u_ctrl.u_rst_sync.first_stage: stage 1 of 2 (u_ctrl.u_rst_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[0], u_ctrl.u_rst_sync.sync_out
  FAIL  clocks       8 of 10 items passed, 458 s
          fail port_skew/func/SS/clk: 0.086095 ns (at most 0.0588), u_evt_merge.host_evt_data[76]$_DFFE_PP_/CLK at 0.4719, mean 0.558; 361 of 867 port registers over
          fail port_skew/func/TT/clk: 0.065569 ns (at most 0.0588), u_evt_merge.host_evt_data[76]$_DFFE_PP_/CLK at 0.3567, mean 0.4222; 180 of 867 port registers over
  SIGNOFF FAIL rcc_top (not signed off): 27 passed; failed: crossings, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The figures that ``--record`` wrote lie within 2% of the eighth pass's (3,900 against 3,974 um2 of cells, 761,200 against 758,983 um of wire, 210.8 against 210.8 mW), so runs/signoff.csv keeps the eighth pass's, which a passing run recorded.

The scan stitch ends each top chain on the ungated flop nearest its ``scan_out`` port, and in this placement that was the reset synchronizer's first stage for chain 0. Commit 2dd5c63 passes over every first stage when it picks a chain's end. It has not been run, since the stitch is part of the top's placement stage.

All but 61 of the 867 host port registers lie behind the merger's and the decoder's clock gates, and the gated trees end at different depths. Read at SS on the final top with the tiles' own views (late arrival, ps):

.. list-table:: Clock arrival at the host port registers by branch, SS
   :header-rows: 1

   * - branch
     - registers
     - arrival
   * - gate ``_10293_``, ``host_evt_data``
     - 128
     - 506 to 514
   * - gate ``_10291_``, merger head registers
     - 124
     - 507 to 522
   * - gates ``_10283_`` and ``_10282_``, decoder head and spare entries
     - 130
     - 527 to 536
   * - gate ``_10289_``, merger head registers
     - 124
     - 540 to 547
   * - gates ``_10287_`` and ``_10285_``, merger head registers
     - 248
     - 590 to 601
   * - gate ``_10276_``, merger head registers
     - 52
     - 602 to 607
   * - ungated leaves, valid, ready and skid registers, ``core_rst_n``
     - 61
     - 559 to 622

The eighth pass's tree, on the placement of the real views, kept them within 52.8 ps of their mean. The tree stage keeps each gated branch's stage count but not its latency, and the ECO balances the tile clock pins but not these gates. Commit 40fbc17 adds such a step to the top's ECO: it measures each clock gate's host port registers on the extracted wires against the mean clock arrival of all registers, and puts BUFx4 pads ahead of the gate's clock pin until they lie within 48.8 ps of it. In a scratch session on the seventh attempt's detailed route, up to the ECO's repair, it gave::

  eco: clock gate _19126_, 124 host port registers at 483.2 to 498.0 ps against a mean of 567.3 ps
  eco: clock gate _19128_, 128 host port registers at 481.4 to 490.2 ps against a mean of 567.3 ps
  eco: 5 clock gates of host port registers too early
  eco: clock gate _19126_, 2 pads added, host port registers at 521.7 to 536.6 ps
  eco: clock gate _19128_, 2 pads added, host port registers at 518.9 to 527.7 ps

The mean then came to 569.4 ps, so every gated host port register lay within 50.5 ps of it. The step has not been run through a whole ECO, and the next run of the top from placement takes it with the scan stitch of 2dd5c63. The tile of the sixth attempt stands, and no single ``make signoff`` has yet passed at every level.

Eighth attempt
==============

The eighth attempt is one ``make signoff`` on 40fbc17 in the same folder, started at 09:17 UTC. The stage keys kept every tile stage, and the tile's sign-off passed again (29 checks). The top ran again from its placement, since the scan stitch of 2dd5c63 is part of it, and chain 0 now ends on a flop of the top's own segment. Placement and the tree gave the seventh attempt's figures, and the global route stage ended at +11.1 ps of setup and +5.0 ps of hold. The detailed route ended clean, and the ECO padded the five early clock gates as in the trial above::

  eco: before, setup WNS 8.5 ps TNS 0.0 ps at slow, hold WNS -20.1 ps TNS -955.5 ps at fast
  eco: clock gate _19126_, 2 pads added, host port registers at 523.4 to 538.2 ps
  eco: clock gate _19128_, 2 pads added, host port registers at 520.7 to 529.0 ps
  eco: after, setup WNS 6.5 ps TNS 0.0 ps at slow, hold WNS -18.0 ps TNS -213.7 ps at fast
  eco: after swaps, setup WNS 3.8 ps at slow, hold WNS -9.7 ps TNS -55.9 ps at fast
  final: setup WNS 3.8 ps TNS 0.0 ps at slow, hold WNS 0.0 ps TNS 0.0 ps at fast
  final: host port registers at slow: 865, insertion delay 519.4 to 586.7 ps, mean 544.6, skew 67.3 ps

The ECO's figures are against the budget views, and the hold still short after the swaps lies on south tile ``cfg_wdata`` pins, whose check carries 20 ps of margin. The final report reads the tiles' own views. The top's sign-off then passed::

  PASS  crossings    3 of 3 items passed, 421 s
  PASS  clocks       10 of 10 items passed, 589 s
  PASS  slack        30 of 30 items passed, 420 s
  PASS  drc          3 of 3 items passed, 1750 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS rcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +2.3 ps at SS (``host_evt_ready`` to the clock gate ``_19120_``) and hold +0.05 ps at FF (a merger skid register to the scan input of ``u_evt_merge.head_data[448]``). The host port registers lie within 45.7 ps of the mean clock arrival at SS (0 of 866 over), the worst clock sink is 51.9 ps at TT, LVS has 0 shorts and 0 of 25,484 nets open, and the figures lie within 2% of the recorded ones (3,907 um2 of cells, 760,707 um of wire, 210.8 mW).

The own checks then passed on this layout: the scan flush (4 tile chains of 2,206 to 2,208 flops, 16 top chains of 2,590 to 2,592), the four-state reset simulation at both levels, flat timing in all four sessions (setup +2.3 ps at SS, hold +0.0 ps at FF with no failing endpoint, the PHY clock pin 83.9 ps after the mean S1 register at SS and 55.4 ps at FF, least budget margins +31.6 ps at SS and +17.8 ps at FF), the target checks (utilization 56.0% at the start and 75.2% at the end, channel 2.43 um, SLVT 6.2% and 6.1%, IR drop summed 1.05% on ``VDD`` and 0.96% on ``VSS``, PHY keep-out clean, latency 9 cycles) and the hand-off views. The ``make signoff`` ended without a failed step at 11:53 UTC, 2 hours 36 minutes after its start, so the RTL of d45166e is signed off on 40fbc17. ``signoff run --release`` then ran on each level in the same clone on 3b66708, which differs from 40fbc17 in documents and the now empty pending list alone, each with its own output folder (build/signoff/release_tile and build/signoff/release_top, side by side), and gave SIGNOFF PASS on both (29 and 30 checks).

.. list-table:: Before and after the budget views and the clock gate pads (top, extracted)
   :header-rows: 1

   * - figure
     - sixth attempt, eighth pass
     - seventh attempt
     - eighth attempt
   * - sign-off
     - PASS
     - FAIL (crossings, clocks)
     - PASS
   * - setup at SS, hold at FF (ps)
     - +8.8, +2.7
     - +10.1, +2.0
     - +2.3, +0.05
   * - host port registers from the mean at SS (ps)
     - within 58.8
     - 86.1
     - 45.7
   * - least tile port budget margin, SS and FF (ps)
     - -41.2, -5.5
     - +41.0, +16.3
     - +31.6, +17.8
   * - ``make flat-timing``
     - FAIL
     - PASS
     - PASS
