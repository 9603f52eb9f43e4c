=====================================================================
Fourth build: split tile leaves, far-sink feeds, flat host reference
=====================================================================

Both levels were built again from a clean checkout on a new machine (``make place-tile cts-tile route-tile eco-tile final-tile tile-views``, then ``make place-top cts-top route-top eco-top final-top bumps``), with detailed routing at 12 threads and every other stage at 4. The RTL is that of commit 35ac6c1. Three causes of the third build's misses were worked on before the run: a tile clock leaf that spanned 80 um, the top's far clock sinks along the tile edges, and the reference of the host port budgets in flat timing.

Tile clock leaves
=================

The tile's one miss in the third build was clock slew of 60.9 ps at TT on 4 pins of ``clknet_leaf_1_clk_regs``, a leaf of 20 registers spread over 80 um of height, although the tree builder was asked for clusters of at most 50 um. ``tile_cts.tcl`` now cuts every leaf whose sinks span more than 50 um at the median of its longer side, and feeds the half farther from the driver from a copy of the driver, placed at that half's centre on the same parent net, so both halves keep the leaf's stage count::

  cts: clknet_leaf_65_clk_regs split, 20 sinks over 18.7 x 37.3 um, 10 moved to clkbuf_split_0 at (38.4, 18.8)
  cts: clknet_leaf_1_clk_regs split, 20 sinks over 19.3 x 79.7 um, 10 moved to clkbuf_split_1 at (17.0, 43.5)
  cts: setup WNS 28.0 ps TNS 0.0 ps at slow, hold WNS 3.5 ps TNS 0.0 ps at fast

Global routing ended without overflow (43.3% of the resources) at setup +11.9 ps and hold +9.6 ps after repair. The detailed route took 2 hours 10 minutes at 12 threads (21,543, 4,589, 3,800, 334, 59 and 6 violations after iterations 0 to 5, none after the eighth). On the extracted route setup was -28.8 ps at SS, and the ECO stage closed it with three threshold swaps (``AO21x1`` to SLVT), keeping every wire::

  eco: 0 clock leaves over 70 ps at SS take SLVT:
  eco: 3 threshold swaps, setup WNS 3.9 ps at slow, hold WNS 9.4 ps at fast, 0 slew and 0 capacitance violations
  eco: closed by threshold swaps alone, every wire kept

.. list-table:: Tile sign-off (``signoff run signoff/rcc_tile.toml --record``)
   :header-rows: 1

   * - figure
     - third build (runs/tile_map_read.rst)
     - this run
   * - verdict
     - SIGNOFF OPEN, 27 pass
     - SIGNOFF PASS, 28 pass
   * - setup at SS, extracted
     - +6.8 ps
     - +8.3 ps
   * - hold at FF
     - +8.6 ps
     - +9.4 ps
   * - clock slew at TT (limit 60 ps)
     - 60.9 ps on 4 pins
     - 44.7 ps
   * - port register skew at SS (limit 58.8 ps)
     - 33.9 ps
     - 37.0 ps
   * - IR drop, VDD and VSS (limit 0.5%)
     - 0.29%, 0.33%
     - 0.29%, 0.32%
   * - placed cells, utilization
     - 39,887, 74.8%
     - 39,945, 74.8%

The first sign-off run of this tile stopped at the missing SRAM Liberty copy (``build/views/fakeregfile_128x64.lib``, which ``make signoff`` writes first and the hand-run sequence did not), and the second gave SIGNOFF FAIL only because the pending row for the tile's clock slew no longer had a miss under it. The row was removed and the third run gave SIGNOFF PASS. DRC ran on 36 of the die's 132 windows, as the command draws them. The project's scan flush (4 chains of 2,206 to 2,208 flops) passes on the final netlist.
