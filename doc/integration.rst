=================
Integration notes
=================

``rcc_top`` is a hard block that holds the receive PHY ``hdr_rx_phy`` on its north edge, four placements of the hardened checker tile ``rcc_tile`` as two mirrored pairs, and the spine between them. The figures below belong to the release run of release 1.0 (run: Release run, commit 8c60689), in which both levels are signed off and flat timing keeps every tile port budget. The RTL after it is signed off in the eighth attempt of the second release run (run: Second release run, commit 40fbc17), whose top is repaired on the tile's budget views and keeps every budget with at least 31.6 ps at SS and 17.8 ps at FF. ``make handoff`` writes the hand-off views from the build that ``make signoff`` made.

Chip integration
================

Outline
-------

The top floorplan script sizes the die from the tile outline. On the tile of 54.27 x 211.41 um it gives a die of 186.57 x 501.93 um: two tiles and a spine of 78.0 um across, and from south to north a margin of 6.48 um for the host pins, the south tile, a channel of 2.43 um, the north tile, the station band of 20.2 um, the PHY halo of 5 um and the PHY (45 um). The channel check measured 2.4 um on the routed top (README, Status).

Clock
-----

``clk`` is the one clock. It runs at 850 MHz (1.176 ns) in the mode ``func`` and at 100 MHz (10 ns) in the mode ``shift``, with ``scan_en`` at 1. The port drives one root buffer beside it, which feeds the four tile chains and the register tree. The Liberty views of the hand-off give the block's arcs through its built tree.

.. list-table:: Insertion delay at the host port registers (final top on extracted wires, run: Release run)
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - range (ps)
     - mean (ps)
   * - SS
     - 533.5 to 618.8
     - 578.4
   * - FF
     - 319.4 to 396.1
     - 366.0

All but a few of the host port registers lie behind the merger's and the decoder's clock gates. The top's ECO measures each such gate's port registers on the extracted wires and puts pad buffers ahead of the gate's clock pin until they lie within 48.8 ps of the mean clock arrival of all registers at SS, since sign-off allows 58.8 ps.

Reset
-----

``rst_n`` is asynchronous and active low. It enters the two-flop synchronizer, which passes both assertion and release, so ``clk`` must run while ``rst_n`` is low and ``rst_n`` must stay low for at least 4 cycles. With ``rst_n`` low in cycles X to Y - 1, as sampled at the clock edges, the block is in reset in cycles X + 3 to Y + 2, and ``host_cfg_ready`` and ``host_evt_valid`` are low in each of them. Its constraint is a maximum delay of one period from the pin to the synchronizer's first stage, with no hold check.

Host port budgets
-----------------

Delays are given from the mean clock arrival at the block's registers, with a minimum of 0 ps on every port. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and every output sees 5 fF. ``host_cfg_ready`` and ``host_evt_valid`` are registers, each taken low by the registered reset through one gate. ``host_evt_ready`` drives the output stage directly.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ports
     - ``func``
     - ``shift``
   * - ``host_cfg_valid``, ``host_cfg_last``, ``host_cfg_data``, ``host_evt_ready``
     - 530 ps input delay
     - 530 ps input delay
   * - ``host_cfg_ready``, ``host_evt_valid``, ``host_evt_data``
     - 590 ps output delay
     - 590 ps output delay
   * - ``scan_in``, ``scan_out``
     - 100 ps (the chains carry no data)
     - 3,000 ps
   * - ``scan_en``
     - held at 0
     - held at 1
   * - ``rst_n``
     - at most 1,176 ps to the synchronizer
     - at most 10,000 ps to the synchronizer

The top's own sign-off meets these budgets at SS, TT and FF in both modes. The tightest path runs from ``host_evt_ready`` through the merger's ready logic to the record register ``u_evt_merge.head_data[71]``, with 31.9 ps of setup slack at SS (run: Release run). Flat timing gives the same figure.

Pins and routing layers
-----------------------

The 232 signal ports are on the south edge, within the spine and at least 2 um from either south tile, on M5 and M7. The pin placer sets their order, so their positions are those of the block's LEF. The supply pins are on M9: ``VDD`` and ``VSS`` on the straps over the whole die, ``VDDA`` and ``VSSA`` only on their straps over the PHY.

