======================================
Clock tree of the tile, gates balanced
======================================

The tile's clock reaches 8,830 scan flops, 544 ``ICGx1`` clock gates and the twelve clock pins of the six ``fakeregfile_128x64`` macros. 512 gates each drive the eight index flops of one QP map entry, 28 drive from 9 to 200 flops in the pipe, event, extractor and configuration blocks, and 4 drive one flop each. 1,903 flops are free. Every figure here was taken on the placed tile of the QP map read change (``build/rcc_tile/place.odb``, 30,775 cells) with 4 threads, placement parasitics at the tree stage and global-route parasitics at the route stage, and clock wires estimated on M5.

The trial's stage script is not taken into the flow yet. It did not reduce the hold delay cells and it widened the spread at FF on the global routes, and only a detailed route of the tile, which takes over three hours, can judge it against sign-off's clock slew and port-register limits; the tile of this landing keeps the builder's tree (runs/tile_map_read.rst).

Cause
=====

The old tree (``clock_tree_synthesis`` with sink clustering) put the clock gates on a tree of their own, built a tree of two buffer levels below each gate even for eight flops, and padded a separate tree for the free flops with 45 delay buffers. The two trees met only at the root. Its report gave 130.6 ps of skew at SS::

   292.44         network latency u_map0.index[1229]$_DFFE_PP_/CLK
          423.03 network latency u_pipe.u_ram_b0_l0.u_macro/rclk
          130.59 skew

That figure takes the earliest arrival against the latest, so it holds the 5% derates on both sides (about 30 ps at SS), and its latest sink is a macro. Each macro hung on a ``BUFx8`` of its own, one stage above a leaf, and its two 25 fF clock pins came 20 to 50 ps after the flops. The mean arrival of the gated flops and of the free flops differed by 3 ps at SS and 5 ps at FF, but the gates' own arrivals spread over 124 ps at SS, since the builder balanced them with delay buffers, a whole ``BUFx12`` at a time.

The hold delay cells do not come from that skew. Of the 4,138 cells after the tree, 3,414 lie on scan inputs, and at global route 6,858 of 8,000. A scan hop is a flop's QN straight into its neighbour's SI: about 30 ps of clock-to-output against 6 ps of hold, 10 ps of uncertainty and the repair margin. At a margin of 5 ps a hop passes only where the two flops share the tree down to their last two stages. At the global route margin of 15 ps, clock-to-output less hold and uncertainty leaves about 14 ps, so most hops take a cell whatever the tree: 6,713 of the 8,830 scan inputs had one in the old tile. With the arrivals of every pair of scan neighbours made equal at FF, the old tree would still have 3,720 scan inputs below 5 ps before repair (3,378 as built). The hops follow the scan bands of the placement, which cross the clock groups, so no clustering of the tree keeps most neighbours on one leaf. A trial with leaves cut along the 10 um scan bands kept 4,222 of the 8,826 hops within a leaf or a group, against 3,479 with the builder's leaves, and still needed 3,995 cells.

Fix
===

The trial's ``tile_cts.tcl`` builds the last two stages itself and leaves only the upper tree to the builder, so that every register sits exactly two stages below a leaf of the tree:

- a gate whose flops fit one group (at most 12 flops within 30 um) drives them through one ``BUFx4f`` group buffer at their centre (516 gates);
- free flops are grouped by 8 within 20 um, and each group hangs on an RVT ``BUFx3`` stand-in for the gate and a ``BUFx4f`` group buffer (256 groups);
- each macro takes a stand-in and a ``BUFx12`` beside its clock pins;
- ``clock_tree_synthesis -clk_nets clk -no_insertion_delay`` balances the 806 gate and stand-in inputs alike, with leaves of 10 sinks within 20 um, and builds nothing below a gate;
- the 28 larger gates drive their groups through a ``BUFx12`` trunk, and move to the parent net of their leaf, one stage up;
- the upper, leaf and group buffers are then sized level by level. Every buffer of a level is timed with each of nine sizes, with parasitics estimated afresh for each size, and keeps the size that brings its registers' mean arrival nearest the level's median at SS and FF, among the sizes that keep its clock pins' slew at SS within 65 ps;
- clock buffers and gates stay locked while hold cells are legalized. Without that, legalization moved them and left hold at -2.3 ps after a repair to +5 ps.

The rest of the stage (scan enable buffering, setup and hold repair, margins and delay cells) is unchanged.

::

  cts: 544 clock gates, 1903 free registers, 6 macros on the port
  cts: 872 gated groups, 28 clock gates with a trunk
  cts: 256 free groups
  cts: leaf level trimmed, 109 buffers, target 320.7 ps at SS and 150.6 ps at FF, worst cost 73.1 ps
  cts: group level trimmed, 1134 buffers, target 325.1 ps at SS and 153.2 ps at FF, worst cost 81.1 ps
  cts: before repair setup WNS 29.6 ps TNS 0.0 ps at slow, hold WNS -38.0 ps at fast
  cts: setup WNS 9.2 ps TNS 0.0 ps at slow, hold WNS 5.0 ps TNS 0.0 ps at fast

Results
=======

