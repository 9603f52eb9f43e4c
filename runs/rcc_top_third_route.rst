=====================================================
Top, third route: S2 stations, port clocks, scan order
=====================================================

The top was built again from synthesis (``make place-top cts-top route-top eco-top final-top``, 8 threads) on the views of the tile of the QP map read change (runs/tile_map_read.rst), with the RTL changes 6588b0f (record kind field reset) and 35ac6c1 (soft reset after open reads) and the scan chains entering each tile first. Four causes of the second route's misses (runs/rcc_top_route.rst) were worked on.

S2 stations and long wires
==========================

The worst slew pin of the second route was an inverter behind a bus 7 S2 station at y = 295 um driving ``u_tile_se/rx1_data[191]`` at y = 95 um over 200 um of unbuffered wire (474 ps extracted, 277 ps estimated). A station between two long two-pin nets costs the placer the same anywhere on the line from its S1 station to its tile pin, so it was left where the line passed the north tiles. ``top_place.tcl`` now finds, for every receive pin of each tile, the cells that drive it (the station flop and its output inverter) and deals them into the rows at that pin's height, in a column up to 6 um wide outward from the tile's edge, held through global placement::

  second stations: 1036 cells beside u_tile_nw
  second stations: 1036 cells beside u_tile_ne
  second stations: 1036 cells beside u_tile_sw
  second stations: 1036 cells beside u_tile_se
  place: setup WNS 89.9 ps TNS 0.0 ps at slow, hold WNS -40.7 ps at fast

The long run is then S1 to S2, which repair buffers. ``repair_design`` at placement and global route takes ``-max_wire_length 130``: an estimate of that net must stay under 320 x 277 / 474 = 187 ps to come out under the slew limit, which its driver reaches at about 135 um. At global route repair found 238 slew violations and 76 long wires and inserted 465 buffers.

Port clocks
===========

The second route missed port skew on ``u_evt_merge.head_data[27]``, alone behind a far-sink buffer one stage below its leaf. Most host port registers are gated: of 880 port registers and lockup latches, 806 hang behind 8 clock gates, which the builder hangs on upper nets. In a first tree of this run the merger's head registers behind gate ``_18610_`` came 79 ps after the port mean, because the far-sink step had put a buffer beneath the gate's driver. A far-sink group that holds a port register or the gate of one now gets a copy of its driver fed from the driver's parent, standing beside the driver: a copy placed at its group drew 160 um of wire onto ``clknet_1_0_1_clk_regs`` and clocked 15 leaves up to 230 ps late at FF. Port registers on the free tree that hang on no leaf move to the nearest leaf within 30 um that clocks fewer than 20 sinks (none did in this run).

.. list-table:: Host port registers at the tree stage (placement estimates, ps)
   :header-rows: 1

   * - tree
     - SS: range, mean
     - FF: range, mean
   * - far groups buffered beneath their driver
     - 572.1 to 693.6, 612.6
     - 349.5 to 417.6, 372.9
   * - copies at the group
     - 569.5 to 676.4, 603.8
     - 337.8 to 434.0, 374.3
   * - copies beside the driver (this run)
     - 569.5 to 651.1, 602.1
     - 337.8 to 413.3, 372.9

A trial that moved every free port register more than 20 ps after the gated mean up to its leaf's parent put some 115 ps early and left hold at -204.9 ps after repair, and was dropped. ``-balance_levels`` changed no arrival.

Hold repair at global route
===========================

The hold repair at global route did not end in two runs. It met every endpoint but one within 200 iterations and then inserted and removed buffers on that one: for an hour on ``u_evt_merge.head_data[509]`` at -3.5 ps, whose leaf was late through the copy above, and, once that was mended, on an S2 scan input at +12.2 ps against the margin of 25 ps. ``-max_iterations`` did not stop it. The margin is now 12 ps, and the ECO stage takes what extraction leaves::

  route: global after repair, setup WNS 8.9 ps TNS 0.0 ps at slow, hold WNS 6.3 ps TNS 0.0 ps at fast

Global routing ended without overflow (23.6% of the resources), and detailed routing with 0 violations after 32 minutes (8,295 violations after iteration 0, 1,542 after iteration 1).

ECO
===

