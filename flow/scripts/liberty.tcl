set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# the platform's own file of each group, so that a newer copy beside it is never read twice
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
  foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] name date
      set file $lib_dir/asap7sc7p5t_${name}_${vt}_${kit}_nldm_$date
      if {![file exists $file]} {
        error "missing Liberty file $file"
      }
      read_liberty -corner $corner $file
    }
  }
  foreach file $::env(MACRO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $file
  }
}
