===========
Release run
===========

The release run is one ``make signoff`` from a clean clone with an empty build folder. It builds the tile and the top to GDS with their ECOs, signs off each level with ``signoff run``, runs the project's own checks and writes the hand-off views. Detailed routing and the ECO routes run at 12 threads, every other stage at 4. The run spans more than one working session, so a stopped run is started again with ``make signoff`` in the same clone, and the stage keys (flow/scripts/stage_key.py) keep every finished stage.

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
     - running at 16:43
     - ``electrical`` FAILS: 5 pins over the 320 ps slew limit at SS, worst ``gen_bus[5].u_s2.out_data[104]$_DFF_P_/D`` 329.3 ps and ``gen_bus[0].u_s2.out_data[180]$_DFF_P_/D`` 327.4 ps (S2 station inputs), in both modes; lock, size, structure, design, bench, coverage, equiv, gatesim, crossings, placement, rtl, parasitics, slack, corners, power, clocks, constrained, exceptions, sdc, grid, mutants, macros, lvs and ir passed; drc, routing and levels had not ended

The top of this attempt therefore gives SIGNOFF FAIL. The ECO buffers loads over 90% of the limit on the extracted wires of the detailed route (61 nets here), and then routes every signal net again, so a net that it did not touch can come out of the new route with a longer wire. Nothing after the ECO route judges slew again: its hold swap stage judges hold alone. A stage after the ECO route that mends slew on the routed wires, as the hold swap stage mends hold (a stronger flavour of the driver, which keeps every wire), is the next change; the run is stopped here with the session.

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

After it the worst path is ``u_cfg.cfg_clearing`` to ``u_cfg.head_entry[45]`` through three placement buffers of 37 to 56 loads, with no slew over 160 ps. On such a start the ECO could close by threshold swaps and keep every wire, which would save about three hours of the run; whether it does is known only after a detailed route. The release run is left on the flow that it started with, since the release is the commit of that run's flow, and the third round is listed as open until that run ends.