On the extracted route the top had setup +3.5 ps at SS, hold -1.6 ps at FF and 40 slew violations. The swap session gave four clock leaves their SLVT flavour (``clkbuf_leaf_21_clk_regs`` at 155.3 ps of slew at SS), which took hold to -7.5 ps, so the stage went on to repair, placement and the ECO route: 150 cells changed and 1,982 nets routed again. The first ECO route ended with 0 violations and no ``DRT-1231``, and then stopped on a fault of the script: the report path of ``detailed_route`` was written inside braces and not substituted (ODB-0269). The path is now passed as a list, and the stage was run again.

The rerun ended its ECO route with 0 violations and no ``DRT-1231`` after one attempt, but setup had fallen from +3.5 to -67.8 ps at SS::

  eco: after, setup WNS -67.8 ps TNS -280.9 ps at slow, hold WNS 2.9 ps TNS 0.0 ps at fast
  final: tile clock pins at slow: 268.6 to 315.6 ps, skew 47.0 ps, with the tile's own 303.9 ps at 599.3 ps against 561.7 ps at the 3424 facing registers

The registers that face the tiles had come 65 ps earlier against the tiles' own registers (627.3 against 617.5 ps at global route). Three of the four clock buffers that the swap session had given their SLVT flavour drove further tree buffers (``clkbuf_leaf_0_clk`` three of them, ``clkbuf_leaf_3_clk_regs`` four, ``clkbuf_leaf_21_clk_regs`` two), so each swap moved a whole branch. The swap rule now takes leaves only, and the top was finished from its detailed route (``TOP_ECO=no``); the corrected ECO has not been run on the top.

Sign-off
========

``signoff run signoff/rcc_top.toml --record`` on the top finished from its detailed route, on the tile views of runs/tile_map_read.rst:

.. list-table::
   :header-rows: 1

   * - figure
     - second route (frozen RTL)
     - this run
   * - setup at SS, extracted
     - +18.9 ps
     - +3.5 ps
   * - hold at FF
     - +3.0 ps
     - -1.6 ps on 2 S1 scan inputs
   * - data slew over 320 ps at SS
     - 143 pins, worst 474 ps
     - 40 pins, worst 418 ps
   * - clock slew at TT (limit 60 ps)
     - 139 ps on 19 pins
     - 136.0 ps on 11 pins (S2 framing flops)
   * - port register skew at SS (limit 58.8 ps)
     - 66.5 ps on one register
     - passes
   * - equiv and rtl on the tiles' scan inputs
     - differing (``tool:`` rows)
     - pass (2,620 macro inputs)
   * - rtl registers
     - ``host_evt_data[125]`` differing
     - pass

The full run gave SIGNOFF FAIL: the slack row for the 2 hold misses was not yet in the pending list, and the IR check could not place its sources, because the bump map still held the second route's straps (the tiles are 2.9 um narrower, so every strap moved)::

  drop/VDD error power.sources: ['M9', 26.128, 15.0] lies on no wire of VDD

The bump map was written again from this grid (``make bumps``, which ``make signoff`` now runs before the top's sign-off), and ``signoff run --only ir`` in a run of its own gave VDD 0.77%, VSS 0.73%, VDDA and VSSA 0.01% against 2.5%; ``make check-ir`` sums 1.06% (VDD) and 1.02% (VSS) at the tile pins. DRC (258 rules) found 0 violations and LVS is clean with VDDA and VSSA on their own nets and pins; power is 213.0 mW.

Of the 40 slew pins, 16 are S2 station data inputs at the end of the long S1 to S2 runs, which repair did not buffer enough, 6 are S1 station pins (scan inputs and outputs), and the rest are gate outputs between the stations (``max_slew.rpt`` of the run, read in part). The clock slew pins are the S2 framing flops (``valid``, ``sop``, ``eop``), which are not clock-gated and hang on leaves that the tree builder formed before they were dealt beside the tiles.

Flat timing (``make flat-timing``) on both extracted levels gives setup -30.9 ps at SS on 120 endpoints, from ``host_evt_ready`` with its 530 ps input delay to the merger's head registers, and hold -10.0 ps at FF on 68 endpoints, from S2 station flops to the tiles' receive port registers, now a few um apart; the tile's view and its own budget do not show that hold miss. The PHY clock pin is 95.9 ps after the mean S1 register at SS and 65.3 ps at FF, inside the window of -35 to +550 ps. The scan flush through all 16 chains (2,589 to 2,592 flops each, tile first) and the four-state reset simulation pass on the final netlist.

Not checked
===========

The corrected ECO was not run on the top. The flat-timing misses were not diagnosed beyond their endpoints. The shift mode was judged by sign-off alone.
