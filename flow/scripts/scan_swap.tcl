read_db $::env(STAGE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# every DFFHQN becomes the SDFH of the same drive and Vt
# swapMaster refuses masters with other pins, so each flop is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable
  incr swapped
}

# clock gates from synthesis have their test enable tied low
set released 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL"} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]}}]
    if {[llength $drivers] != 1 || ![string match TIELO* [[lindex $drivers 0] getName]]} continue
    $test_enable disconnect
  }
  $test_enable connect $enable
  incr released
}

# no plain flop may stay
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    puts "not swapped: [$inst getName] [[$inst getMaster] getName]"
    incr plain
  }
}
puts "scan: $swapped flops swapped to SDFH, $plain left, $released clock gates moved to scan_en"
if {$plain} {
  error "$plain flops have no scan twin"
}

write_db $::env(STAGE_OUT)
