# bisbeeite-rcc

bisbeeite-rcc is the reliable-connection retransmission checker of an InfiniBand HDR analyzer. It checks four HDR100 links, each with its own hardened checker tile (`rcc_tile`), placed as two mirrored pairs around a central spine in the top (`rcc_top`), together with the receive PHY macro `hdr_rx_phy`. The target is ASAP7 at 850 MHz.

## Status

The repository holds the sign-off limits only. No RTL, bench, constraint or layout has landed yet, so no target below has a measured figure.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS | not measured | none |
| header rate per direction | at least 417 M/s | not measured | none |
| header latency | at most 10 cycles | not measured | none |
| tile starting utilization | 56% | not measured | none |
| SLVT share | at most 25% | not measured | none |
| static IR drop | 0.5% tile, 2.5% top | not measured | none |

## Tools

The project needs the installed `signoff` command for sign-off, OpenROAD-flow-scripts, Yosys, Verilator and Icarus Verilog.
