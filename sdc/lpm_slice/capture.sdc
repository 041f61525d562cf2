# core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
# the SRAM clock slew that the macros' input hold assumes
set_max_transition -clock_path 0.2 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# scan capture
# test_mode is held high in every test mode, which bypasses the reset
# synchronizers at the top.
set_case_analysis 1 [get_ports test_mode]
# one functional clock is captured between shifts, and every clock gate follows
# its enable
set_case_analysis 0 [get_ports scan_en]

# spare clock gates
# The spare gates' enables are tied low until a metal-only change takes one
# over. Held open while they are on their ties, they keep the spare flops
# clocked and timed like the flops that a change uses. A gate that a change
# connects leaves its tie net, and its enable is then timed.
set_case_analysis 1 [get_pins -of_objects [get_nets spare_g*_tielo_net] -filter "direction == input"]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# spine pipeline ports
# Every slice input is launched and every output captured by a spine pipeline register
# at the top, so each side of the boundary gets half of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 20.0
set spine_inputs [get_ports -filter "direction == input" {rst_n key_* res_* upd_* bist_* scan_*}]
set spine_outputs [get_ports -filter "direction == output" {key_* res_* stat_* bist_* scan_*}]
set_input_delay {*}$outside -max $budget $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max $budget $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs
