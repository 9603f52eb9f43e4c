# bisbeeite-rcc

bisbeeite-rcc is the reliable-connection retransmission checker of an InfiniBand HDR analyzer. It taps four HDR100 links through the receive PHY macro `hdr_rx_phy` and checks the RC rules (coalesced ACKs, sequence-error and RNR NAKs, retransmission start, read-implied acknowledgement, expected PSN and MSN, ACK timeouts) of 256 queue pairs per link. Each link has a hardened checker tile (`rcc_tile`, six `fakeregfile_128x64` context SRAMs); the four tiles sit as two mirrored pairs around a central spine in the top (`rcc_top`). The target is ASAP7 at 850 MHz. The specification is in doc/spec.rst, the ports and registers in doc/interface.rst.

![placed top: PHY (north), station band, four tiles, spine](runs/rcc_top_place.png)

The picture is the placed top of commit 5881e34 (`make pictures`): macros in blue, flops in orange, logic in green, buffers in grey. runs/rcc_tile_place.png shows the placed tile.

## Status

Not signed off. Both levels are synthesized at full size and placed on their designed floorplans. The tile also has its first clock tree and global route (runs/tile_route.rst: setup -0.4 ps at SS, hold -0.3 ps at FF, no overflow, 7,094 hold buffers), but no detailed route, GDS or full `signoff run` has been made yet at either level, so the timing figures below are placement estimates with ideal clocks and no parasitics, and the SRAM timing rests on the kit's typical-only view with a 10% derate (an estimate).

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS | 1.176 ns, setup met with 35 ps uncertainty and 5% derates | tile WNS -1.8 ps, top +4.1 ps after placement (ideal clock) | runs/tile_first_placement.rst run 4, runs/rcc_top_placement.rst run 2; 5881e34 |
| header rate per direction | at least 417 M/s | 425.1 M/s (tile bench), 425.2 M/s (top bench, from the tiles' counters) | `signoff run --only lock,design,bench`; 5881e34 |
| header latency | at most 10 cycles | 9 (largest over the tile runs) | tile bench; 5881e34 |
| tile starting utilization | 56% | 56.0% (core 57.1 x 210.9 um) | tile run 4; 5881e34 |
| channel between north and south tiles | at most 8 um | 2.4 um | top run 2; 5881e34 |
| SLVT share | at most 25% per level | tile 5% of cells (run 3); top not measured | tile run 3 |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | not measured | none |
| hold at FF | met | not measured (no clock tree) | none |
| cells | about 120,000 placed | about 155,700 standard cells placed, without taps (4 x 33,728 + 20,745) | tile run 4, top run 2; 5881e34 |

The size estimate was 26,000 cells per tile plus the QP maps and 16,000 at the top. The first synthesis gave 34,902 standard cells per tile (the QP maps are about 14,600 of them, the rest 21,000) and 14,742 at the top. After placement repair the top has 20,745, because about 4,400 buffers carry the first spine stations' outputs to the south tiles. The corrected planned size is therefore about 156,000 placed standard cells with 24 SRAMs.

Open work, listed in signoff/pending: the top's clock tree and the PHY clock window, routing, GDS, the full sign-off run at both levels, flat timing across both levels, IR drop, LVS, scan shift simulation, the four-state reset simulation and coverage in CI. Two mutants survive: at the tile, check_response stuck at 1 in the pipeline's write enable (it only rewrites an unchanged context), and at the top, una bit 8 in una_advanced (it shows only when one response moves una by 2^23 - 256 PSNs or more); each needs a sharper test.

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

`make place-tile`, `make place-top` (synthesis to placement of each level), `make check-floorplan`, `make check-top-floorplan` (floorplan and scan targets), `make model`, `make pictures`, `make -f flow/phy.mk check-phy` (PHY views against the specification's figures), and `make ci`.

## Test command

`make ci`

It places the tile and the top, holds both to their floorplan and scan targets (each check is also run on damaged inputs, which it must refuse), and runs `signoff run --only lock,design,bench` and `signoff run --early` on each level, with the tile's mutants. The top's mutant run takes about 15 minutes and is run outside CI (`signoff run signoff/rcc_top.toml --only mutants`); on the RTL of commit 5881e34 with the benches of commit 983cfe0 it caught 29 of 30 drawn mutants and 20 of 20 in control logic. `.ci/run` installs what it needs and calls it with 8 threads. It passed in 13 minutes 53 seconds on commit c29f1f8 from a fresh clone with an empty HOME.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and rumur (for `make model`).
