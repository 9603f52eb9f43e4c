===========
Release run
===========

The release run is one ``make signoff`` from a clean clone with an empty build folder. It builds the tile and the top to GDS with their ECOs, signs off each level with ``signoff run``, runs the project's own checks and writes the hand-off views. Detailed routing and the ECO routes run at 12 threads, every other stage at 4. The run spans more than one working session, so a stopped run is started again with ``make signoff`` in the same clone, and the stage keys (flow/scripts/stage_key.py) keep every finished stage.

The third attempt, finished on 8c60689 after a slew stage was added to the top, gives SIGNOFF PASS at both levels, passes every own check and the release bars, and is release 1.0. The first two attempts were lost with their machines.

First attempt
=============

The first attempt, on commit e0b4de5, was started at 23:50 UTC and stopped about 110 minutes later, in the second iteration of the tile's detailed route, when its machine was shut down. Its build folder was lost with the machine, so nothing of it carries over. Up to that point it had repeated the fifth build exactly (global-route repair ending at -130.0 ps, then 23,732 and 4,644 router violations after the first two iterations).

Second attempt
==============

The second attempt runs on commit e0b4de5 from a new clone, started at 01:31 UTC. The tile's stages so far:

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures from the log
   * - synthesis, scan, floorplan, power grid
     - 01:34
     -
   * - placement
     - 01:37
     -
   * - clock tree
     - 01:41
     -
   * - global route
     - 02:02
     -
   * - detailed route
     - 04:30
     - 23,732, 4,644, 4,414, 432, 39, 15 and 5 violations after iterations 0 to 6, none after the seventh (the fifth build gave the same first four counts)
   * - ECO
     - 07:43
     - every line equal to the third ECO of the sixth build, route 3 h 5 min, setup +26.5 ps at SS and hold +6.4 ps at FF after it
   * - extraction, final, views
     - 07:45
     -
   * - ``signoff run signoff/rcc_tile.toml``
     - 07:51
     - SIGNOFF PASS, 28 checks

The tile's ECO so far prints exactly what the third ECO of the sixth build printed (runs/sixth_build_third_eco.rst)::

  eco: before, setup WNS -121.6 ps TNS -506.4 ps at slow, hold WNS 6.8 ps TNS 0.0 ps at fast
  eco: 4 threshold swaps, setup WNS 6.0 ps at slow, hold WNS 6.8 ps at fast, 49 slew and 0 capacitance violations
  eco: 30 buffers among slow loads
  eco: 45 cells changed, 78 nets with new guides
  eco: wires of 38868 nets taken off
  [INFO DRT-0199]   Number of violations = 24363.
  [INFO DRT-0199]   Number of violations = 5441.
  [INFO DRT-0199]   Number of violations = 0.
  eco: after, setup WNS 26.5 ps TNS 0.0 ps at slow, hold WNS 6.4 ps TNS 0.0 ps at fast

The ECO route took 3 hours 5 minutes (3 hours 31 minutes in the third ECO), so the tile's ECO alone is about a third of the run. The tile's sign-off, in about 6 minutes, gave::

  SIGNOFF PASS rcc_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal those of the third ECO's sign-off: setup +24.2 ps at SS, hold +6.4 ps at FF, clock slew 43.7 ps at TT, port register skew 35.5 ps, IR drop 0.40% on the worse rail, 25.2 mW, 0 DRC markers, and 40,758 placed cells at 75.5% utilization. The lock check is not applicable because the clone stands apart from the locked limits' folder, as in CI.

The run then went on to the top's stages. It was stopped in the top's detailed route when its working session ended, and was started again with ``make signoff`` in the same clone. The stage keys kept every finished stage: the tile's stages and the top's up to global route ran no command, and the tile's sign-off ran again and passed again with the same figures. The top's detailed route started over and was in its first iteration (8,284 violations after iteration 0) when the machine was shut down. Its build folder was lost with the machine, so nothing of the top's route carries over and the top of this attempt gave no verdict.

Third attempt
=============

The third attempt runs on commit 7326ad7 from a new clone on a new machine, started at 09:00 UTC with an empty build folder. Its flow, RTL, settings and limits are those of e0b4de5: the commits between them add run records and README text and take the flat timing row out of signoff/pending. The locked limits' folder was linked beside the clone, so that ``signoff`` compares the lock (``signoff lock`` in the clone: LOCK PASS). Its stages and figures are added here as they end.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures from the log
   * - synthesis, scan, floorplan, power grid
     - 09:01
     -
   * - placement
     - 09:05
     - setup +90.7 ps at SS, hold -72.6 ps at FF (ideal clock)
   * - clock tree
     - 09:08
     - setup +32.9 ps, hold +4.1 ps; port registers 304.8 to 360.1 ps at SS (skew 55.3 ps), 170.4 to 204.2 ps at FF
   * - global route
     - 09:26
     - setup +4.4, -18.5 and -130.0 ps at SS before and after the two repair rounds, hold +14.4 ps at FF after them
   * - detailed route
     - 11:50
     - 23,732, 4,644, 4,414, 432, 39, 15 and 5 violations after iterations 0 to 6, none after the seventh, as in the second attempt; 2 h 24 min at 12 threads
   * - ECO, swaps and repair
     - 11:55
     - every line as in the second attempt: setup -121.6 ps before and +6.0 ps after 4 threshold swaps, 49 slew violations, 30 buffers among slow loads, 45 cells changed, wires of 38,868 nets taken off
   * - ECO route
     - 14:54
     - 24,363, 5,441, 4,511, 308, 23, 11 and 11 violations after iterations 0 to 6, none after the seventh; setup +26.5 ps at SS and hold +6.4 ps at FF after it, as in the second attempt; 2 h 59 min at 12 threads
   * - extraction, final, views
     - 15:00
     - setup +26.3 ps, hold +6.4 ps; port registers 292.8 to 352.3 ps at SS (skew 59.5 ps), 168.3 to 209.2 ps at FF
   * - ``signoff run signoff/rcc_tile.toml``
     - 15:05
     - SIGNOFF PASS, 29 checks, ``lock`` included

The tile's sign-off gave::

  SIGNOFF PASS rcc_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of the second attempt: setup +24.2 ps at SS and hold +6.4 ps at FF, clock slew 43.7 ps at TT, port register skew 35.5 ps, IR drop 0.40% on the worse rail, 25.2 mW (an estimate, each SRAM at 2.5 mW), 0 DRC markers, no router violations, and 40,758 placed cells at 75.5% utilization. The top's stages started at 15:05.

The top's stages so far:

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures from the log
   * - synthesis, scan, floorplan, power grid
     - 15:06
     - 6,142 flops swapped to SDFH
   * - placement
     - 15:07
     - setup +89.5 ps at SS, hold -37.2 ps at FF (ideal clock)
   * - clock tree
     - 15:10
     - setup +8.9 ps, hold +4.6 ps; tile clock pins 305.5 to 326.1 ps at SS (skew 20.5 ps) and 183.9 to 199.3 ps at FF; PHY clock pin 84.6 ps after the S1 registers' mean at SS, 54.4 ps at FF
   * - global route
     - 15:21
     - setup +14.7 and +13.7 ps at SS before and after repair, hold +11.7 ps at FF after it
   * - detailed route
     - 15:46
     - 8,284, 1,419, 1,161, 48, 13, 11 and 11 violations after iterations 0 to 6, none after the seventh; 21 min at 12 threads
   * - ECO, swaps and repair
     - 15:55
     - setup +27.9 ps at SS and hold -17.6 ps at FF before; 2 clock leaves to SLVT; tile clock pins 291.2 to 355.0 ps, aimed at 312.8 ps, ``u_tile_nw`` 2 pads out and ``u_tile_se`` 1 in, all four then 306.1 to 314.3 ps; 61 buffers among slow loads, 138 cells changed, wires of 27,589 nets taken off
   * - ECO route
     - 16:18
     - 8,291, 1,338, 885, 41, 17, 16 and 16 violations after iterations 0 to 6, none after the seventh; setup +32.6 ps at SS and hold +2.2 ps at FF after it; 23 min at 12 threads
   * - hold swaps, final, bumps
     - 16:22
     - no hold swap needed; setup +32.3 ps, hold +2.2 ps; tile clock pins 308.9 to 315.4 ps at SS (skew 6.6 ps) and 181.1 to 202.1 ps at FF (21.0 ps); PHY clock pin 98.7 ps after the S1 registers' mean at SS, 65.2 ps at FF; bumps: 84 ``VDD``, 71 ``VSS``, 3 ``VDDA``, 3 ``VSSA``
   * - ``signoff run signoff/rcc_top.toml``
     - 16:43
     - SIGNOFF FAIL: ``electrical`` fails with 5 pins over the 320 ps slew limit at SS, worst ``gen_bus[5].u_s2.out_data[104]$_DFF_P_/D`` 329.3 ps and ``gen_bus[0].u_s2.out_data[180]$_DFF_P_/D`` 327.4 ps (S2 station inputs), in both modes; the other 29 checks pass, ``levels``, ``drc`` and ``routing`` included

