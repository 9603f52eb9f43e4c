read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# host and scan ports on the south edge, within the spine
set tile_width [expr {[[[$block findInst u_tile_sw] getMaster] getWidth] / double($dbu)}]
set spine_west [expr {$tile_width + 2.0}]
set spine_east [expr {[[$block getDieArea] xMax] / double($dbu) - $tile_width - 2.0}]
set_io_pin_constraint -pin_names [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}}] \
  -region bottom:$spine_west-$spine_east
place_pins -hor_layers M4 -ver_layers {M5 M7}

write_db $::env(STAGE_OUT)
