read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc units {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# macro sizes
set phy [$block findInst u_phy]
set phy_width [microns [[$phy getMaster] getWidth]]
set phy_height [microns [[$phy getMaster] getHeight]]
set tile_master [[$block findInst u_tile_nw] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# die, north to south: phy, halo, station band, north tile, channel, south tile, south margin
# tile corners sit on a 2.16 um grid, which is both the row pitch and the M4 track pitch of the tile pins
set row_height 0.27
set site_width 0.054
set tile_grid 2.16
set spine 78.0
set halo 5.0
set band 20.0
set channel_min 2.0
set channel_max 8.0
set south_margin 7.0
set die_width [expr {ceil((2 * $tile_width + $spine) / $site_width) * $site_width}]
set south_y [expr {round($south_margin / $tile_grid) * $tile_grid}]
set north_y [expr {ceil(($south_y + $tile_height + $channel_min) / $tile_grid) * $tile_grid}]
set channel [expr {$north_y - $south_y - $tile_height}]
set band_bottom [expr {$north_y + $tile_height}]
set die_height [expr {ceil(($band_bottom + $band + $halo + $phy_height) / $row_height) * $row_height}]
if {$channel > $channel_max} {
  error [format "channel of %.2f um between north and south tile" $channel]
}

# the core starts two rows up, because pdngen drops the vias of a rail on the die edge
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 [expr {2 * $row_height}] $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# phy on the north edge
# its M5 and M7 pins sit on the kit's tracks only at an x that is a multiple of 0.192 um
set phy_grid 0.192
set phy_x [expr {round(($die_width - $phy_width) / 2 / $phy_grid) * $phy_grid}]
set phy_y [expr {$die_height - $phy_height}]
place_macro -macro_name u_phy -location [list $phy_x $phy_y] -orientation R0 -exact
$phy setPlacementStatus FIRM

# tiles as two mirrored pairs, east tiles mirrored so that every tile faces the spine
set east_x [expr {$die_width - $tile_width}]
place_macro -macro_name u_tile_nw -location [list 0 $north_y] -orientation R0
place_macro -macro_name u_tile_sw -location [list 0 $south_y] -orientation R0
place_macro -macro_name u_tile_ne -location [list $east_x $north_y] -orientation MY
place_macro -macro_name u_tile_se -location [list $east_x $south_y] -orientation MY
foreach name {u_tile_nw u_tile_sw u_tile_ne u_tile_se} {
  [$block findInst $name] setPlacementStatus FIRM
}

# no rows from the phy halo northwards
set halo_bottom [units [expr {$phy_y - $halo}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $halo_bottom} {
    odb::dbRow_destroy $row
  }
}

# phy halo
odb::dbBlockage_create $block [units [expr {$phy_x - $halo}]] $halo_bottom \
  [units [expr {$phy_x + $phy_width + $halo}]] [units $die_height]

# routing keep-out over the phy
# M5 and M7 stay open over the pin field along the south edge, as in the phy's own obstructions
set pin_field 0.7
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set bottom $phy_y
  if {$name in {M5 M7}} {
    set bottom [expr {$phy_y + $pin_field}]
  }
  odb::dbObstruction_create $block [$tech findLayer $name] [units $phy_x] [units $bottom] \
    [units [expr {$phy_x + $phy_width}]] [units $die_height]
}

puts [format "die %.3f x %.3f um, spine %.3f um, channel %.3f um, band %.3f um" \
  $die_width $die_height [expr {$east_x - $tile_width}] $channel [expr {$phy_y - $halo - $band_bottom}]]
puts [format "phy at %.3f %.3f, tiles at y %.3f and %.3f, east x %.3f" $phy_x $phy_y $south_y $north_y $east_x]

write_db $::env(STAGE_OUT)
