read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl

# every register clocked, no loop
if {![check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]} {
  error "check_setup: clock faults under $::env(SDC)"
}

# every endpoint constrained
# scan inputs are stitched at placement, so until then only those left open may stay unconstrained
set open_inputs 0
foreach inst [[ord::get_db_block] getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    incr open_inputs
  }
}
set unconstrained {}
foreach fault [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend unconstrained {*}[lrange $fault 1 end]
}
set others [lsearch -all -inline -not -glob $unconstrained */SI]
if {[llength $others] || [llength $unconstrained] > $open_inputs} {
  error "[llength $unconstrained] unconstrained endpoints under $::env(SDC), such as [lrange [concat $others $unconstrained] 0 4]"
}
puts "constraints: $::env(SDC) clean on [file tail $::env(STAGE_IN)], $open_inputs scan inputs still open"
