# any warning while the SDC is read, such as a name that matches nothing, stops the flow
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$failed} {
  error "read_sdc $::env(SDC): $message"
}
if {[regexp -line {^.*(WARNING|ERROR).*$} $sdc_log line]} {
  error "read_sdc $::env(SDC): $line"
}
