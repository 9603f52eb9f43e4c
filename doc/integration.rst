=================
Integration notes
=================

Chip integration
================

``rcc_top`` is a hard block with one clock, ``clk`` (850 MHz in ``func``, 100 MHz in ``shift`` with ``scan_en`` high), and an asynchronous active-low ``rst_n`` that must be low for at least 4 cycles with ``clk`` running. Its signal ports are on the south edge at the spine and face the capture and host block. The host ports expect 530 ps of input delay and 590 ps of output delay. ``host_cfg_ready`` is registered and ``host_evt_ready`` drives the output stage directly.

The block routes signals up to M7. M8 and M9 carry supply only, and bumps are feed points on M9 straps no wider than 2 um, VDD and VSS alternating, a bump every 30 um along each core strap and three on each strap over the PHY, 15 um apart. The bump centres are listed in signoff/rcc_top.bumps.toml. Static IR drop at the top is held within 2.5% of 0.63 V from the bumps. The hand-off contains the top GDS with its four tile instances, LEF, Liberty, netlist, SPEF and SDC by mode, the PHY views, and the port budgets of the tile.

Note to the SerDes team
=======================

The block was built on the following assumptions about ``hdr_rx_phy``. Please confirm them or tell us the figures to use.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - assumed
   * - footprint
     - 160 x 45 um, centered on the north edge, signal pins on the south edge on M5 and M7
   * - output timing
     - valid 420 ps after ``clk`` at SS, held 80 ps after ``clk`` at FF
   * - input timing
     - 450 ps setup at SS, 50 ps hold at FF
   * - clock pin
     - driven from our register tree, latency within -35 to +550 ps of our first capture flops
   * - halo
     - 5 um free of our cells around the footprint
   * - routing keep-out
     - none of our signals over the footprint on M1 to M7; your LEF obstructs M1 to M8, with M5 and M7 stopping 0.2 um short of the pin field
   * - VDD
     - 150 mA from core VDD spread over the footprint, fed by three bumps on each of your M9 VDD straps (7.5, 22.5 and 37.5 um above the south edge); the Liberty views state no leakage, since our sign-off takes the 150 mA as the macro's power
   * - VDDA, VSSA
     - your own M9 straps with their own bumps (three on each, as for VDD), apart from the core grid; no current was given, so please state it
   * - M9 straps
     - at most 2 um wide
   * - SOP rule
     - at most one SOP in any two consecutive cycles on each channel; a second one is dropped and its packet ignored
   * - reset
     - ``chN_valid`` and ``reg_rvalid`` low while ``rst_n`` is low
   * - register port
     - ``reg_rvalid`` for one cycle, 1 to 8 cycles after a read's ``reg_valid``