The top of this attempt on 7326ad7 therefore gives SIGNOFF FAIL::

  FAIL  electrical   11 of 13 items passed, 348 s
          fail slew/func/SS: 5 pins over; worst gen_bus[5].u_s2.out_data[104]$_DFF_P_/D 0.3293 ns (at most 0.32), gen_bus[0].u_s2.out_data[180]$_DFF_P_/D 0.3274 ns (at most 0.32)
  SIGNOFF FAIL rcc_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The ECO buffers loads over 90% of the limit on the extracted wires of the detailed route (61 nets here), and then routes every signal net again, so a net that it did not touch can come out of the new route with a longer wire. Nothing after the ECO route judged slew again: its hold swap stage judges hold alone. The 5 pins are the loads and outputs of three ``INVx1_ASAP7_75t_R`` cells (``_14676_``, ``_17150_`` and ``_17119_``) that drive S2 station inputs over the spine.

Slew stage, and the run's end on 8c60689
----------------------------------------

Commit 8c60689 adds a stage after the top's ECO (``slew-top``, flow/scripts/eco_slew_swaps.tcl). It reads the ECO's database and its extracted wires, finds every pin over the limit that the timer applies, and gives the driver of each a faster threshold flavour of the same cell (RVT to LVT, LVT to SLVT), one step at a time, keeping a step only while hold at FF and setup at SS stay at or above zero. A swap keeps the cell's outline and pins, so every wire and the extraction stand. The stage stops the flow when any pin is still over the limit. The top's final stage reads its database in place of the ECO's. The tile has no such stage, because its ECO route left no pin over the limit.

The stage was first run on this attempt's top in a scratch folder, and its refusal of a limit that it cannot meet was shown by tests/cases/eco_slew_tight.sh (``make eco-slew-case``), which runs it on the ECO's database once with the top's constraints and once with the limit cut to 200 ps::

  ok: stage passed on the ECO route: eco: after slew swaps, setup WNS 32.3 ps at slow, hold WNS 2.2 ps at fast, 0 slew violations
  ok: stage failed with the limit at 200 ps: Error: eco_slew_swaps.tcl, 63 eco: 356 pins remain over the slew limit

The clone was then moved to 8c60689 and ``make signoff`` was started again at 17:14 UTC. The stage keys found no change in any of the tile's stages or in the top's stages up to its ECO, so none of them ran again. The tile's sign-off ran again and passed again with the same figures, and the top went on from the new stage::

  eco: before, setup WNS 32.3 ps TNS 0.0 ps at slow, hold WNS 2.2 ps TNS 0.0 ps at fast
  eco: 3 drivers with pins over 320.0 ps: _14676_, _17150_, _17119_
  eco: 3 slew swaps: _14676_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L, _17150_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L, _17119_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L
  eco: worst slew of those pins now 274.1 ps
  eco: after slew swaps, setup WNS 32.3 ps at slow, hold WNS 2.2 ps at fast, 0 slew violations

