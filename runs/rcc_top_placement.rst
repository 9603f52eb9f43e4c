=============================
Top synthesis to placement
=============================

The top was taken from RTL through placement repair by ``make place-top NUM_CORES=4``, twice. Its tile views come from the placed tile by ``make tile-views``, one openroad session a corner (SS, TT, FF), from a constraint set that holds the clock alone. Clocks are ideal, there is no clock tree and no routing, so every slack below is a placement estimate.

Floorplan
=========

The PHY sits at x = 31.680 um (165 x 0.192 um), R0, flush with the north edge. Below it lie the 5 um halo, with no rows and a hard blockage, and a station band of 20.2 um. West tiles are R0 at x = 0 and east tiles MY, on the 2.16 um grid of rows and M4 tracks. The 232 signal ports are on the south edge within the spine, on M5 and M7.

The grid has M1 and M2 rails, M5, M6 and M7 straps as in the tile, M8 straps of 1.6 um at 10.8 um joined to each tile's M7 pins, and M9 straps of 1.8 um that repeat the PHY's own 20 um alternation, so each core rail has an M9 strap every 40 um rather than the 30 um of the specification. VDDA and VSSA have only their straps and pins over the PHY. ``check_power_grid`` finds all four nets connected. The V7 cut pitch (0.08 um) follows the LEF spacing and has not been checked against the deck.

The 2,080 first-stage station cells are placed in the band's top 24 rows under their PHY pins before global placement. A placer fence over the band diverged (GPL-0305: the region counted 8,540 um2 of fixed cells in a 4,122 um2 band). The 16 top scan segments hold 382 or 383 flops each and end in a DLLx1 lockup latch at the tile's scan input.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - tile abstract
     - die (um)
     - cells after synthesis
     - cells after repair
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
   * - 1
     - 72.684 x 211.41 (tile run 1)
     - 223.398 x 501.930
     - 14,742
     - 20,603
     - +7.0 / 0
     - +8.8
   * - 2
     - 57.132 x 211.41 (tile run 4)
     - 192.294 x 501.930
     - 14,742
     - 20,745
     - +4.1 / 0
     - +8.2

The synthesized top stays under the 16,000-cell estimate, the placed one does not: about 4,400 of the 5,900 repair buffers drive the first stations' outputs 230 to 300 um down the spine to the second stations of the south tiles. Run 1's worst paths ran from ``host_evt_ready`` through the merger's output stage (+7.0 ps, 530 ps of it the input budget), then from ``u_ctrl.core_rst_n`` to ``u_phy/rst_n`` (+18.4 ps against the PHY's 450 ps setup), because synthesis merged the PHY's reset register with the core's at the south end.

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
   * - scan port budget in ``func``
     - 3,000 ps (setup -2,308 ps at ``scan_out[0]``)
     - 100 ps (met)
   * - top scan segments
     - by nearest tile: 518 north, 240 south
     - by count: 382 to 383

Checks
======

``make check-top-floorplan`` passes on run 2 (PHY grid, halo and keep-out, tile orientation and tracks, channel, spine, port sides, M9 supply pins, stations in the band, the 16 chains through their latches), and ``make check-top-floorplan-case`` sees the check refuse nine damaged copies. ``signoff run signoff/rcc_top.toml --early build/rcc_top/place.odb`` on run 2 passes lock, placement, exceptions, constrained and sdc (SIGNOFF PARTIAL).

Not run: clock tree synthesis and the PHY clock window, routing, IR drop, DRC of the grid, and hold with a real tree.