The top routes signals on M2 to M7 and its clock on M4 to M7. M8 and M9 carry supply only. The tiles route on M2 to M6 with their supply pins on M7, which the top reaches from M8 straps (1.6 um wide, one pair every 10.8 um). The LEF obstructs every layer on which the block has shapes, so chip-level wires do not cross it.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - rule
   * - M9 straps
     - 1.8 um wide, one strap of each rail every 40 um, ``VDD`` and ``VSS`` 20 um apart, aligned with the PHY's own straps
   * - core bumps
     - one every 30 um along each core strap (``VDD`` at y = 15, 45, 75 um and so on, ``VSS`` at y = 30, 60, 90 um and so on), so that ``VDD`` and ``VSS`` bumps alternate 20 um apart across the straps and 15 um apart along them
   * - bumps over the PHY
     - three on each of its eight straps, 15 um apart (see Note to the SerDes team)
   * - further ``VSS`` straps
     - two, at x = 7.476 and 177.396 um, with one bump each at y = 450 um

The bump map (``make bumps``, written from this build's grid) holds 84 bump centres on ``VDD``, 71 on ``VSS`` and 3 each on ``VDDA`` and ``VSSA``. Sign-off feeds the grid at exactly these centres, so the IR figures below hold only for bumps placed there.

IR drop
-------

Static IR drop is limited to 3% of 0.63 V per rail, of which the tile takes 0.5% from its M7 pins to its cells and the top 2.5% from the bumps to the tile and PHY pins. The figures rest on each SRAM drawing the specification's 2.5 mW and the PHY its stated 150 mA, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - level
     - share
     - measured (estimate)
   * - tile
     - 0.5% (3.2 mV)
     - 0.29% on ``VDD``, 0.40% on ``VSS`` (run: Release run)
   * - top
     - 2.5% (15.8 mV)
     - 0.78% on ``VDD``, 0.76% on ``VSS``, 0.01% on ``VDDA`` and ``VSSA`` (run: Release run)
   * - both, at the tile pins
     - 3% (18.9 mV)
     - 1.07% on ``VDD``, 1.10% on ``VSS`` (``make check-targets``, run: Release run)

No current is stated for ``VDDA`` and ``VSSA``, so their figure does not judge those rails. The top's sign-off power is 214.5 mW, each tile counted at its own run's 25.2 mW (run: Release run), an estimate on the same grounds.

The tile as a hardened block
============================

``rcc_tile`` is hardened once and placed four times. All four placements use one layout, one set of views and one constraint set.

Outline and pins
----------------

The tile is 54.27 x 211.41 um (run: Fourth build). The tile floorplan script sets the core height from the macro column (six 8.36 x 33.6 um macros, 1.62 um gaps and 0.54 um edge margins, rounded up to whole rows of 0.27 um, 210.87 um) and adds one row north and south. It sets the width from a starting utilization of 56% of the synthesized cells and macros. The macros form one column in orientation MY flush with the west edge, their pins facing east.

Every signal pin is on M4 on the east edge of the tile as drawn, which faces the spine in all four placements. The pins are spread evenly from 1 um below the north edge to 1 um above the south edge, on M4 tracks, each 0.240 x 0.024 um. M4 is used because the tile's M6 straps reach the east edge.

.. list-table:: Pin groups, north to south
   :header-rows: 1
   :widths: 10 30 60

   * - order
     - group
     - ports
   * - 1
     - receive, direction 0
     - ``rx0_data``, ``rx0_eop``, ``rx0_sop``, ``rx0_valid``
   * - 2
     - receive, direction 1
     - ``rx1_data``, ``rx1_eop``, ``rx1_sop``, ``rx1_valid``
   * - 3
     - clock, reset, tile number
     - ``clk``, ``rst_n``, ``tile_id``
   * - 4
     - time stamp
     - ``timestamp``
   * - 5
     - configuration
     - ``cfg_addr``, ``cfg_clearing``, ``cfg_ready``, ``cfg_valid``, ``cfg_wdata``, ``cfg_write``
   * - 6
     - event records
     - ``evt_data``, ``evt_ready``, ``evt_valid``
   * - 7
     - scan
     - ``scan_en``, ``scan_in``, ``scan_out``

Within a group the pins follow the dictionary order of their names, with bit 0 of each bus to the north.

Supply pins
-----------

The tile LEF gives ``VDD`` and ``VSS`` on M7 only: five straps of each rail, 0.544 um wide, one pair every 10.8 um. Each strap is given as 20 abutting segments, none longer than one M8 pitch of the top (10.8 um), because sign-off's solver loads a macro at the centre of each of its pin shapes and the segments spread the tile's current along the strap. The tile draws 25.2 mW on the bench workload (run: Release run, an estimate with each SRAM at 2.5 mW).

Instances
---------

The top floorplan script places the west tiles in R0 at x = 0 and the east tiles in MY at x = die width less tile width, with their south edges on the 2.16 um grid of rows and tile pin tracks. MY mirrors the tile about its vertical axis, so an east tile has its macro column on the die's east edge, its pins facing west, and its pin groups in the same order north to south. The corners below follow from the tile outline above.

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 30 26

   * - instance
     - link
     - orientation
     - lower-left corner (um)
     - pins face
   * - ``u_tile_nw``
     - 0
     - R0
     - 0, 220.32
     - east
   * - ``u_tile_ne``
     - 1
     - MY
     - 132.30, 220.32
     - west
   * - ``u_tile_sw``
     - 2
     - R0
     - 0, 6.48
     - east
   * - ``u_tile_se``
     - 3
     - MY
     - 132.30, 6.48
     - west

The PHY is placed in R0 at 13.248, 456.93 um, centred on the north edge on the 0.192 um grid of its M5 and M7 pins. ``tile_id`` of each instance is tied to its link number.

Clock tree
----------

The tile's tree is built for its registers and clock gates. Its six SRAMs are taken off ``clk`` before the tree is built and each hangs afterwards on a buffer of its own, driven from the parent of the nearest ungated leaf.

.. list-table:: Tile clock insertion delay, the tile's sign-off on extracted wires (ps, run: Release run)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - mean register clock arrival
     - 351.4
     - 256.6
     - 204.0
   * - port register skew (limit 58.8)
     - 35.5
     - 27.4
     - 23.3

The top's tree starts each tile early by the latency that the tile's timing view gives, so that the tile's port registers are clocked with the top registers that face them. ``top_cts.tcl`` does this in five steps:

#. The four tile clock pins and the PHY clock pin are taken off ``clk`` before the register tree is built.
#. Each tile pin gets a chain of its own from the root buffer, up the spine beside the tile's edge, with a stage at most every 60 um.
#. The tile's own latency is read from its SS view as the middle of the ``min_clock_tree_path`` and ``max_clock_tree_path`` values of its ``clk`` pin.
#. Where needed, the register tree is delayed by a buffer chain until the mean of the registers that face the tiles reaches the latest tile pin plus the tile's own latency plus 5 ps.
#. Each tile chain is padded until its pin lies at the facing registers' mean less the tile's own latency, within half a buffer stage.

The pins are aimed at SS on placement estimates, and FF follows. The routed feed chains differ from the estimate by up to 70% in wire load, which spread the four pins over 69.5 ps in the third ECO of the sixth build. The top's ECO therefore measures the pins again on the extracted wires (``eco_tile_clocks.tcl``) and takes pads out of a chain or adds them beside its pin until every pin lies within half a pad of one target: the facing registers' mean less the tile's own latency, or the latest pin with its pads taken out where that is later. In the release run the ECO found the pins at 291.2 to 355.0 ps at SS, aimed them at 312.8 ps, took two pads out of the chain of ``u_tile_nw`` and added one beside the pin of ``u_tile_se``. On the final top the tile pins are fed at 308.9 to 315.4 ps at SS, the tile's view adds 310.3 ps, and the tiles' registers come at 622.6 ps against 593.2 ps at the 3,424 registers that face them (181.1 to 202.1 ps, 194.7 ps, 387.5 ps and 369.7 ps at FF, run: Release run). ``u_tile_ne`` has no pad and sets the target, so the tiles are clocked about 30 ps after the registers that face them.

Port budgets
------------

The tile has one constraint set by mode for all four placements, with every delay counted from the mean clock arrival of the tile's registers, taken at the register nearest it at every corner. The specification (Timing budget) derives the budget of each port group from what the worst placement takes outside the tile.

.. list-table:: Tile port budgets, ``func`` (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - ports
     - direction
     - max delay
     - min delay
   * - ``rx0_*``, ``rx1_*``
     - in
     - 350
     - -70
   * - ``rst_n``, ``tile_id``, ``timestamp``
     - in
     - 588
     - 0
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 400
     - -25
   * - ``cfg_ready``
     - out
     - 850
     - 0
   * - ``cfg_clearing``
     - out
     - 820
     - 0
   * - ``evt_valid``, ``evt_data``
     - out
     - 700
     - -50
   * - ``evt_ready``
     - in
     - 588
     - 0
   * - ``scan_in``, ``scan_out``
     - in, out
     - 588
     - 0

In ``shift`` every port gets 5,000 ps each side, with a minimum of 0 ps. ``evt_ready`` has no port register and drives the output stage directly. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs see 5 fF. Uncertainty is 35 ps for setup and 10 ps for hold. Derates are 5% on cells and nets and 10% on the SRAM, whose view is typical only.

Against these budgets the fourth build's tile, which was closed to half the period, missed hold by up to 57.7 ps at FF on 454 receive inputs and by 11.9 ps on 49 ``evt_data`` outputs. The tile was then closed again to them, and its sign-off passes with setup +24.2 ps at SS and hold +6.4 ps at FF (run: Release run).

The budget says nothing about the margin that a given placement keeps. Flat timing (``make flat-timing``) reads both netlists, the top's SPEF and the tile's SPEF on each of the four instances, and the top's constraints with propagated clocks, and times every path through a tile port from register to register. For each placement and port group it also gives the part of the period used outside the tile: for an input, the data arrival at its loads inside the tile less the mean clock arrival of that tile's registers, and for an output, the output delay that the required time at its driver would give. The margin is the group's maximum delay less that figure for setup at SS, and that figure less the group's minimum delay for hold at FF. The scan groups are reported and not judged in ``func``, since the chains carry no data there.

.. list-table:: Budget margin by placement, func, setup at SS and hold at FF (ps), release run
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - port group
     - ``u_tile_nw``
     - ``u_tile_ne``
     - ``u_tile_sw``
     - ``u_tile_se``
   * - ``rx0_`` in
     - +119.1 / +44.3
     - +144.4 / +63.4
     - +162.8 / +55.9
     - +136.3 / +79.5
   * - ``rx1_`` in
     - +165.6 / +28.6
     - +131.7 / +93.5
     - +166.4 / +83.9
     - +119.1 / +128.3
   * - ``rst_n``, ``timestamp`` in
     - +146.9 / +63.6
     - +137.5 / +74.2
     - +342.3 / +34.2
     - +383.1 / +29.1
   * - ``cfg_`` in
     - +25.5 / +64.8
     - +17.0 / +64.7
     - +243.7 / +10.6
     - +244.3 / +3.8
   * - ``cfg_ready`` out
     - +88.3 / +174.3
     - +74.5 / +183.5
     - +240.3 / +66.5
     - +237.8 / +70.0
   * - ``cfg_clearing`` out
     - +56.3 / +192.2
     - +69.7 / +181.2
     - +209.1 / +79.3
     - +154.5 / +104.2
   * - ``evt_valid``, ``evt_data`` out
     - +68.8 / +9.0
     - +136.8 / +49.8
     - +258.0 / +12.1
     - +291.7 / +19.7
   * - ``evt_ready`` in
     - +313.6 / +97.2
     - +354.8 / +78.0
     - +369.2 / +76.5
     - +443.4 / +38.8
   * - ``scan_in`` in (not judged)
     - +271.0 / +58.6
     - +295.2 / +43.7
     - +456.3 / -18.8
     - +463.4 / -23.8
   * - ``scan_out`` out (not judged)
     - -121.7 / -4.2
     - -129.9 / +18.4
     - -295.3 / -10.8
     - -225.5 / -29.4

These margins were measured in the release run (``make flat-timing`` on both extracted levels), whose tile was closed to these budgets. Every judged group keeps its budget in every placement. The least margin at SS is +25.5, +17.0, +162.8 and +119.1 ps in ``u_tile_nw``, ``u_tile_ne``, ``u_tile_sw`` and ``u_tile_se``, and the least at FF is +3.8 ps (``cfg`` of ``u_tile_se``). The scan groups in ``func`` carry no data and are timed by the ``shift`` sessions, which pass with hold +2.2 ps at FF.

Note to the SerDes team
=======================

The receive checker was built on the figures below for ``hdr_rx_phy``. Please confirm them or send the figures to use. The views we use (LEF, Liberty at SS, TT and FF, Verilog stub, pin-only subcircuit and a GDS abstract of outline, pins and straps) are generated from these figures.

Pin timing
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - assumed
   * - outputs
     - valid 420 ps after ``clk`` at SS, held 80 ps after ``clk`` at FF
   * - ``reg_`` inputs
     - setup 450 ps at SS and 230 ps at FF, hold 90 ps at SS and 50 ps at FF
   * - loads
     - 4.0 fF on ``clk``, 1.2 fF on each input, at most 46.08 fF on each output
   * - typical corner
     - not given (our TT view takes the mean of the SS and FF figures)

Your clock pin hangs on our register tree. With D the latency of your clock pin less the mean latency of the S1 flops that capture your channel outputs, setup at SS holds for D up to about +550 ps and hold at FF for D of at least -35 ps. D is aimed at +100 ps at SS, so hold keeps margin against the spread between corners.

.. list-table:: D as closed, flat timing of both extracted levels (run: Release run)
   :header-rows: 1
   :widths: 20 30 50

   * - corner
     - D
     - window
   * - SS
     - +98.7 ps
     - -35 to +550 ps
   * - FF
     - +65.2 ps
     - -35 to +550 ps

These figures come from that run and will change with the next route. The ``reg_`` inputs are driven from registers in the station band.

Halo, keep-out and pins
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - assumed
   * - footprint
     - 160 x 45 um, R0, centred on our north edge
   * - halo
     - 5 um free of our cells around the footprint, and no rows north of the halo's south edge
   * - routing keep-out
     - None of our signals cross the footprint on M1 to M7, except on M5 and M7 in the bottom 0.7 um over the pin field. Our LEF of the PHY obstructs M1 to M8 and starts M5 and M7 0.2 um above the pins.
   * - signal pins
     - 2,149 pins on the south edge between 5.0 and 154.9 um from the west edge, each 0.5 um long, on M5 (0.024 um wide) and M7 (0.032 um wide), each pin taking the next free track of either layer from west to east
   * - pin order, west to east
     - Channels 0 and 1, channels 4 and 5, ``clk`` with the register pins, channels 6 and 7, channels 2 and 3. Within a channel ``valid``, ``sop`` and ``eop`` come first, then ``data`` from bit 0.
   * - channel streams
     - No back-pressure, byte 0 of a word in ``[255:248]``. Channels 2k and 2k+1 carry the two directions of link k.

On the routed top our keep-out check finds no cell in the halo and no signal shape over the footprint on M1 to M7 (README, Status).

Supplies
--------

Your block draws 150 mA (94.5 mW) from core ``VDD``, taken as spread evenly over the footprint. Our sign-off counts it as the macro's power, so our Liberty views state no leakage. ``VDDA`` and ``VSSA`` are nets of their own, with their own M9 straps and bumps over the footprint, apart from the core grid. LVS is clean with them on their own nets and pins: 0 shorts, 0 opens, and each labelled on its own pin (run: Release run).

.. list-table:: M9 straps (1.8 um wide) and bumps over the PHY, from the bump map of this build
   :header-rows: 1
   :widths: 14 30 26 30

   * - net
     - strap centre from the PHY's west edge (um)
     - strap centre in the top (x, um)
     - bumps in the top (y, um)
   * - ``VDD``
     - 10, 50, 130
     - 23.248, 63.248, 143.248
     - 464.43, 479.43, 494.43
   * - ``VSS``
     - 30, 70, 150
     - 43.248, 83.248, 163.248
     - 464.43, 479.43, 494.43
   * - ``VDDA``
     - 90
     - 103.248
     - 464.43, 479.43, 494.43
   * - ``VSSA``
     - 110
     - 123.248
     - 464.43, 479.43, 494.43

The bumps lie 7.5, 22.5 and 37.5 um above your south edge. Our ``VDD`` and ``VSS`` straps continue yours southwards into the core grid.

Behaviour at the ports
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - assumed
   * - SOP rule
     - At most one SOP in any two consecutive cycles on each channel. An SOP in the cycle after an accepted SOP is dropped and counted. It ends the open packet, whose header, if incomplete, is cut short, and its words are ignored until the next accepted SOP.
   * - reset
     - ``rst_n`` comes from our reset pipeline, synchronous to ``clk``, and is low while our block is in reset, with ``clk`` running. ``chN_valid`` and ``reg_rvalid`` are low while it is low.
   * - register port
     - ``reg_valid`` is a one-cycle pulse per access, with ``reg_write``, ``reg_addr`` and ``reg_wdata``. One read is open at a time. ``reg_rvalid`` is high for one cycle, 1 to 8 cycles after a read's ``reg_valid``, with ``reg_rdata``. A read not answered within 28 cycles of the PHY's ``reg_valid`` is ended with an error record, and a later ``reg_rvalid`` is ignored.

Open questions
--------------

* The current drawn from ``VDDA`` and from ``VSSA``, average and peak. Without it their IR drop is not judged.
* The voltage of ``VDDA``. Our views put it at the core voltage of each corner (0.63 V at SS, 0.77 V at FF).
* Whether the 150 mA from ``VDD`` is spread evenly over the footprint, and its peak.
* Timing at the typical corner, and the outputs' delay and slew against load. Our views give a clock-to-output delay that does not depend on load.
* The shortest ``rst_n`` low time and any cycles after release before ``chN_valid`` may rise.
* The layout and LVS netlist that replace our GDS abstract and pin-only subcircuit at chip assembly.

Hand-off views
==============

``make handoff`` writes the following files to build/handoff. ``make all`` builds both levels and then runs it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 10 30

   * - file
     - content
     - corner
     - made by
   * - ``rcc_top.gds``
     - top layout, with four instances of the tile's layout and the PHY's GDS abstract (outline, pins, M9 straps)
     -
     - ``make final-top`` (``top_finish.tcl``, the flow's GDS merge), copied from build/rcc_top
   * - ``rcc_top.lef``
     - abstract of the top, every occupied layer obstructed, ``VDD`` and ``VSS`` pins in segments
     -
     - ``block_views.tcl`` (SS session)
   * - ``rcc_top_ss.lib``, ``rcc_top_ff.lib``
     - timing model of the top through its built tree and extracted wires, with the tile and PHY views of the same corner
     - SS, FF
     - ``block_views.tcl``, one session a corner, on build/rcc_top/final.odb and its SPEF
   * - ``rcc_top.func.sdc``, ``rcc_top.shift.sdc``
     - the top's constraints by mode, propagated clocks, resolved to plain numbers
     -
     - ``write_sdc.tcl`` from flow/rcc_top.func.sdc and flow/rcc_top.shift.sdc, on the final top and its SPEF
   * - ``rcc_tile.func.sdc``, ``rcc_tile.shift.sdc``
     - the tile's port budgets by mode, propagated clocks, resolved to plain numbers
     -
     - ``write_sdc.tcl`` from flow/rcc_tile.func.sdc and flow/rcc_tile.shift.sdc, on the final tile and its SPEF
   * - ``rcc_top.v``
     - gate netlist of the top with the tiles and the PHY as instances
     -
     - ``make final-top`` (``top_finish.tcl``), copied
   * - ``rcc_top.spef``
     - parasitics of the top's own wires, one extraction for every corner because the kit has one rule set
     - all
     - ``make final-top`` (``top_finish.tcl``), copied
   * - ``rcc_tile.gds``
     - tile layout, in which the six ``fakeregfile_128x64`` cells are empty because the kit has no layout for them
     -
     - ``make final-tile`` (``tile_finish.tcl``, the flow's GDS merge), copied from build/rcc_tile
   * - ``rcc_tile.lef``
     - abstract of the tile, M7 supply pins in segments
     -
     - ``make tile-views`` (``block_views.tcl``, SS session), copied from build/rcc_tile/views
   * - ``rcc_tile_ss.lib``, ``rcc_tile_ff.lib``
     - timing model of the tile through its built tree and extracted wires
     - SS, FF
     - ``make tile-views`` (``block_views.tcl``), copied
   * - ``rcc_tile_budget_ss.lib``, ``rcc_tile_budget_ff.lib``
     - budget view of the tile, in which each budgeted arc is moved to its port budget where that is tighter (see Port budgets), read by the top's implementation
     - SS, FF
     - ``make tile-views`` (``block_views.tcl``), copied
   * - ``rcc_tile.v``
     - gate netlist of the tile
     -
     - ``make final-tile`` (``tile_finish.tcl``), copied
   * - ``rcc_tile.spef``
     - parasitics of the tile, one extraction for every corner
     - all
     - ``make final-tile`` (``tile_finish.tcl``), copied
   * - ``hdr_rx_phy.lef``
     - PHY abstract, pins and obstructions as in the note above
     -
     - ``views/gen_phy_views.py``, copied from views/
   * - ``hdr_rx_phy_ss.lib``, ``hdr_rx_phy_ff.lib``
     - PHY timing, no leakage
     - SS, FF
     - ``views/gen_phy_views.py``, copied
   * - ``hdr_rx_phy.v``
     - black-box Verilog stub of the PHY
     -
     - ``views/gen_phy_views.py``, copied
   * - ``hdr_rx_phy.cdl``
     - pin-only subcircuit of the PHY for LVS
     -
     - ``views/gen_phy_views.py``, copied

The bump centres are not among these files. They are in signoff/rcc_top.bumps.toml.