.. list-table::
   :header-rows: 1

   * - stage (8c60689)
     - ended (UTC)
     - figures from the log
   * - ``signoff run signoff/rcc_tile.toml``
     - 17:21
     - SIGNOFF PASS, 29 checks, figures as before
   * - slew swaps
     - 17:22
     - 3 drivers from RVT to LVT, 0 pins over 320 ps, setup +32.3 ps and hold +2.2 ps unchanged
   * - final, bumps
     - 17:26
     - setup +32.3 ps at SS, hold +2.2 ps at FF, no slew, capacitance or fanout violator; tile clock pins, PHY clock pin and bumps as on 7326ad7
   * - ``signoff run signoff/rcc_top.toml``
     - 17:48
     - SIGNOFF PASS, 30 checks with ``lock`` and ``levels``

The top's sign-off gave::

  PASS  electrical   13 of 13 items passed, 330 s
  SIGNOFF PASS rcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +31.9 ps at SS and hold +2.2 ps at FF in both modes, clock slew 55.6 ps at TT, port register skew 46.7 ps, IR drop 0.78% on the worse rail, 214.5 mW (an estimate, each tile at its own run's 25.2 mW and the PHY at the specification's 150 mA), 0 DRC markers, no router violations, 25,808 placed cells at 61.9%, and a die of 93,645 um2 against the outline goal of 96,600 um2.

The three attempts repeat each other line for line at 12 routing threads and 4 for every other stage, so the run is deterministic on this flow.

Weakness: the tile's detailed route starts 130 ps short
-------------------------------------------------------

The release run takes about ten and a half hours, more than a working session, and a third of it is the tile's ECO route, which routes the whole tile a second time because of slew violations. Their cause was read on this attempt's saved databases, in sessions of their own beside the run (1 and 2 threads):

- The global route stage ends at -130.0 ps at SS with 50 input pins over the 320 ps slew limit on its own global routes (``sta::max_slew_violation_count``), the worst 506.7 ps at ``_39855_/A2``. The worst path runs from ``u_extract0.word_sop`` through ``_39680_`` (``INVx1`` SLVT, 11 loads, 42.1 fF, 465.7 ps) and ``_39855_`` (``AO21x1``, 6 loads, 27.9 fF, 446.5 ps, 326.8 ps of delay) to ``u_extract0.count_drop_sop``.
- Its second repair round ended at +10.2 ps of setup and +14.9 ps of hold on the global routes that it was given. The legalization after it moved cells by up to 12.2 um, and the incremental global route that follows routed their nets again; the stage then reads -130.0 ps and writes its database with no repair after them.
- ``repair_design`` with the stage's margins, run once on that saved database, found 35 nets over the limit less its margin and cleared all 50 violations with 22 resized cells and 34 buffers.
- The same 14 nets exceed 320 ps on the detailed route's extracted wires (40 pins), where the ECO counts 49 slew violations, puts buffers on 30 nets and then routes every signal net again (3 hours in the second attempt). Its four threshold swaps take setup from -121.6 to +6.0 ps.

So the detailed route starts with the stage's last violations, which its own repair would clear, and against the rule that detailed routing starts only with timing nearly met. A third round of the stage's own repair (``repair_round 3``, the same commands), run on that saved database at 3 threads, gave::

  probe: saved, setup WNS -130.0 ps at slow, hold WNS 14.4 ps at fast, 50 slew violations
  probe: before legalization, setup WNS 10.2 ps, hold WNS 15.0 ps, 0 slew violations
  probe: global after repair 3, setup WNS 9.4 ps TNS 0.0 ps at slow, hold WNS 4.3 ps TNS 0.0 ps at fast, 0 slew violations

After it the worst path is ``u_cfg.cfg_clearing`` to ``u_cfg.head_entry[45]`` through three placement buffers of 37 to 56 loads, with no slew over 160 ps. On such a start the ECO could close by threshold swaps and keep every wire, which would save about three hours of the run; whether it does is known only after a detailed route.

