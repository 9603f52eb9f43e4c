# bisbeeite-rcc

bisbeeite-rcc is the reliable-connection retransmission checker of an InfiniBand HDR analyzer. It taps four HDR100 links through the receive PHY macro `hdr_rx_phy` and checks the RC rules (coalesced ACKs, sequence-error and RNR NAKs, retransmission start, read-implied acknowledgement, expected PSN and MSN, ACK timeouts) of 256 queue pairs per link. Each link has a hardened checker tile (`rcc_tile`, six `fakeregfile_128x64` context SRAMs); the four tiles sit as two mirrored pairs around a central spine in the top (`rcc_top`). The target is ASAP7 at 850 MHz. The specification is in doc/spec.rst, the ports and registers in doc/interface.rst.

![routed top: PHY (north), station band, four tiles, spine](runs/rcc_top_final.png)

The picture is the routed top of the run in runs/rcc_top_route.rst (second route, `make pictures`): macros in blue, flops in orange, logic in green, buffers in grey, fillers left out. runs/rcc_tile_final.png shows the routed tile.

## Status

Not signed off. Both levels are routed to a GDS, and `signoff run` has been made on each in both modes (runs/signoff_tile.rst, runs/rcc_top_route.rst). The figures below are of the RTL frozen at 5881e34; the layout of the QP map read change (8c24613) is under way (runs/tile_map_read.rst).

The tile passes 26 checks, among them DRC, LVS, routing, IR drop, gate-level simulation, equivalence, crossings, clocks and constraints. It misses setup by 63.3 ps at SS on the QP map's read path, hold by 1.5 ps at FF on 3 scan inputs and the slew limit on 22 pins. Its ECO route stops at a pin without access point (DRT-1231) however the changed nets are chosen, so the tile is finished from its detailed route. The QP map read change takes the read off that path: the trial tile reaches setup +65.1 ps at placement and +4.4 ps at global route.

The top was routed again on the final tile LEF. Its setup and hold pass in both modes at SS, TT and FF (+18.9 ps and +3.0 ps on the extracted route, without ECO), and LVS, IR drop (0.81% on VDD with the bump centres as sources), macros, grid, power and gate-level simulation pass. It misses the slew limit on 143 pins (worst 474 ps, the inverters behind the S2 stations of bus 7), clock slew on 19 pins (139 ps at TT against 60) and port skew on one register (66.5 ps against 58.8). Its GDS holds the routed tile four times.

Every miss is listed in signoff/pending with its figure. Four rows there are faults of the command (`tool:`): `[[inserted]]` takes only the top's own ports, so the tiles' scan inputs, which scan stitching rewires, show as differing macro inputs in `equiv` and `rtl`, and the project's scan flush through all 16 chains of the final netlist stands in for them; and the mutants check can fail to start a run script that it has just written ("Text file busy"), for which the bench check's runs stand in. Figures that rest on the SRAM's typical-only view with a 10% derate, or on the SRAM and PHY power given in the specification rather than a model of theirs, are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, tile | 1.176 ns, setup met with 35 ps uncertainty and 5% derates | setup -63.3 ps (10 endpoints), extracted, `signoff` | runs/signoff_tile.rst; layout of 5881e34 |
| core clock at SS, top | as above | setup +18.9 ps (extracted), `signoff` slack passes | runs/rcc_top_route.rst, second route; flow of 303ccc7, RTL of 5881e34 |
| core clock at SS, flat | as above | setup -56.9 ps (31 endpoints, the tile paths in four copies), `make flat-timing` | flow of 303ccc7, RTL of 5881e34 |
| hold at FF | met, 10 ps uncertainty | tile -1.5 ps (3 scan inputs, `signoff`); top +3.0 ps; flat +0.6 ps | flow of 303ccc7, RTL of 5881e34 |
| PHY clock pin minus S1 | -35 to +550 ps | +65.4 ps at SS, +53.5 ps at FF (flat, extracted) | `make flat-timing`; flow of 303ccc7, RTL of 5881e34 |
| header rate per direction | at least 417 M/s | 425.1 M/s (tile bench), 425.2 M/s (top bench) | `signoff run --only bench`, 22bee66 |
| header latency | at most 10 cycles | 9 (largest over the tile runs) | tile bench, `signoff` |
| tile starting utilization | 56% | 56.0% (core 57.1 x 210.9 um); final 70.8% | `make check-utilization`; layout of 5881e34 |
| channel between north and south tiles | at most 8 um | 2.4 um (final top) | `make check-channel`; flow of 303ccc7, RTL of 5881e34 |
| PHY halo and keep-out | 5 um without cells, no top signal on M1 to M7 over it | 0 cells, 0 signal shapes (routed top) | `make check-phy-keepout`; flow of 303ccc7, RTL of 5881e34 |
| SLVT share | at most 25% per level | tile 5.9%, top 7.4% of cells (final) | `make check-slvt`; flow of 303ccc7, RTL of 5881e34 |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.29% (VSS), top 0.81% (VDD); summed at the tile pins 1.10% (VDD) and 0.85% (VSS) | `signoff` ir at both levels, `make check-ir`; flow of 303ccc7, RTL of 5881e34 |
| DRC, LVS | clean, VDDA and VSSA apart | tile: 0 DRC violations, LVS clean; top: 0 DRC violations (258 rules), LVS clean with VDDA and VSSA on their own nets and pins | `signoff` drc, lvs; flow of 303ccc7, RTL of 5881e34 |
| setup and hold, top level | met | met in func and shift at SS, TT and FF on the tile's final views | `signoff` slack, top; flow of 303ccc7, RTL of 5881e34 |
| cells | about 120,000 placed | tile 41,064 placed cells (with tree, repair and hold buffers), top 28,436 placed cells, about 192,700 placed over both levels; 141,022 logic cells over both levels (buffers and ties aside) | `signoff` placement and size |

