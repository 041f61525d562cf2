lassign $argv top out sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 2}]
set slice_lib [expr {[info exists ::env(SLICE_LIB)] ? $::env(SLICE_LIB) : ""}]
set_thread_count $threads

# libraries
# The SRAM view is read after the cells because the first Liberty file sets the
# units. The slice is a black box until its timing view exists.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
if {$slice_lib ne "" && [file exists $slice_lib]} {
  read_liberty $slice_lib
  set sources [lsearch -all -inline -not -glob $sources rtl/slice/*]
} else {
  read_rtl -blackbox $::env(SLICE_NAME)
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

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

# include files lie beside the sources that include them
set includes {}
foreach folder [lsort -unique [lmap source $sources {file dirname $source}]] {
  lappend includes -include $folder
}
read_rtl -top $top {*}$includes {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# resets timed for clock gating
# The synchronizers' test bypass makes every clear a function of the reset pins
# and test_mode. Clock gates are inferred only behind clears that are timed, so
# for synthesis alone these pins are timed to their clocks and lose their
# exceptions. Layout and sign-off keep the constraints as written.
unset_path_exceptions -setup -from [get_ports {rst_n ring_rst_n}]
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
set_input_delay 1.0 -clock clk [get_ports {rst_n test_mode}]
set_input_delay 1.0 -clock ring_clk [get_ports ring_rst_n]

# instantiated clock gates and the clock mux
set kept [get_cells -hierarchical -filter {ref_name =~ sg13g2_*lgcp_* || ref_name == sg13g2_mux2_2}]
if {[llength $kept]} {
  set_dont_touch $kept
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
write_netlist $out/synth.v
report_cell_usage > $out/synth.cells
report_design_area > $out/synth.area
report_checks -path_count 20 > $out/synth.timing