The third round was then tried in the stage itself, in a worktree of 8c60689 with ``repair_round 3 $reports`` after the second round, on a copy of this attempt's clock tree database (4 threads, beside the release run). The stage's own session does not repeat the probe::

  route: global after repair 2, setup WNS -130.0 ps TNS -758.9 ps at slow, hold WNS 14.4 ps TNS 0.0 ps at fast
  [INFO RSZ-0034] Found 35 slew violations.
  [INFO RSZ-0039] Resized 22 instances.
  [INFO RSZ-0038] Inserted 34 buffers in 24 nets.
  [INFO RSZ-0098] No setup violations found
  route: global after repair 3, setup WNS -51.0 ps TNS -81.8 ps at slow, hold WNS 14.5 ps TNS 0.0 ps at fast

The repair finds the same 35 nets and leaves no setup violation before legalization, as in the probe, but after legalization and the incremental route of the same session the worst path, ``u_map1.row_select[10]`` to ``u_pipe.r_index[0]``, is 51.0 ps short. On it ``_33946_`` (``AO21x1``, RVT, at x = 36.2, y = 107.2 um) drives its one load, ``_33960_`` at x = 24.6, y = 148.5 um, 53 um away, over 24.6 fF at 390.4 ps of slew, a long wire that the probe's fresh session did not give. The same happened to the second round's result, so the loss lies in the legalization and incremental route that close each round within one session, and a further round is no fix. The run was stopped before its detailed route.

The difference between the two lies in the session, not in the round. Commit 70ab246 therefore splits the stage in two sessions: the first routes and runs the first two rounds as before and writes its database, and the second reads it and runs the third round (flow/scripts/tile_global_repair.tcl, with the shared settings and the round in flow/scripts/tile_global_settings.tcl). On a copy of this attempt's clock tree database, in a worktree of that commit, the stage gave::

  route: global, setup WNS 4.4 ps TNS 0.0 ps at slow, hold WNS -14.1 ps at fast
  route: global after repair 1, setup WNS -18.5 ps TNS -66.0 ps at slow, hold WNS 8.9 ps TNS 0.0 ps at fast, 0 slew violations
  route: global after repair 2, setup WNS -130.0 ps TNS -758.9 ps at slow, hold WNS 14.4 ps TNS 0.0 ps at fast, 50 slew violations
  route: global saved, setup WNS -130.0 ps TNS -758.9 ps at slow, hold WNS 14.4 ps at fast, 50 slew violations
  route: global after repair 3, setup WNS 9.4 ps TNS 0.0 ps at slow, hold WNS 4.3 ps TNS 0.0 ps at fast, 0 slew violations

which is the probe's result, so the tile's detailed route now starts with setup met and no slew violation on the global routes. The change follows release 1.0, and the next ``make signoff`` rebuilds the tile from its global route and the top from its synthesis. The detailed route of that stage's database, on the same copy at 12 threads, took 2 hours 20 minutes and ended clean (25,507, 6,109, 5,161, 580, 40, 20 and 20 violations after iterations 0 to 6, none after the seventh). On its extracted wires the ECO read::

  eco: before, setup WNS -37.7 ps TNS -109.1 ps at slow, hold WNS 2.1 ps TNS 0.0 ps at fast
  eco: 2 threshold swaps found, setup WNS 5.0 ps at slow; refused: none
  eco: 2 threshold swaps, setup WNS 5.0 ps at slow, hold WNS 2.1 ps at fast, 17 slew and 0 capacitance violations

against -121.6 ps and 49 slew violations on the release run's route, and it went on to buffer 6 nets and route every signal net again. It was stopped there. The 17 pins hang on one net, and the slew stage, run on the swapped database, mended it with one swap (``place2511``, ``BUFx5_ASAP7_75t_L`` to SLVT, worst slew 318.0 ps). Commit e097835 therefore lets the ECO try the slew swaps (flow/scripts/eco_slew.tcl, shared with the top's slew stage) where slew alone is open after its threshold swaps, and keep every wire when they close it; otherwise it takes them back and repairs as before. On the same database it now ends in about a minute::

  eco: 2 threshold swaps, setup WNS 5.0 ps at slow, hold WNS 2.1 ps at fast, 17 slew and 0 capacitance violations
  eco: 1 drivers with pins over 320.0 ps: place2511
  eco: 1 slew swaps: place2511 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL
  eco: worst slew of those pins now 318.0 ps
  eco: after slew swaps, setup WNS 5.0 ps at slow, hold WNS 2.1 ps at fast, 0 slew violations
  eco: closed by threshold and slew swaps, every wire kept

