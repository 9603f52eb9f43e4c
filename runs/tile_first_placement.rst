===========================
First placement of the tile
===========================

The full tile (256 QPs, six ``fakeregfile_128x64`` macros) was synthesized, floorplanned and placed by ``make place-tile NUM_CORES=8``, three times while the RTL was still changing. The flow, constraints and floorplan rules were the same in all three runs, except that the third gives ``clk`` the same driving cell as the other inputs. Timing is the placement estimate at the slow corner with ideal clocks.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells (synthesis)
     - core (um)
     - setup WNS / TNS (ps)
     - hold WNS at fast (ps)
     - area, utilization after placement
   * - 1
     - QP maps with reset on every entry and two read ports
     - 57,621
     - 72.74 x 210.87
     - +13.5 / 0
     - -2.7
     - 8,817 um2, 58%
   * - 2
     - as 1, with edits to ``rcc_event`` and ``rcc_tile_cfg``
     - 57,639
     - 72.90 x 210.87
     - -9.3 / -29.3 (8 endpoints)
     - -2.7
     - 8,861 um2, 58%
   * - 3
     - QP map rows on their own clock gates, one read port
     - 32,656
     - 55.19 x 210.87
     - +6.6 / 0
     - -2.7
     - 7,196 um2, 62%
   * - 4
     - map index bits without reset, gated by synthesis; go-back rule; QPS / 128 banks
     - 34,908
     - 57.13 x 210.87
     - -1.8 / -3.6
     - -2.7
     - 7,385 um2, 61%

In every run the floorplan came out at 56.0% (standard cells and macros of the synthesized netlist over the core), the six macros were legal and flush west in MY, the grid was connected, all flops were swapped for ``SDFH`` and the four chains held 2,192, 2,192, 2,192 and 2,190 flops. ``check_setup`` was clean on the stitched netlist and the floorplan check passed. 

Cell count against the estimate
===============================

The estimate was 26,000 cells plus the QP maps (2 x 256 x 9 = 4,608 flops and their read multiplexers), about 5,700 um2 of cells. A separate hierarchical synthesis of the run 3 RTL (``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``, not used for placement) gives the split below.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``rcc_qp_map`` (x2, with their 512 row gates)
     - 14,648
     - 2,364
   * - ``rcc_event``
     - 7,205
     - 1,019
   * - ``rcc_ctx_pipe`` (without checkers and scanner)
     - 6,169
     - 763
   * - ``rcc_hdr_extract`` (x2)
     - 2,970
     - 474
   * - ``rcc_req_check``, ``rcc_rsp_check``, ``rcc_timeout_scan``
     - 3,097
     - 325
   * - ``rcc_tile_cfg``, ``rcc_slot_sched``, tile level
     - 1,561
     - 190
   * - total without macros
     - 35,650
     - 5,135

The units other than the maps come to 21,000 cells, under the 26,000 estimated. The flat netlist that was placed has 32,656 cells, 8,766 flops and 544 clock gates (512 from the map rows, 32 inserted by synthesis), and 4,826 um2 of standard cells before the scan swap. After placement there are 32,086 standard cells besides 1,953 taps, of which 5% are SLVT (3% of the area). The core is 55.2 um wide, against the 63 um estimated.

In runs 1 and 2 the maps alone were 2 x 19,300 cells and 4,415 um2: every entry bit had a reset that overrode its write enable, so no clock gate could be inserted and each flop kept a hold multiplexer, and each map had a second 256:1 read port for configuration reads.

Worst paths
===========

Run 3, slow corner, ideal clocks. Logic depth counts cells other than buffers and inverters.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - depth
     - through
   * - +6.6
     - ``u_sched.slot_dir``
     - ``u_pipe.u_ram_b0_l0`` ``raddr_in[4]``
     - 15
     - slot direction select, QP map read (256:1), context read address mux
   * - +12.1
     - ``u_cfg.head_entry[65]``
     - ``u_pipe.g_bank1.u_ram_b1_l2``
     - 15
     - configuration address, QP map read, context read address mux

The slot direction fans out through three buffer stages (about 330 ps) before the map's multiplexer, and the macro's 50 ps setup follows the address mux. In run 2 the worst path was ``u_cfg.head_entry[64]`` through the map's configuration read port and ``rcc_tile_cfg``'s register read mux to ``u_event.evt_data`` (16 levels, -9.3 ps). The same path in run 1 ended at ``u_event.held_data`` (+13.5 ps).

Placement
=========

Global placement was asked for a density of 0.60. Its timing-driven mode raised the target to 0.74, because the one-site padding on each side counts as cell area (placed cell area 6,765 um2 over 9,269 um2 free). Legalization moved no cell more than 1.7 um. ``repair_timing`` found 11 failing endpoints and mended them.

``signoff run signoff/rcc_tile.toml --early build/rcc_tile/place.odb`` passed lock, placement (taps for all 32,086 cells), exceptions and constrained, and failed sdc. The limits give no ``[[timing.port]]`` entry, so every port's delay, driver and load fail as unbudgeted. The clock's missing driving cell, also reported after run 2, was mended in the SDC for run 3.

Not checked
===========

No clock tree was built and no route was run, so there is no overflow, DRC or IR figure, and the slack has no clock latency in it. Hold was neither repaired nor judged beyond the -2.7 ps on receive inputs at ideal clocks. The shift mode was judged only by the early sign-off run, since OpenSTA does not time registers behind a clock gate whose ``SE`` is held at 1.

Run 4
=====

Run 3's map put one ``rcc_clock_gate`` in every row. That gave 512 gated clocks per tile, and Verilator then took 45 minutes to build the tile bench. Run 4 writes the rows as plain enable flops with no reset on the index bits, and synthesis inserts the 512 row gates itself (544 clock gates in all). Only the valid bits keep a reset, and an invalid entry reads as 0. The go-back rule, the second pipeline bank under a generate block (``u_pipe.g_bank1.u_ram_b1_l<L>``) and a record register that no longer loads on the check result went in with it. Placed, the tile has 35,687 instances: 6 macros, 1,953 taps and 33,728 standard cells, of which 8,766 flops and 2,049 repair buffers. The worst paths miss by 1.8 ps at SS with ideal clocks, within the 60 ps allowed before the clock tree. ``signoff run signoff/rcc_tile.toml --early build/rcc_tile/place.odb`` passes lock, placement, exceptions, constrained and sdc with the tile's port budget (588 ps each side) in its configuration. The run took 5 minutes 16 seconds at 8 threads from RTL.
