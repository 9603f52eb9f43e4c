read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# die
set die_width 205.2
set die_height 505.44
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# phy centred on the north edge
set phy [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "hdr_rx_phy" ? $inst : [continue]}}] 0]
set phy_width [microns [[$phy getMaster] getWidth]]
set phy_height [microns [[$phy getMaster] getHeight]]
set phy_x [expr {round(($die_width - $phy_width) / 2 / 0.054) * 0.054}]
set phy_y [expr {$die_height - $phy_height}]
place_macro -macro_name [$phy getName] -location [list $phy_x $phy_y] -orientation R0

# phy halo and routing keep-out
# no top-level signal may cross the PHY on M1 to M7, so each layer gets an obstruction over it
set halo 5.0
set x1 [expr {round(($phy_x - $halo) * $dbu)}]
set y1 [expr {round(($phy_y - $halo) * $dbu)}]
set x2 [expr {round(($phy_x + $phy_width + $halo) * $dbu)}]
set y2 [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
set tech [[ord::get_db] getTech]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [expr {round($phy_x * $dbu)}] [expr {round($phy_y * $dbu)}] [expr {round(($phy_x + $phy_width) * $dbu)}] $y2
}

# tiles as two mirrored pairs
# the north pair hangs below the station band, the south pair a short channel below it, east tiles mirrored
set band 20.0
set channel 4.32
set tile_master [[$block findInst u_tile_nw] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set north_y [expr {floor(($phy_y - $halo - $band - $tile_height) / 0.27) * 0.27}]
set south_y [expr {floor(($north_y - $channel - $tile_height) / 0.27) * 0.27}]
set east_x [expr {floor(($die_width - $tile_width) / 0.054) * 0.054}]
place_macro -macro_name u_tile_nw -location [list 0 $north_y] -orientation R0
place_macro -macro_name u_tile_sw -location [list 0 $south_y] -orientation R0
place_macro -macro_name u_tile_ne -location [list $east_x $north_y] -orientation MY
place_macro -macro_name u_tile_se -location [list $east_x $south_y] -orientation MY
puts [format "spine %.2f um wide, channel %.2f um" [expr {$east_x - $tile_width}] [expr {$north_y - $south_y - $tile_height}]]
if {$south_y < 0} {
  error "the tiles do not fit under the PHY band"
}

write_db $::env(STAGE_OUT)
