# hold at the tile clock pins
# a tile's view gives its hold checks with the tile's own tree inside them, where the top's derates do not reach,
# and flat timing, which derates that tree too, found the S2 to tile hops 10 ps short (runs/rcc_top_third_route.rst);
# the top's repair therefore works to 10 ps more hold uncertainty there, 5% of the tile's 200 ps tree at FF
# this is a repair target only; the constraints that sign-off and the hand-off read do not hold it
if {[llength [get_cells -quiet u_tile_*]]} {
  set_clock_uncertainty -hold 20.0 [get_pins u_tile_*/clk]
}
