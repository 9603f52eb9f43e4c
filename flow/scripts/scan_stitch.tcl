set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4
set band [expr {10.0 * $dbu}]

# scan flops by location
# the flops are dealt into horizontal bands, north to south, and each band is walked in a snake
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set row [expr {int(([$box yMax] - 1) / $band)}]
  lappend flops [list $row [$box xMin] $inst]
}
set walk {}
foreach row [lsort -integer -unique [lmap entry $flops {lindex $entry 0}]] {
  set members [lsearch -all -inline -index 0 -integer $flops $row]
  set members [lsort -integer -index 1 $members]
  if {$row % 2} {
    set members [lreverse $members]
  }
  set walk [concat $members $walk]
}

# chain k holds the k-th quarter of the walk, from scan_in[k] to scan_out[k]
proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}
set length [expr {int(ceil([llength $walk] / double($chains)))}]
for {set k 0} {$k < $chains} {incr k} {
  set members [lrange $walk [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
  set source [$block findBTerm "scan_in\[$k\]"]
  set net [$source getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $source connect $net
  }
  foreach entry $members {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $net
    set net [net_of $block [$flop findITerm QN] "[$flop getName]_scan"]
  }

  # the RTL ties scan_out low until the chain is stitched
  set sink [$block findBTerm "scan_out\[$k\]"]
  set tie [$sink getNet]
  $sink disconnect
  $sink connect $net
  if {$tie ne "NULL" && [$tie getBTermCount] == 0 && [$tie getITermCount] == 1} {
    set driver [lindex [$tie getITerms] 0]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tie
  }
  puts "scan chain $k: [llength $members] flops"
}
