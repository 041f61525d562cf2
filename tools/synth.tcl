lassign $argv top out sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 2}]
set_thread_count $threads

# libraries
# Macro views come last because the first Liberty file sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach view $::env(MACRO_LIBERTY) {
  read_liberty $view
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# cells left to later steps
# Scan flops come from the scan swap after the floorplan. Clock gates are the
# gated latch with a test enable, in the wrappers and from register enables.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# register rules
# Every register of the RTL keeps its name and polarity, so that sign-off can pair
# the netlist with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# kept modules
# Each place of a kept module is built where it stands, and its cells carry its
# instance path, by which the floorplan finds them.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP)
}

# include files lie beside the sources that include them
set includes {}
foreach folder [lsort -unique [lmap source $sources {file dirname $source}]] {
  lappend includes -include $folder
}
read_rtl -top $top {*}$includes {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates
set gates [get_cells -hierarchical -filter {ref_name =~ sg13g2_*lgcp_*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

# register enables become clock gates
# The smallest group is a make setting, which the stage stamp includes.
set min_group [expr {[info exists ::env(CLOCK_GATE_MIN_GROUP)] ? $::env(CLOCK_GATE_MIN_GROUP) : ""}]
if {![string is integer -strict $min_group] || $min_group < 2} {
  error "CLOCK_GATE_MIN_GROUP must be a whole number of 2 or more, not '$min_group'"
}
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $min_group -max_bits 64

synthesize -effort medium -stages $out/synth_stages
report_results
write_netlist -flat -paths $out/synth.v
report_cell_usage > $out/synth.cells
report_design_area > $out/synth.area
report_checks -path_count 20 > $out/synth.timing
