read_db $::env(STAGE_IN)

# every supply pin on a net
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins on no net, such as [lrange $floating 0 4]"
}

# every pin and shape of each supply joined to its grid
check_power_grid -net VDD
check_power_grid -net VSS
puts "supplies: connected in [file tail $::env(STAGE_IN)]"
