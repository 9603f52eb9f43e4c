read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# taps and macro halos
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart and the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# context macros, M4 rails crossed by M5
define_pdn_grid -name ram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

pdngen

# pdngen also pins every rail and strap end on the die edge, so each supply pin is rebuilt from its M7 shapes alone
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {![llength $shapes]} {
    error "supply [$bterm getName] has no strap on M7"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
}

write_db $::env(STAGE_OUT)
