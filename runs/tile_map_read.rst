=====================================
QP map read change, trial of the tile
=====================================

The routed tile missed setup by 63.3 ps at SS on one path group (``signoff`` slack, runs/signoff_tile.rst)::

  fail setup/func/SS -0.063329 ns (at least 0), u_sched.slot_dir$_SDFF_PN0_/QN to u_event.evt_data[4]$_DFFE_PP_/D;
  10 of 18556 endpoints miss, by 0.2948 ns in all

Every failing path ran from the phase register or the configuration buffer's head through the map's read address multiplexer and the 256-way select to the macros' read address and to ``evt_data``, and the ECO could only resize four cells on it (+7.6 ps). Commit 8c24613 therefore changes the RTL after the freeze: each map registers its next read address, taken from the next state of the phase, the queue head's DestQP[7:0] and the configuration buffer's head, as two one-hot halves of 16 bits, so that the select starts at registers (doc/spec.rst, QP map read).

Verification
============

The tile stays cycle-exact at its ports. A sequential equivalence run in Yosys (the old tile against the new, ``equiv_simple -seq 2``) proved every port, ``held_data`` and the SRAM pins; the seven signals left out are the configuration side's read data in cycles in which no register read uses it. ``signoff run --only lock,design,bench,mutants,coverage`` passes on both levels (tile 99.6% of lines and 99.3% of branches, top 99.1% and 97.5%, 30 of 30 and 20 of 20 mutants at each level). The first runs left one survivor at each level, each answered by a test (``test=map_read_behind_wait``, and every map entry valid with its own row and with its complement as index). Gate-level simulation and equivalence against a netlist were not run.

Placement and global route
==========================

The trial ran in a build folder of its own, through ``place-tile``, ``cts-tile`` and the global route stage, at 4 to 6 threads. The second global route used the repair margins now in ``tile_global_route.tcl`` (slew 20%, hold 15 ps).

.. list-table:: Setup and hold at SS and FF (ps)
   :header-rows: 1

   * - stage
     - routed tile before the change
     - trial tile
   * - placement, setup WNS / TNS
     - -1.8 / -3.6
     - +65.1 / 0
   * - tree, after repair
     - not compared
     - setup +24.2, hold +3.5
   * - global route, repair margins 0% and 5 ps
     - -67.0 / -227.5 after the second round
     - setup +12.5, hold +5.0, 8,219 um2, 72%
   * - global route, repair margins 20% and 15 ps
     -
     - setup +4.4, hold +9.7, 8,558 um2, 75%; no overflow (43.2% of resources)
   * - cells at placement
     - 35,687
     - 30,775

On the trial the worst placed path runs from ``u_map1.row_select[11]`` to an SRAM's ``ren_in``; the map read (+65.1 ps) and the context loop (+66.5 ps) are now level. Routing cost the old map path 50 to 75 ps between global route and extraction, so the margin at global route is no proof of the routed figure.

Detailed route, ECO and sign-off
================================

The detailed route of the trial's second global route (6 threads) finished without violations after 3 hours 21 minutes (22,080, 4,363, 4,083 and 314 violations after iterations 0 to 3, 0 after the seventh). Its database was then taken through the ECO stage, ``final-tile`` and ``tile-views`` in the main build at 4 threads, so the tile of commit 8c24613 is now the final tile, and the top's views are written from it.

On the extracted route the map read still lost most of its global-route margin: sign-off found setup -25.5 ps at SS on four endpoints, from ``u_map1.row_select[11]`` through the 256-way select and a ``HB4xp67`` hold cell of 167 ps to an SRAM's ``raddr_in[0]``. The ECO (runs/tile_route.rst, third series) swapped six cells on that path to SLVT and the clock leaf ``clkbuf_leaf_1_clk_regs`` to its SLVT flavour, keeping every wire::

  eco: 1 clock leaves over 70 ps at SS take SLVT: clkbuf_leaf_1_clk_regs 77.2 ps
  eco: 7 threshold swaps, setup WNS 6.8 ps at slow, hold WNS 9.1 ps at fast, 0 slew and 0 capacitance violations
  eco: closed by threshold swaps alone, every wire kept
  SIGNOFF OPEN rcc_tile (not signed off): 27 passed; open: clocks

.. list-table:: Tile sign-off, ``signoff run signoff/rcc_tile.toml`` (recorded in runs/signoff.csv)
   :header-rows: 1

   * - figure
     - frozen RTL 5881e34, no ECO
     - 8c24613, no ECO
     - 8c24613, ECO
   * - setup at SS (ps)
     - -63.3 (10 endpoints)
     - -25.5 (4 endpoints)
     - +6.8
   * - hold at FF (ps)
     - -1.5 (3 scan inputs)
     - +8.3
     - +8.6
   * - data slew over 320 ps
     - 22 pins at SS, 26 at FF
     - none
     - none
   * - clock slew at TT (limit 60 ps)
     - passed
     - 63.6 ps on 8 pins
     - 60.9 ps on 4 pins
   * - port register skew at SS (limit 58.8 ps)
     - passed
     - 33.8 ps
     - 33.9 ps
   * - die, placed cells, utilization
     - 12,078 um2, 41,064, 70.8%
     - 11,473 um2, 39,887, 74.8%
     - 11,473 um2, 39,887, 74.8%
   * - IR drop VDD / VSS, power
     - 0.29% / 0.29%, 26.4 mW
     - not recorded
     - 0.29% / 0.33%, 24.9 mW

The die is 54.27 x 211.41 um, under the outline goal of 12,100 um2. DRC (258 rules), LVS, routing, electrical, equivalence, crossings, gate-level simulation, coverage (99.6% of lines, 99.3% of branches) and mutants (30 of 30, 20 of 20) pass, and the project's scan flush (4 chains of 2,206 to 2,208 flops) and four-state reset simulation pass on the final netlist.

The clock slew miss is one leaf of the tree builder, ``clkbuf_leaf_1_clk_regs``, whose 20 registers span 80 um of height from the QP map to the event counters. A stronger flavour brought it from 63.6 to 60.9 ps at TT and an SLVT parent changed nothing (71.2 to 71.0 ps at SS), so the leaf must be split by the tree stage, which costs another detailed route of the tile.

Not checked
===========

The tile's own clock tree was not changed for this run, so the gated map branches and the free branch still differ as before (runs/tile_route.rst). The shift mode is judged by sign-off alone.
