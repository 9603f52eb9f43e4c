=====================================
Tile stage scripts on a stand-in tile
=====================================

The tile's own stages (floorplan, pins, power grid, scan swap, placement with scan stitching, and the floorplan check) were first run on a stand-in netlist outside the repository. It had the tile's full port list, six ``rcc_ctx_ram`` instances, one ``rcc_clock_gate``, one register that synthesis gates and about 900 flops (2,700 cells). It ran from synthesis to a placed database in under a minute a stage. Each fault below stopped a stage or passed a wrong layout, and was fixed in the scripts.

Faults found
============

.. list-table::
   :header-rows: 1

   * - stage
     - seen
     - fix
   * - power grid
     - ``PSM-0069``: the south VSS rail and two end caps unconnected (``PDN-0195`` removed their vias on the die edge)
     - the core now sits one row (0.27 um) inside the die at the north and south ends
   * - power grid
     - VDD and VSS pinned on M1, M2 and M6 as well as M7, wherever a rail or strap met the die edge
     - each supply pin is rebuilt from its M7 shapes
   * - scan swap
     - clock gates from synthesis kept ``SE`` on the tie-low net
     - gate test enables driven by a tie cell move to ``scan_en``
   * - placement
     - ``report_worst_slack -corner`` and ``report_cell_usage >`` are not accepted by this OpenROAD
     - ``sta::worst_slack -corner``, ``sta::total_negative_slack -corner`` and a file redirect
   * - placement
     - the Liberty glob read ``SIMPLE_RVT_FF`` twice (two dated files)
     - the platform's own file of each group is read by name
   * - floorplan check
     - four chains counted as none once ``buffer_ports`` put a buffer behind ``scan_in``
     - chains are traced through buffers and inverters from ``scan_in[k]`` to ``scan_out[k]``

A constraint check before placement found every unstitched ``SI`` pin unconstrained. The check run after the scan swap therefore lets exactly the open ``SI`` pins pass, and the placement stage runs the full ``check_setup`` once the chains are stitched.

Result
======

On the stand-in the chain ran through to a placed database with four chains of 225, 225, 225 and 224 flops, and the floorplan check passed it. Timing on the stand-in means nothing and was not recorded.
