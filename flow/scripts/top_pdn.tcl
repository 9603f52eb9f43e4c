read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# taps
# the rows in the channels between north and south tiles fall inside the vertical halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 2.16

# supplies
# the phy's analog pair is a supply of its own, joined only at the phy
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {u_phy} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {u_phy} -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}

# core grid up to M9, pins on M9
# the M9 straps repeat the phy's own 20 um supply pitch, so that its VDD and VSS straps continue the core's
set phy [$block findInst u_phy]
set phy_x [expr {[[$phy getBBox] xMin] / double($dbu)}]
set m9_width 1.8
set m9_offset [expr {fmod($phy_x + 10.0, 40.0)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.30 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {20.0 - $m9_width}] -pitch 40.0 \
  -offset $m9_offset -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart and the deck wants 45, and the default V8 arrays fail the layout check
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles, M7 pins reached from the M8 straps
define_pdn_grid -name tile -voltage_domains CORE -macro -cells rcc_tile
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch 0.08

pdngen

# pdngen also pins the followpins and straps that end on the die edge, and only M9 pins are wanted
set dropped 0
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        odb::dbBox_destroy $box
        incr dropped
      }
    }
  }
}
puts "supply pins off M9 removed: $dropped"

# phy straps
# pdngen keeps the core straps 2 um short of the phy, so each VDD and VSS strap under a phy strap of
# its own net is carried on over it, and VDDA and VSSA get straps and pins over their phy straps only
set die_top [[$block getDieArea] yMax]
set m9 [$tech findLayer M9]
set origin_x [[$phy getBBox] xMin]
set origin_y [[$phy getBBox] yMin]
set carried 0
foreach mterm [[$phy getMaster] getMTerms] {
  set name [$mterm getName]
  if {$name ni {VDD VSS VDDA VSSA}} continue
  set net [$block findNet $name]
  # a strap is given as several abutting segments, so each is taken once, from its lowest segment
  set bottoms [dict create]
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set key [list [$geometry xMin] [$geometry xMax]]
      if {![dict exists $bottoms $key] || [$geometry yMin] < [dict get $bottoms $key]} {
        dict set bottoms $key [$geometry yMin]
      }
    }
  }
  dict for {key lowest} $bottoms {
    lassign $key strap_x1 strap_x2
    set x1 [expr {$origin_x + $strap_x1}]
    set x2 [expr {$origin_x + $strap_x2}]
    set bottom [expr {$origin_y + $lowest}]
    if {$name in {VDD VSS}} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $m9} continue
          if {[$wire xMin] == $x1 && [$wire xMax] == $x2 && [$wire yMax] < $bottom} {
            odb::dbSBox_create $swire $m9 $x1 [$wire yMax] $x2 $die_top STRIPE
            incr carried
          }
        }
      }
    } else {
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $m9 $x1 $bottom $x2 $die_top STRIPE
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 $x1 $bottom $x2 $die_top
      $bpin setPlacementStatus FIRM
      incr carried
    }
  }
}
puts "phy straps: $carried"
if {$carried != 8} {
  error "expected eight phy supply straps to be joined, found $carried"
}

foreach net {VDD VSS VDDA VSSA} {
  check_power_grid -net $net
}

write_db $::env(STAGE_OUT)
