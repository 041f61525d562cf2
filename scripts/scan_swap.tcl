# Expects scan_enable_port, the port that drives every scan enable pin.

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set block [ord::get_db_block]
set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} {
  error "scan swap: no port $scan_enable_port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_term connect $enable_net
}

# swap by copy
# A flop and its scan twin differ in pins, so each flop is replaced by a new
# instance of the same name, location and connections.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[string match sg13g2_df* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

if {[llength $kept]} {
  error "scan swap: [llength $kept] registers have no scan twin: [lrange $kept 0 9]"
}
puts "scan swap: $swapped flip-flops swapped to their scan twins"

# clock gates from synthesis
# Synthesis ties the test enable of the gates that it infers low. They take the
# scan enable instead, so that every flop behind them shifts. The wrapper gates
# keep test_mode.
set opened 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set tie_net [$test_enable getNet]
  if {$tie_net eq "NULL"} {
    error "scan swap: clock gate [$inst getName] has no test enable"
  }
  set tie_masters {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tie_masters [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$tie_masters ne "sg13g2_tielo"} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $enable_net
  incr opened
}

# ties left without a load
set unused_ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
    continue
  }
  set net [[$inst findITerm L_LO] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr unused_ties
  }
}
puts "scan swap: $opened inferred clock gates take the scan enable, $unused_ties unused ties removed"
