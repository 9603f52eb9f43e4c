=======================================
Tile synthesis settings on a trial unit
=======================================

Before the tile RTL was complete, the synthesis settings of ``flow/rcc_tile/config.mk`` were tried on ``rcc_cfg_decode`` alone (a throwaway configuration outside the repository, with a bare 1.176 ns clock). The aim was a netlist mapped at the slow corner whose flops can all be swapped for ``SDFH`` scan flops, and whose clock enables become ``ICGx1`` clock gates.

Settings
========

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - ``CORNER``
     - ``WC``
     - the platform maps at the fast corner by default
   * - ``ASAP7_USE_VT``
     - ``LVT RVT SLVT``
     - flops and clock buffers take the first, LVT
   * - ``ADDER_MAP_FILE``, ``SYNTH_ARGS``
     - empty, ``-noabc``
     - the stock adder map and the early ABC pass give slow logic at this size
   * - ``DONT_USE_CELLS``
     - stock list plus ``DFFHQx4_ASAP7*``
     - ``DFFHQx4`` has no scan twin; given on make's command line because the platform overwrites it
   * - ``SYNTH_SCRIPT``
     - ``flow/scripts/synth.tcl``
     - puts ``clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE`` ahead of ``dfflibmap``

The stock script has no hook between logic and flop mapping. The project script reads it as text, inserts the clock gate pass ahead of the line that starts flop mapping and stops if that line is missing.

Result
======

.. list-table::
   :header-rows: 1

   * - cells
     - area
     - flops
     - clock gates
     - ``DFFHQx4``
     - SLVT share (cells)
   * - 2,138
     - 301 um2
     - 576 ``DFFHQNx1`` (LVT)
     - 8 ``ICGx1``
     - 0
     - 26%

The Yosys log shows the pass in place (``Executing CLOCK_GATE pass`` directly ahead of ``Executing DFFLIBMAP pass``). Only registers without a synchronous reset that overrides the enable are gated, so most of this unit's registers keep a hold multiplexer. Every inserted gate has ``SE`` on the single tie-low net, and the scan swap later moves it to ``scan_en``.

Not checked
===========

The trial netlist was not placed, and its timing was not read. The SLVT share of one small unit says nothing about the tile's share.