With both changes the tile's part of a release run would shrink from about 6 hours to about 3. The top's ECO takes the same path only where its setup and hold are met after the threshold swaps, which they were not in the release run (hold -17.6 ps), so its route is unchanged there.

The tile of this copy was then finished (``make final-tile`` in the worktree of e097835) and signed off in its own build folder::

  SIGNOFF PASS rcc_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +5.0 ps at SS and hold +2.0 ps at FF, clock slew 43.0 ps, port register skew 35.7 ps, IR drop 0.40%, 0 DRC markers and 40,766 placed cells at 75.6%. Its margins are smaller than those of the release tile (+24.2 and +6.4 ps), which the ECO's full route had widened. Neither this tile nor a top built on it has been through a release run, so release 1.0 keeps the figures above.

The own checks and the hand-off views followed in the same ``make signoff``, which ended at 18:06 UTC with exit status 0:

.. list-table::
   :header-rows: 1

   * - check
     - result (8c60689)
   * - ``scan-flush-tile``
     - PASS: 4 chains of 2,208, 2,208, 2,208 and 2,206 flops, 4,416 bits checked on each over 6,624 shift cycles at 10 ns
   * - ``scan-flush-top``
     - PASS: 16 chains of 2,590 to 2,592 flops through the tiles and the lockup latches, 5,184 bits checked on each over 7,776 shift cycles
   * - ``reset-x-tile``
     - PASS: no X or Z in 400 cycles after 8 reset cycles, ``cfg_clearing`` low from cycle 128
   * - ``reset-x-top``
     - PASS: no X or Z in 400 cycles after 8 reset cycles, ``host_cfg_ready`` high from cycle 3
   * - ``flat-timing``
     - PASS in both modes at SS and FF: func setup +31.9 ps at SS, hold +2.2 ps at FF; PHY clock pin minus S1 +98.7 ps at SS and +65.2 ps at FF; least tile budget margin +17.0 ps at SS (``cfg`` of ``u_tile_ne``) and +3.8 ps at FF (``cfg`` of ``u_tile_se``); shift setup +4,506.8 ps, hold +2.2 ps
   * - ``check-targets``
     - PASS: starting utilization 56.0%, final 75.5%; channels 2.430 um; SLVT 5.8% (tile) and 8.0% (top); IR drop summed at the tile pins 1.070% (``VDD``) and 1.098% (``VSS``); 0 cells in the PHY halo and 0 signal shapes over it on M1 to M7; header latency 9 cycles
   * - ``handoff``
     - 21 files in build/handoff: top and tile GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC by mode, and the PHY's LEF, Liberty, Verilog stub and subcircuit

The flat timing lines::

  mode=func corner=slow ... wns_ps=31.9 ... phy_clock_ps=98.7 u_tile_nw_mean_ps=619.1 u_tile_nw_budget_margin_ps=25.5 u_tile_ne_mean_ps=617.5 u_tile_ne_budget_margin_ps=17.0 u_tile_sw_mean_ps=616.2 u_tile_sw_budget_margin_ps=162.8 u_tile_se_mean_ps=622.0 u_tile_se_budget_margin_ps=119.1 ... result=PASS
  mode=func corner=fast ... wns_ps=2.2 ... phy_clock_ps=65.2 u_tile_nw_budget_margin_ps=9.0 u_tile_ne_budget_margin_ps=49.8 u_tile_sw_budget_margin_ps=10.6 u_tile_se_budget_margin_ps=3.8 ... result=PASS
  mode=shift corner=slow ... wns_ps=4506.8 ... result=PASS
  mode=shift corner=fast ... wns_ps=2.2 ... result=PASS

