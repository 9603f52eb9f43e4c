set vts $::env(ASAP7_USE_VT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
  foreach vt $vts {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${kit}_nldm_*]] {
      if {[string match *FAKE* $file]} continue
      read_liberty -corner $corner $file
    }
  }
  foreach file $::env(MACRO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $file
  }
}
