# bisbeeite-rcc

bisbeeite-rcc is the reliable-connection retransmission checker of an InfiniBand HDR analyzer. It taps four HDR100 links through the receive PHY macro `hdr_rx_phy` and checks the RC rules (coalesced ACKs, sequence-error and RNR NAKs, retransmission start, read-implied acknowledgement, expected PSN and MSN, ACK timeouts) of 256 queue pairs per link. Each link has a hardened checker tile (`rcc_tile`, six `fakeregfile_128x64` context SRAMs); the four tiles sit as two mirrored pairs around a central spine in the top (`rcc_top`). The target is ASAP7 at 850 MHz. The specification is in doc/spec.rst, the ports and registers in doc/interface.rst.

![routed top: PHY (north), station band, four tiles, spine](runs/rcc_top_final.png)

The picture is the top of the second release run's eighth attempt (`make pictures`, 40fbc17), which is signed off: macros in blue, flops in orange, logic in green, buffers in grey, fillers left out. The S2 stations stand in columns beside each tile's receive pins. runs/rcc_tile_final.png shows the routed tile.

## Status

The RTL of d45166e mends two faults found in release 1.0 (design review R18 and R19, and the RTL change table below), and the second release run rebuilds both levels from it (runs/second_release_run.rst). Its eighth attempt, one `make signoff` on 40fbc17, gave SIGNOFF PASS for `rcc_tile` (29 checks, setup +4.0 ps at SS, hold +9.7 ps at FF) and for `rcc_top` (30 checks, setup +2.3 ps, hold +0.05 ps), and every own check passed: the scan flush and the four-state reset simulation at both levels, flat timing in both modes with every tile port budget kept, and the target checks. The tile's stages were kept by their keys from the sixth attempt (e18494f, from an empty build folder), whose inputs are unchanged. `signoff run --release` then gave SIGNOFF PASS on both levels, each in its own output folder. The new RTL is signed off on this run.

Two changes of the top's flow got it there. The top is placed, routed and repaired on budget views of the tile, in which each budgeted arc is moved to its budget from the tile's mean register clock latency (doc/spec.rst, Timing budget), since a top repaired on the tile's own views had used the slack behind its pins and broken five budgets by up to 41.2 ps in flat timing. The top's ECO puts pad buffers ahead of each clock gate whose host port registers run early, since the gated trees had clocked them up to 86.1 ps from the mean clock arrival against sign-off's 58.8 ps.

Release 1.0 is the design and flow of commit 8c60689, on the RTL before d45166e. Its release run, one `make signoff` from a clean clone with an empty build folder, gave SIGNOFF PASS for `rcc_tile` (29 checks) and `rcc_top` (30 checks), and every own check passed (runs/release_run.rst). `signoff run --release` then gave SIGNOFF PASS on both levels. Sign-off's notes say what its checks leave out: DRC runs on a sample of windows, LVS traces the GDS's metal to the cells' pins with no device extraction (the kit has no LVS deck), equivalence compares with `scan_en` at 0, power comes from a run without cell delays, paths through the SRAM rest on its typical-only view, and the tiles and the PHY are timed at the top by their Liberty views, which flat timing covers.

signoff/pending is empty. No row names a fault of the `signoff` command (`tool:`), so no own check stands in for any of its checks. Figures that rest on the SRAM's typical-only view with a 10% derate, or on the SRAM and PHY power given in the specification rather than a model of theirs, are estimates.

