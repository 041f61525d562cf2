set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram_master}_slow_1p08V_125C.lib
read_db $::env(CLOCK_SLEW_BAD_FROM)
set block [ord::get_db_block]

proc net_driver {net} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $drivers] != 1} {
    error "[$net getName] has [llength $drivers] cell drivers"
  }
  set driver [lindex $drivers 0]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "[$driver getName] on [$net getName] is a [[$driver getMaster] getName], not a buffer"
  }
  return $driver
}

# The buffer above the leaf buffer of the first SRAM by name, whose branch
# takes in that SRAM's clock pins and the registers beside them.
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $sram_master ? [$inst getName] : [continue]}
}]]
if {![llength $srams]} {
  error "no SRAM in the database"
}
set sram [lindex $srams 0]
set net [[[$block findInst $sram] findITerm A_CLK] getNet]
if {$net eq "NULL"} {
  error "$sram/A_CLK is open"
}
set leaf [net_driver $net]
set net [[$leaf findITerm A] getNet]
set buffer [net_driver $net]
set master [[$buffer getMaster] getName]

$buffer setDoNotTouch 0
$buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts "clock_slew_bad: [$buffer getName] ($master), which drives [$leaf getName] to $sram/A_CLK, is now sg13g2_buf_1"

write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $::env(CLOCK_SLEW_BAD_NETLIST)