The run's working time was 7 hours 57 minutes on 7326ad7 (09:00 to 16:57 UTC, stopped with the session in the top's scan flush) and 52 minutes on 8c60689 (17:14 to 18:06 UTC). ``.ci/run`` passed on 8c60689 in 659 s from a fresh clone with an empty HOME, beside the run.

Release bars
------------

``signoff run --release`` was then run on each level in the same clone, each with its own output folder (build/signoff/release_tile and build/signoff/release_top, 7 and 8 cores, side by side)::

  SIGNOFF PASS rcc_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their notes name what the checks leave out, as in the runs before. DRC ran on 36 of the tile's 132 windows and 194 of the top's 969, drawn by the command's seed, and 27,700 and 176,014 markers in the rules that stock blocks also break were not judged. LVS traced the GDS's metal and vias to the cells' pins, with no device extraction, since the kit has no LVS deck. Equivalence compared with ``scan_en`` at 0. Power and IR drop rest on the specification's SRAM and PHY power and are estimates.

Because DRC judges a fifth of the windows, drawn by a seed, ``signoff run --only drc --seed N`` was run again on the release layouts, each run in its own output folder: seeds 1 to 4 on the tile and seeds 1 to 3 on the top passed, each on 36 of the tile's 132 windows or 194 of the top's 969. Further seeds of the top were left out for the cores' sake (each takes 30 to 50 minutes), so, if the draws are independent, about a fifth of the tile's windows and two fifths of the top's were never checked.

Then ``make pictures`` drew runs/rcc_top_final.png and runs/rcc_tile_final.png from the final databases, and ``make eco-slew-case`` passed in the clone::

  ok: stage passed on the ECO route: eco: after slew swaps, setup WNS 32.3 ps at slow, hold WNS 2.2 ps at fast, 0 slew violations
  ok: stage failed with the limit at 200 ps: Error: eco_slew_swaps.tcl, 63 eco: 356 pins remain over the slew limit

After the release: the slew stage on the tile's detailed route
--------------------------------------------------------------

To learn whether the tile's ECO could keep its wires with the slew stage in place of its full route, the stage was run on a copy of this attempt's tile detailed route with the ECO's four threshold swaps applied (the ECO's state before its buffering). It cannot::

  eco: before, setup WNS 6.0 ps TNS 0.0 ps at slow, hold WNS 6.8 ps TNS 0.0 ps at fast
  eco: 13 drivers with pins over 320.0 ps: _28787_, hold4229, place1370, _39680_, _39840_, _39855_, _39931_, _46183_, hold12359, hold4910, hold4916, hold4926, hold4928
  eco: worst slew of those pins now 484.6 ps
  eco: after slew swaps, setup WNS 6.0 ps at slow, hold WNS 6.8 ps at fast, 31 slew violations
  Error: eco_slew_swaps.tcl, 64 eco: 31 pins remain over the slew limit

``_39680_`` and ``_39855_`` are SLVT already, and the faster flavours of five hold delay cells were refused because they cost hold, so the tile's slew needs the ECO's buffers and route. The first run of this probe also showed a fault of the stage: it took the driver of the tie net ``_27932_`` (385 SRAM write-mask pins at a constant 1, 7,011.9 ps of slew) as one to mend, though the timer does not judge a constant net. The stage now skips pins at a constant value, as the ECO's slow-load search does. On this attempt's top it makes the same 3 swaps with the same result, and ``eco_slew_tight.sh`` passes and refuses the 200 ps limit with 356 pins left, as before. The change follows release 1.0, so the next ``make signoff`` runs the top's slew stage again and every stage after it.

``signoff run --record`` on each level (its own output folder) then wrote the release run's figures into runs/signoff.csv. The tile's 14 figures are unchanged. At the top the record moves from the third ECO of the sixth build to the release run: setup slack 18.5 to 31.9 ps, hold slack 0.9 to 2.2 ps, cell area 4,637.9 to 4,643.6 um2, power 214.53 to 214.54 mW and wire length 767,623 to 767,081 um.
