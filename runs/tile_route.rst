==========================================
Clock tree, routing and layout of the tile
==========================================

The placed tile of run 4 (``build/rcc_tile/place.odb``, 32,086 standard cells, six ``fakeregfile_128x64`` macros) was taken through clock tree synthesis and global routing by ``make cts-tile route-tile NUM_CORES=8``, and detailed routing was started. It was stopped unfinished, in its second iteration, so fill, GDS and sign-off (``make final-tile``, ``signoff run signoff/rcc_tile.toml``) were not run. Each stage reads the constraints again with ``::clock_tree_built`` set, so port delays count from the mean register arrival, and judges setup at the slow corner and hold at the fast corner with both corners loaded.

Clock tree
==========

The tree is built for the registers and clock gates alone. The twelve macro clock pins (``rclk``, ``wclk``) are taken off ``clk`` before ``clock_tree_synthesis`` and hung afterwards on one ``BUFx8`` a macro, driven by the parent net of the nearest leaf that reaches the root through buffers only, so that no macro is clocked through a gate. Clock wires are estimated on M5.

A first version connected the macro pins straight to that leaf net. The leaf then drove up to 30 um of extra wire, its flops were clocked 63 ps late, and hold repair stopped at the buffer limit (RSZ-0060) with 7,580 buffers and -13 ps left. With a buffer of their own for the macros, hold before repair went from -97.9 to -49.0 ps.

``scan_en`` is held by case analysis in both modes, so ``repair_design`` left its 9,311 loads on the port (GRT-0281 at the first global route). The tree step now lifts the case analysis around ``repair_design``, which buffers it with 851 cells.

.. list-table:: Clock tree, placement parasitics
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - insertion delay at port registers (ps)
     - 334.8 to 358.6
     - 188.0 to 204.8
   * - mean at port registers (ps)
     - 347.7
     - 196.6
   * - skew at port registers (ps)
     - 23.8
     - 16.7
   * - insertion delay, all registers (ps)
     - 311.5 to 464.8
     - 175.7 to 260.5
   * - skew, all registers (ps)
     - 153.3
     - 84.9

The tree run aborted in its own report after ``cts.odb`` had been written: reading the start of an output path crashed OpenSTA (an assertion in ``Path::prevArc``). The report now reads each output register's latency from its own data input, and the figures above come from it, run on the saved ``cts.odb``.

Port registers are the registers at the end of an input path or the start of an output path, clock gates left out. The spread over all registers comes from the 544 gated branches (``u_map0`` and ``u_map1`` rows), which the tree builder balances coarsely against the free branch. It costs 7,094 hold buffers at a margin of 5 ps, for which the buffer limit of ``repair_timing`` was raised to 40%.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at slow (ps)
     - hold WNS / TNS at fast (ps)
     - cells
     - area, utilization
   * - placement (run 4)
     - -1.8 / -3.6
     - -2.7 (ideal clock)
     - 32,086 and 1,953 taps
     - 7,385 um2, 61%
   * - tree, before repair
     - -46.1 / -528.7
     - -49.0
     - 
     - 
   * - tree, after repair
     - +2.0 / 0
     - +4.2 / 0
     - 43,879 and 1,953 taps
     - 8,605 um2, 71%
   * - global route, before repair
     - -117.2 / -4,169.8
     - -11.9
     - 
     - 
   * - global route, after repair
     - -0.4 / -0.4
     - -0.3 / -0.3
     - 
     - 8,665 um2, 72%

Global routing on M2 to M6 (adjustment 0.25) ended with no overflow (38.6% of the resources used), with 352,115 um of wire before repair. Setup at the global routes lost 119 ps against the tree's placement estimate, on the macros' read address and enable (``u_ram_b1_l0`` ``raddr_in[3]``), and repair took it back to -0.4 ps by sizing 110 cells.

Detailed routing
================

The first attempt stopped at once, since ``detailed_route`` no longer takes ``-bottom_routing_layer`` (DRT-0509). The route step was then split in two scripts, global and detailed, and the detailed half was started on the saved ``global_route.odb`` with the same command as the target's second line.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time (8 threads)
   * - 0
     - 21,977
     - 26 min
   * - 1
     - 12,254 at 70% done, then stopped
     - over 26 min