Release 1.0's tile global route stage ended 130 ps short, so its ECO routed the whole tile a second time. Since 70ab246 the stage runs its second repair round in a session of its own, and since 78779e6 the placement script puts the receive ports' hold delay cells in ahead of global placement. In the sixth attempt the tile's global route ended at +12.1 ps with no slew violation, its detailed route ended clean after seven iterations, and its ECO closed by one threshold swap with every wire kept. The ECOs are stages of the flow, and no ECO script or patch outside it is left over from release 1.0.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, tile, port-group budgets | 1.176 ns, setup met with 35 ps uncertainty and 5% derates | setup +4.0 ps, hold +9.7 ps at FF (extracted), `signoff` SIGNOFF PASS | second release run, eighth attempt, 40fbc17 (tile stages of the sixth attempt, e18494f) |
| core clock at SS, top | as above | setup +2.3 ps, hold +0.05 ps at FF (extracted), in both modes; host port registers within 45.7 ps of the mean clock arrival at SS; worst clock sink 51.9 ps at TT; `signoff` SIGNOFF PASS | second release run, eighth attempt, 40fbc17 |
| core clock at SS, flat | as above | setup +2.3 ps at SS, hold +0.0 ps at FF (no failing endpoint), both levels extracted, in both modes; `make flat-timing` PASS | second release run, eighth attempt, 40fbc17 |
| tile port budgets | one constraint set kept in all four placements | kept: least margin at SS +42.9 ps (NW), +31.6 (NE), +61.0 (SW), +83.8 (SE), at FF +41.2, +32.9, +17.8, +25.7 | `make flat-timing`, second release run, eighth attempt, 40fbc17 |
| hold at FF | met, 10 ps uncertainty | tile +9.7 ps, top +0.05 ps (`signoff`), flat +0.0 ps with no failing endpoint in both modes | second release run, eighth attempt, 40fbc17 |
| PHY clock pin minus S1 | -35 to +550 ps | +83.9 ps at SS, +55.4 ps at FF (flat, extracted) | `make flat-timing`, second release run, eighth attempt, 40fbc17 |
| header rate per direction | at least 417 M/s | 425.1 M/s (tile bench), 425.2 M/s (top bench) | `signoff` bench, second release run, eighth attempt, 40fbc17 |
| header latency | at most 10 cycles | 9 (largest over the tile runs) | `make check-targets`, second release run, eighth attempt, 40fbc17 |
| tile starting utilization | 56% | 56.0% (core 54.49 x 210.87 um, die 11,519 um2 against the outline goal of 12,100); final 75.2% | `make check-targets`, second release run, eighth attempt, 40fbc17 |
| channel between north and south tiles | at most 8 um | 2.43 um | `make check-targets`, second release run, eighth attempt, 40fbc17 |
| PHY halo and keep-out | 5 um without cells, no top signal on M1 to M7 over it | 0 cells, 0 signal shapes | `make check-targets`, second release run, eighth attempt, 40fbc17 |
| SLVT share | at most 25% per level | tile 6.2%, top 6.1% of cells | `make check-targets`, second release run, eighth attempt, 40fbc17 |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.29% (VDD and VSS); top 0.76% (VDD), 0.69% (VSS); summed at the tile pins 1.05% (VDD) and 0.96% (VSS); estimates, on the SRAM and PHY power of the specification | `signoff` ir at both levels, `make check-targets`, second release run, eighth attempt, 40fbc17 |
| DRC, LVS | clean, VDDA and VSSA apart | tile: 0 DRC markers, LVS clean; top: 0 DRC markers, LVS with 0 shorts and 0 of 25,484 nets open, every one of its 236 ports (`VDDA` and `VSSA` among them) labelled on its own pin | `signoff` drc, lvs, second release run, eighth attempt, 40fbc17 |
| top die | at most 96,600 um2 | 93,862 um2 (187.00 x 501.93 um) | `signoff` goals, second release run, eighth attempt, 40fbc17 |
| cells | about 120,000 placed | tile 40,407 placed cells (with tree, repair and hold buffers), top 22,749, 184,377 placed over both levels; top 14,483 logic cells (buffers and ties aside) | `signoff` placement and size, `make check-targets`, second release run, eighth attempt, 40fbc17 |
| continuous integration | about 20 minutes | `make ci` (through `.ci/run`) passed in 20 min 13 s from a fresh clone with an empty HOME, at low priority beside a sign-off run and flat timing | 2dd5c63 |

The size estimate was 26,000 cells per tile plus the QP maps and 16,000 at the top. The first synthesis gave 34,902 standard cells per tile (the QP maps are about 14,600 of them) and 14,742 at the top, so the planned size was corrected to about 156,000 placed standard cells with 24 SRAMs. On the RTL of d45166e the tile synthesizes to 30,095 cells and places 40,407 after the tree, hold repair and routing repair, and the top places 22,749 in the second release run's eighth attempt, so the two levels place 184,377 and sign-off counts 121,619 logic cells over both levels, buffers and ties aside.

Coverage and mutants run in CI at both levels: tile 99.6% of lines and 99.3% of branches, top 99.1% and 97.8% (second release run, eighth attempt); both levels catch 30 of 30 drawn mutants and 20 of 20 in control logic. The project's own scan flush (every chain at 10 ns) and four-state reset simulation pass on the final netlists of both levels in the eighth attempt.

## RTL freeze

The RTL of commit 5881e34 is frozen. A later change to rtl/ must give its reason from a report, a review or a failing test in its commit message. Four such changes have been made:

