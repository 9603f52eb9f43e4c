# violations in the router's report; a missing report counts as a failure
proc route_violations {file} {
  if {![file readable $file]} {
    error "no router report $file"
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
