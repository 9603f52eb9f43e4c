read_db $::env(STAGE_IN)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# one corner a session, or every view gets the slow clock-to-output
set kit [dict get {ss SS tt TT ff FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name date
    set file $lib_dir/asap7sc7p5t_${name}_${vt}_${kit}_nldm_$date
    if {![file exists $file]} {
      error "missing Liberty file $file"
    }
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# the clock alone, with no driving cell, derate or case analysis
# a driving cell on clk would be counted into every arc, the top applies its own derates to the view,
# and a free scan_en lets one view serve both modes
create_clock -name clk -period 1176.0 [get_ports clk]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name rcc_tile_$corner -cell_name rcc_tile $views/rcc_tile_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/rcc_tile.lef
}