"All registers" is the stage report's ``report_clock_latency`` (earliest to latest, macros included). "Flops, one analysis" is the spread of the late arrival at SS and of the early arrival at FF over the 8,830 flops alone. The port registers are the 959 registers behind the ports, as in the stage report. The route figures come from a session that read each global-route database with its global-route parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - skew, all registers, tree (SS / FF, ps)
     - 130.6 / 78.6
     - 93.5 / 71.4
   * - skew, all registers, global route (SS / FF, ps)
     - 148.8 / 97.0
     - 132.5 / 114.8
   * - flops, one analysis, tree (SS late / FF early, ps)
     - 333.9 to 402.9 / 162.9 to 201.4
     - 301.9 to 350.8 / 140.2 to 181.1
   * - mean of gated and free flops, tree (SS / FF, ps)
     - 369.3 and 372.1 / 178.8 and 183.9
     - 328.2 and 322.3 / 154.4 and 152.5
   * - macro clock pins, tree (SS late, ps)
     - 392.8 to 423.0
     - 324.8 to 338.8
   * - skew at the port registers, tree (SS / FF, ps)
     - 43.1 / 29.5
     - 19.7 / 11.2
   * - skew at the port registers, global route (SS / FF, ps)
     - 58.1 / 45.9
     - 39.5 / 30.5
   * - mean insertion delay at the port registers, tree (SS / FF, ps)
     - 321.2 / 180.1
     - 276.5 / 152.0
   * - mean insertion delay at the port registers, global route (SS / FF, ps)
     - 337.3 / 194.5
     - 293.0 / 166.7
   * - clock buffers
     - 2,194 (45 of them delay buffers)
     - 1,516
   * - hold delay cells, tree (on scan inputs)
     - 4,138 (3,414)
     - 4,411 (3,842)
   * - hold delay cells, global route (on scan inputs)
     - 8,000 (6,858)
     - 8,277 (6,958)
   * - hold endpoints before repair, tree
     - 4,342, worst -52.2 ps
     - 4,506, worst -38.0 ps
   * - setup WNS / TNS, tree (ps)
     - +24.2 / 0
     - +9.2 / 0
   * - hold WNS, tree (ps)
     - +3.5
     - +5.0
   * - setup WNS / TNS, global route (ps)
     - +4.4 / 0
     - +11.5 / 0
   * - hold WNS, global route (ps)
     - +9.7
     - +13.1
   * - cells (tree / global route)
     - 37,960 / 41,846
     - 37,553 / 41,451
   * - area and utilization (tree / global route)
     - 8,160 um2, 71% / 8,558 um2, 75%
     - 7,867 um2, 69% / 8,265 um2, 72%
   * - global routing
     - no overflow, 43.2% of resources (as recorded for the QP map read trial)
     - no overflow, 40.9% of resources

At the tree stage the new tree is better on every clock figure except the early spread at FF over all flops (40.9 ps against 38.5 ps). The gated and free means are within 6 ps at SS and 2 ps at FF, the macros lie among the flops, and the port registers are clocked 45 ps earlier at SS. The top balances its tree against the tile's views, so those views must be written again from this tile.

At global route the spread over all registers at FF grows to 114.8 ps. The latest flops are those of the two 200-flop pipe gates (``u_pipe.w_context``, ``u_pipe.w2_context``), whose trunks drive 17 group buffers over 83 um in a star. The tree stage estimates clock wires on M5. On the global routes those flops come about 90 ps after the port registers' mean at FF; the layers of the trunk nets were not examined. The port registers stay within 30.5 ps.

The hold delay cells went up by 6.6% at the tree stage and 3.5% at global route. The cause was not isolated. A hop between two leaves carries the leaf, the gate or stand-in and the group buffer outside the common path, about 60 ps at FF, and the derates on that part alone take about 6 ps of the hop's slack.

Other trials
============

Each trial was judged at the tree stage, and the last also at global route.

.. list-table::
   :header-rows: 1

   * - trial
     - outcome
   * - ``-no_insertion_delay`` alone
     - one tree, but the gated flops 117 ps later than the free ones at SS
   * - ``-sink_clustering_levels 2``, ``-balance_levels``
     - no change to any arrival
   * - leaves cut along the scan bands
     - 3,995 hold cells, port skew 42.9 ps at SS, 4 ps of hold left unrepaired
   * - larger trunks, or two to three trunks for each gate
     - the larger gates' flops later still: their mean 6 ps and 44 ps after the others' at SS, the latest 51 ps and 133 ps after
   * - builder trees below the larger gates, each gate moved to the net that brings its mean nearest the median
     - global route: skew over all registers 121.9 ps at SS and 92.6 ps at FF, but port registers 53.3 ps and 52.1 ps, 8,119 hold cells, setup +8.4 ps; the gates were placed only a whole stage at a time, and 14 of them loaded one upper net

Not checked
===========

Detailed routing, extraction and sign-off were not run, so the clock slew limit (60 ps at TT) and the port-register window were not judged by ``signoff``. A session with the TT libraries on the tree's placement estimate read the worst clock pin slew as 59.7 ps, at the larger gate ``_49157_``, against 59.0 ps for the old tree, so the margin is thin. One upper-level buffer cannot meet the 65 ps bound at SS for any size, and keeps its smallest slew. The shift mode was not timed. The tile views and the top were not rebuilt. No trial changed the scan order or the hold margins. The figures above suggest two next steps. The larger gates' trunks need buffering that survives routing. The global route hold margin of 15 ps, which was set after a 6.5 ps loss from global route to extraction, sets the number of scan delay cells more than the tree does.
