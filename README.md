# bisbeeite-rcc

bisbeeite-rcc is the reliable-connection retransmission checker of an InfiniBand HDR analyzer. It checks four HDR100 links, each with its own hardened checker tile (`rcc_tile`), placed as two mirrored pairs around a central spine in the top (`rcc_top`), together with the receive PHY macro `hdr_rx_phy`. The target is ASAP7 at 850 MHz.

## Status

Work in progress, not signed off. Landed: the specification, interface and review documents (doc/), the PHY views with their generator and own check (`make -f flow/phy.mk check-phy`, which passes and fails on damaged copies), the top RTL (lint clean with stubs), part of the tile RTL (`rcc_tile.sv` and most tile units are still missing, so nothing elaborates), the tile and top testbenches and the tile's reference model (compiled only against stubs), the constraints by mode, the flow scripts through placement (never run) and a Murphi message model. The message model finds three cases in which the checking rules flag legal traffic (RNR_RETRY on a duplicated RNR NAK, RTX_BAD on a duplicate crossing a NAK, ACK_UNSENT on a late read response); they are open in model/README.rst and must be settled in the specification. No synthesis, placement or sign-off run has been made, so no target below has a measured figure, and CI (`make ci`, called by `.ci/run`) fails until the tile RTL is complete.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS | not measured | none |
| header rate per direction | at least 417 M/s | not measured | none |
| header latency | at most 10 cycles | not measured | none |
| tile starting utilization | 56% | not measured | none |
| SLVT share | at most 25% | not measured | none |
| static IR drop | 0.5% tile, 2.5% top | not measured | none |

## Test command

`make ci`

## Tools

The project needs the installed `signoff` command for sign-off, OpenROAD-flow-scripts, Yosys, Verilator and Icarus Verilog.
