# rcc_top: synthesis to placement

The top was taken from RTL through placement repair with `make place-top NUM_CORES=4`. Its tile views came from the placed tile (`build/rcc_tile/place.odb`) by `make tile-views`, one openroad session a corner (SS, TT, FF), from a constraint set of the clock alone. The run took 3.5 minutes. Clocks are ideal, there is no clock tree and no routing, so every slack below is a placement estimate.

## Floorplan

The tile abstract is 72.684 x 211.41 um, about 10 um wider than the 63 um of the specification's estimate. With the 78 um spine kept, the die is 223.398 x 501.930 um rather than about 205 x 505. The PHY sits at x = 31.680 um (165 x 0.192), R0, flush with the north edge. Below it are the 5 um halo, with no rows and a hard blockage, and a station band of 20.2 um. The tiles are placed at y = 6.480 and 220.320 um (on the 2.16 um grid of rows and M4 tracks), so the channel between north and south tile is 2.43 um. West tiles are R0 at x = 0, east tiles MY at x = 150.714. All 232 signal ports are on the south edge within the spine, on M5 and M7.

The grid runs M1 and M2 rails, M5, M6 and M7 straps as in the tile, M8 straps of 1.6 um at 10.8 um over the whole die (joined to each tile's M7 pins by V7 arrays), and M9 straps of 1.8 um whose 20 um alternation repeats the PHY's own. Each core rail therefore has a strap every 40 um, not 30. The VDD and VSS straps under the PHY's straps are carried on over them. VDDA and VSSA have only their straps and pins over the PHY. `check_power_grid` finds all four nets connected. Cut pitches are {0.34 0.08} for V6, 0.08 for V7 and 0.114 for V8. The V7 value follows the LEF spacing only and has not been checked against the deck.

The 2,080 first-stage station cells are dealt into the band's top 24 rows under their PHY pins before global placement. A placer fence over the band diverged (GPL-0305, the region counted 8,540 um2 of fixed cells in a 4,122 um2 band). The 16 top scan segments hold 382 or 383 flops each and end in a DLLx1 lockup latch at the tile's scan input.

## Figures

| item | value |
|---|---|
| standard cells after synthesis | 14,742 (estimate 16,000) |
| standard cells after placement repair | 20,603, of which 5,861 repair and 230 port buffers |
| taps and end caps | 6,065 |
| setup WNS / TNS at SS | +7.0 ps / 0 ps |
| hold WNS at FF (ideal clock) | +8.8 ps |
| utilization, cells and macros over the core | 65% |

About 4,400 of the repair buffers drive the first stations' outputs down the spine. The second stations of the south tiles lie 230 to 300 um below the band (channel 4 at y = 150 to 219 um, the band at 445 to 451 um). The estimate of 16,000 holds for synthesis and not for the placed top.

The worst setup paths run from `host_evt_ready` through the merger's output stage to `u_evt_merge.head_data[155..158]` (+7.0 ps, 530 ps of it the input budget). Next is `u_ctrl.core_rst_n` to `u_phy/rst_n` (+18.4 ps against the PHY's 450 ps setup), because synthesis merged the PHY's reset register with the core's at the south end, so the reset crosses the die through three BUFx16f.

| change | before | after |
|---|---|---|
| scan port budget in `func` | 3,000 ps (setup -2,308 ps at `scan_out[0]`) | 100 ps (met) |
| scan segments | by nearest tile: 518 north, 240 south | by count: 382 to 383 |

## Checks

`make check-top-floorplan` passes (PHY grid, halo and keep-out, tile orientation and tracks, channel, spine, port sides, M9 supply pins, stations in the band, the 16 chains through their latches). `make check-top-floorplan-case` damages copies of the placed top in nine ways and sees the check refuse each for the intended reason.

`signoff run signoff/rcc_top.toml --early build/rcc_top/place.odb` gives SIGNOFF FAIL. lock and placement pass, and sdc, constrained and exceptions stop with "a macro's lib has no entry for TT, typical or typical". A copy of the configuration with the tile views under `build/rcc_tile/views/`, a typical entry for each macro and a catch-all port entry passed lock, placement, exceptions and constrained, and failed only sdc/derate for `u_phy`, whose typical entry there was its SS view.

Not run or not checked: clock tree synthesis and the PHY clock window, routing, IR drop (no sources are configured), DRC of the grid, and hold with a real tree.