| commit | change | reason |
|---|---|---|
| 8c24613 | QP map read address registered a cycle ahead, decoded one-hot | the tile's sign-off slack report showed the map read path 63 ps short at SS (runs/tile_map_read.rst); the tile stays cycle-exact at its ports (sequential equivalence against the frozen RTL, every bench run) |
| 6588b0f | kind field of the records held in the decoder and the merger reset | `signoff` rtl:registers of the top reported `u_evt_merge.host_evt_data[125]`, whose source bit is constant and which synthesis had replaced by that constant |
| 35ac6c1 | a tile's soft reset waits for the answers to the reads the tile has accepted | a read accepted by a tile in the cycle before its soft reset was never answered (design review R17, top `test=soft_reset_read`) |
| d45166e | every registered ready or valid output (tile `cfg_ready`, `evt_valid`; top `host_cfg_ready`, `host_evt_valid`, the decoder's and merger's internal ones) is also taken low by the reset of the logic behind it, and `cfg_clearing` is high from the tile's first reset cycle; a word that ends a host packet as bad waits for the command ahead of it | in the first reset cycle a tile took a configuration write and lost it, and gave a record, and the top's ports did the same; a bad packet behind a waiting read of `BAD_PACKET` was counted before the read took its value (design review R18 and R19; tile `test=first_cycle_after_reset`, top `test=reset_port_cycle` and `test=bad_packets` fail on the RTL before it) |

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

`make` (or `make all`) builds both levels to GDS and the hand-off views in build/handoff (top GDS with its four tile instances, LEF, Liberty at SS and FF, netlists, SPEF, SDC by mode, tile and PHY views). `make signoff` rebuilds every level from a clean checkout, runs `signoff run` on the tile and then the top, and the project's own checks: `scan-flush-tile`, `scan-flush-top`, `reset-x-tile`, `reset-x-top` (flow/gatesim.mk), `flat-timing` (flow/flat.mk), and `check-targets` (utilization, channel, SLVT share, IR drop summed over both levels, PHY halo and keep-out, header latency; flow/targets.mk). Each own check is run on damaged inputs by `gatesim-cases`, `flat-timing-cases` and `targets-cases`, and must refuse them. Stages can be run one by one: `place-tile`, `cts-tile`, `route-tile`, `eco-tile`, `final-tile`, `tile-views`, `place-top`, `cts-top`, `route-top`, `eco-top`, `slew-top`, `final-top`. `tile-views` writes the tile's own views and the budget views that the top's stages read. `slew-top` gives the driver of any pin that the top's ECO route leaves over the slew limit a faster flavour of the same cell, which keeps every wire, and `eco-slew-case` shows it refusing a limit that it cannot meet. Each stage writes its database and runs again only when a database that it reads is newer, or when the content of its commands or of the checkout files that they name has changed (flow/scripts/stage_key.py). A new checkout of the same files over the same build folder therefore rebuilds nothing, and a stopped `make signoff` that is started again goes on from the stage in which it stopped. The sign-off runs and own checks run every time. `make model` runs the Murphi models, `make pictures` draws the layout pictures.

## Test command

`make ci`

It places the tile and the top, holds both to their floorplan and scan targets (each check is also run on damaged inputs, which it must refuse), and runs `signoff run --early` on each level. Beside the flow it runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, each with 3 cores (`-j 3`). `.ci/run` installs what it needs and calls it with 8 threads. One CI run on 766dcb7 failed in the mutants check of the top: a run script that signoff had just written could not be started ("Text file busy"), while runs were being started side by side by other threads of the same process and the flow ran beside it. It was listed as a fault of the command until signoff 1.6d found nothing failing under those rows, and the fixed share of cores is kept. On commit b8fbac0, `.ci/run` (`make ci` with 8 threads) passed in 12 minutes 26 seconds from a fresh clone with an empty HOME. On b32865f, after the scan stitching gave every segment an even share of its tile's flops, it passed again from a fresh clone with an empty HOME (top segments of 383 to 384 flops), and again on 8443913 with the ECO changes of the sixth build. On 25b9f32, with the signed-off layouts' flow, it passed in 14 minutes 1 second from a fresh clone with an empty HOME, on 8c60689, the release's commit, in 10 minutes 59 seconds, and on 61ec90a in 10 minutes 7 seconds. On ba03fc1 it failed in `signoff`'s design check, which allows 12 bench runs a level, after two runs had been added; on 36ee48e, with the new checks inside existing runs, it passed in 18 minutes 52 seconds, at low priority beside a detailed route, and on 8d96f91 in 15 minutes 40 seconds (coverage: tile 99.6% of lines and 99.3% of branches, top 99.1% and 97.8%; mutants: 30 of 30 caught at each level, 20 of 20 in control logic). On 2dd5c63, whose top is placed on the tiles' budget views, it passed in 20 minutes 13 seconds, at low priority beside a sign-off run.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and rumur (for `make model`).