After iteration 0 the markers were mostly on M2 and M3: end-of-line keep-out (4,317 on M2), spacing (4,088 on M3), shorts (1,752 on M2, 1,876 on M3). M6 carried only 2,764 um of the 289,460 um routed, so a lower adjustment on M5 and M6 could move wire off M3 in a later run.

Sign-off
========

Not run yet. It needs ``final.odb`` and ``final.gds``.

Second attempt
==============

The second attempt started again from the clock tree, on the same placed database, with three changes taken from the first.

The hold buffers came from the scan hops, not from the gated branches. On the tree of the first attempt, 3,246 of the 4,041 hold misses before repair were scan inputs, and every one of them was launched from a flop on the same leaf net as the capturing flop (worst -50 ps). An SDFH scan input needs about 50 ps more hold than a neighbour's clock-to-output at the fast corner, so nearly every short hop misses. The platform bars the HB delay cells, and hold repair then stacks BUFx2 cells (2,540 of the 7,094 buffers drove another hold buffer). The tree stage and the global route stage now free ``HB1xp67`` to ``HB4xp67`` for hold repair alone. The tree builder's ``-balance_levels`` was also tried on the tree and changed no latency.

Global routing now keeps more of M2 and M3 free (adjustments 0.5, 0.4, 0.25, 0.15 and 0.1 on M2 to M6), since the first detailed route had its violations on M2 and M3. M6 is horizontal and the tile is 57 um wide, so it still carries little (2.4% of its resources, against 75% on M3).

.. list-table:: Second attempt
   :header-rows: 1

   * - stage
     - setup WNS / TNS at slow (ps)
     - hold WNS / TNS at fast (ps)
     - cells, area
   * - tree, after repair
     - +5.1 / 0
     - +4.2 / 0
     - 3,766 hold buffers (7,094 in the first attempt), 8,472 um2, 70%
   * - global route, one repair round
     - -75.8 / -649.6
     - -3.8 / -7.1
     - 8,525 um2, 71%
   * - global route, two repair rounds
     - -49.5 / -411.0 after the first, -67.0 / -227.5 after the second
     - +1.2 / 0
     - 8,527 um2, 71%

Global routing ended with no overflow (39.8% of the resources used). The repair reached +0.9 ps on the global routes, but legalizing and routing the changed nets again each time lost 50 to 75 ps on one group of paths: the QP map's read, from the phase register ``u_sched.slot_dir`` or the configuration buffer's head, through the map's 256-way multiplexer to the macros' ``raddr_in`` and to ``evt_data``. On the worst path an ``OR3x1`` drives 14.8 fF at a 174 ps slew, and the launching flop is clocked 60 ps after the capturing one. The second repair round did not converge, so the rest is left to the ECO stage on extracted parasitics.

.. list-table:: Detailed route, 8 threads
   :header-rows: 1

   * - iteration
     - violations
     - time
   * - 0
     - 17,810
     - 23 min
   * - 1
     - 2,940
     - 37 min
   * - 2
     - 2,314
     - 
   * - 3
     - 157
     - 
   * - 4
     - 26
     - 
   * - 5
     - 10
     - 
   * - 9 (last)
     - 0
     - 2 h 38 min in all, 18.3 GB

On the extracted wires the routed tile had setup -63.3 ps (TNS -294.8 ps, 10 endpoints) at SS and hold -1.5 ps at FF. The map's read path alone misses setup; the rest of the design has margin (setup +193 ps at TT, +275 ps at FF).

ECO
===

The ECO stage (``eco.tcl``) extracts the routed tile in a session of its own, reads the SPEF once for each corner, repairs slew, setup and hold, legalizes only new and resized cells, and routes their nets again. On the routed tile it resized four cells for setup (estimate +7.6 ps) and added 27 hold buffers and one slew buffer. Each of three runs then stopped in detailed routing with::

  [ERROR DRT-1231] Pin u_map0.valid\[135\]$_SDFFE_PN0P_/SE does not have access point

The first run routed only the changed nets (63). The second also took the wires off every net of the cells beside a changed cell (1,154 nets), and the third kept new and resized cells one site from their neighbours. The same pin failed each time; the flop and its neighbours were not moved, so the cause is not yet understood. The final tile (``final-tile``) was therefore made from the detailed route without ECO, and its setup, hold and slew misses stand in the pending list.

ECO, second series
------------------