The size estimate was 26,000 cells per tile plus the QP maps and 16,000 at the top. The first synthesis gave 34,902 standard cells per tile (the QP maps are about 14,600 of them) and 14,742 at the top, so the planned size was corrected to about 156,000 placed standard cells with 24 SRAMs. After the clock tree, hold repair (3,766 delay cells, one a short scan hop) and routing repair the tile has 41,064 placed cells; with the top's 28,436 the two levels place about 192,700, and sign-off counts 141,022 logic cells over both levels, buffers and ties aside.

Coverage and mutants run in CI at both levels: tile 99.6% of lines and 99.3% of branches, top 99.1% and 97.5%; both levels catch 30 of 30 drawn mutants and 20 of 20 in control logic. The project's own scan flush (every chain at 10 ns) and four-state reset simulation pass on the final netlists of both levels.

## RTL freeze

The RTL of commit 5881e34 is frozen. A later change to rtl/ must give its reason from a report, a review or a failing test in its commit message. Three such changes have been made:

| commit | change | reason |
|---|---|---|
| 8c24613 | QP map read address registered a cycle ahead, decoded one-hot | the tile's sign-off slack report showed the map read path 63 ps short at SS (runs/tile_map_read.rst); the tile stays cycle-exact at its ports (sequential equivalence against the frozen RTL, every bench run) |
| 6588b0f | kind field of the records held in the decoder and the merger reset | `signoff` rtl:registers of the top reported `u_evt_merge.host_evt_data[125]`, whose source bit is constant and which synthesis had replaced by that constant |
| 35ac6c1 | a tile's soft reset waits for the answers to the reads the tile has accepted | a read accepted by a tile in the cycle before its soft reset was never answered (design review R17, top `test=soft_reset_read`) |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | tile and top testbenches, the reference model, PHY and SRAM models |
| model/ | Murphi models of the RC messages and of the context pipeline (`make model`) |
| views/ | PHY views and their generator |
| flow/ | constraints by mode, ORFS settings and the project's Tcl stages |
| signoff/ | sign-off configurations, limits and the pending list |
| designs/ | design descriptions read by `signoff` |
| runs/ | run records and layout pictures |
| tests/cases/ | inputs for the project's own checks |
| doc/ | specification, interface, design review, integration notes |

## Make targets

`make` (or `make all`) builds both levels to GDS and the hand-off views in build/handoff (top GDS with its four tile instances, LEF, Liberty at SS and FF, netlists, SPEF, SDC by mode, tile and PHY views). `make signoff` rebuilds every level from a clean checkout, runs `signoff run` on the tile and then the top, and the project's own checks: `scan-flush-tile`, `scan-flush-top`, `reset-x-tile`, `reset-x-top` (flow/gatesim.mk), `flat-timing` (flow/flat.mk), and `check-targets` (utilization, channel, SLVT share, IR drop summed over both levels, PHY halo and keep-out, header latency; flow/targets.mk). Each own check is run on damaged inputs by `gatesim-cases`, `flat-timing-cases` and `targets-cases`, and must refuse them. Stages can be run one by one: `place-tile`, `cts-tile`, `route-tile`, `eco-tile`, `final-tile`, `tile-views`, `place-top`, `cts-top`, `route-top`, `eco-top`, `final-top`. `make model` runs the Murphi models, `make pictures` draws the layout pictures.

## Test command

`make ci`

It places the tile and the top, holds both to their floorplan and scan targets (each check is also run on damaged inputs, which it must refuse), and runs `signoff run --early` on each level. Beside the flow it runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, each with 3 cores (`-j 3`). `.ci/run` installs what it needs and calls it with 8 threads. One CI run on 766dcb7 failed in the mutants check of the top: a run script that signoff had just written could not be started ("Text file busy"), while runs were being started side by side by other threads of the same process and the flow ran beside it. That is a fault of the command, listed as `tool:` rows under `mutants:run` in signoff/pending for both levels; the bench check's plain runs stand in whenever it happens, and the fixed share of cores makes it rarer. On commit 22bee66, `make ci` with 8 threads passed in 11 minutes 49 seconds from a fresh clone with an empty HOME, with a detailed route of 6 threads running beside it.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and rumur (for `make model`).
