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

Not checked
===========

The detailed route of the trial was started on the second global route; it, extraction and sign-off of the trial are not in this record. The layout of every other run in this folder is of the RTL before this change.