Three more ECO runs were made on the same routed tile, at 6 threads, each with the repair aiming 10% below the slew limit (sign-off had found 22 pins over it where ``repair_design`` saw one).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - 4
     - wires taken off every net of the cells within 3 um of ``u_map0.valid[135]`` as well
     - pin access passed; iteration 0 of the detailed route reached 50% with 2,440 violations, then ``DRT-1231`` on ``u_map0.valid[229]$_SDFFE_PN0P_/SE``
   * - 5
     - scan enable nets held (``set_dont_touch``, wires kept, 852 nets), the access list dropped
     - ``DRT-1231`` on ``u_map0.valid[135]$_SDFFE_PN0P_/SE`` again, in iteration 0
   * - 6
     - run 5 stopped before routing, changed cells listed
     - 36 changed cells (27 ``HB4xp67`` hold buffers, 7 slew and wire buffers, 2 resized cells); none lies within 20 um of either failing flop, and none of their nets was taken off

Run 4 showed that taking wires off moves the failure to another SE pin of the same map array, and run 6 that the failing pins are far from every change. The original detailed route found access to both pins, so the access point is lost only inside the ECO route; the cause is not found. The stage therefore finishes the tile from its detailed route by default (``TILE_ECO = no`` in the Makefile), and the next tile run must meet slew and hold before detailed routing instead of in an ECO.

ECO, third series, on the tile of the QP map read change
=======================================================

The tile of commit 8c24613 was routed without violations (run record runs/tile_map_read.rst) and missed setup by 25.5 ps at SS on four endpoints of the map read, from ``u_map1.row_select[11]`` to an SRAM's ``raddr_in[0]``; the path ends in a ``HB4xp67`` hold cell of 167 ps in front of the macro pin.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - 7
     - the ECO as before, with the route retried after ``DRT-1231`` with the wires of the named pin's net taken off
     - repair resized 6 cells (all threshold swaps, estimate +6.8 ps); the route stopped once at ``DRT-1231`` on ``u_map0.index[1466]$_DFFE_PP_/D`` after 40 minutes of iteration 0, and the second attempt passed that pin and ended iteration 0 with 7,900 violations; stopped in iteration 1 once run 9 had made the route unnecessary
   * - 8
     - threshold swaps alone (``repair_timing -sequence vt_swap``), routed database written as it was
     - setup +6.8 ps, but sign-off found 22 nets open (routing and LVS): every net of the six swapped cells had lost its wires
   * - 9
     - swaps found in one session (``eco_swaps.tcl``) and applied in another with ``swapMaster`` (``eco.tcl``)
     - every wire kept; sign-off slack, electrical, routing, LVS and DRC pass

Run 8 showed the mechanism behind the lost wires: ``repair_timing`` on a routed block needs ``global_route -start_incremental`` (without it, it stopped with a segmentation fault in ``GlobalRouter::addDirtyNet``), and the incremental global route takes the wires off every net whose cell repair changes. ``swapMaster`` alone keeps them, because a cell of another threshold voltage has the same outline and pin shapes (compared in the LEF, and checked for every swap by the script). The ECO stage now runs threshold swaps first and keeps the routed database when they close setup with hold, slew and capacitance clean; the full repair, placement and ECO route stay behind it for what swaps cannot mend.

The cause of ``DRT-1231`` itself is still not found. Run 7 adds two facts to runs 4 to 6: the failing pin can be a data input (``D``), not only a scan enable, and taking its net's wires off lets the route pass it. The retry is kept in ``eco.tcl``, up to five times. Its first iteration took 40 minutes at 4 threads however few nets changed, so the threshold-swap path is the one that makes the stage usable at this size.

Not checked
===========

Second attempt: the ECO's repair is not applied, so the final tile carries the misses above.

First attempt:

No extracted timing, DRC count, antenna, IR drop or power figure exists yet. The tree figures are placement estimates with clock wires on M5. The shift mode was not timed by the flow. The tile views for the top are still written from ``place.odb``, since the ``tile-views`` target reads that file by name.

The run was stopped at 70% of iteration 1, so it gives no figure of a finished route. Before the next attempt the cause of the 72% utilization should go: the 7,094 hold buffers follow from 153 ps of skew between the 544 gated map branches and the free branch, which the tree builder balances only coarsely. The second attempt showed that diagnosis to be wrong: the misses were scan hops on one leaf net.
