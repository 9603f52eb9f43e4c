=======================================
Context loop synthesized alone at SS
=======================================

The checkers were synthesized first, with the context pipeline around them, to see whether the loop that the architecture fixes (W register, 2:1 forward mux, requester or responder check, W register) closes within one cycle. The tile's synthesis settings (``flow/rcc_tile/config.mk``) mapped the pipeline at the slow corner, and OpenROAD then buffered the netlist and timed it at SS with an ideal 1.176 ns clock, the 35 ps setup uncertainty and no placement. The script was a throwaway one outside the repository, so only its figures are kept here.

.. list-table::
   :header-rows: 1

   * - path
     - arrival (ps)
     - slack (ps)
   * - W register, forward mux, checker, W register (the context loop)
     - 618
     - about +470
   * - I stage to the macros' read address (worst)
     - 709
     - +382

Wires and the clock tree were left out, so the margin is an upper bound. It held after placement: the tile's worst placed paths (runs: First placement of the tile) run through the QP map's read multiplexer to the macros' read address, not through the loop. A later synthesis of the pipeline alone with the go-back rule (RVT only, Kogge-Stone adders, Yosys and OpenROAD repair, no placement) gave -84 ps at ``c_forward`` to ``record_valid`` once the record fields stopped loading on the check result, which is what the RTL now does; the full tile flow, with LVT and SLVT available, meets it after placement.
