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
# test_mode is held high in every test mode. The clock mux then runs the ring
# domain on clk and the reset synchronizers pass the reset pins straight through.
set_case_analysis 1 [get_ports test_mode]
# one functional clock is captured between shifts, and every clock gate follows
# its enable
set_case_analysis 0 [get_ports scan_en]

# spare clock gates
# The spare gates' enables are tied low until a metal-only change takes one
# over. Held open while they are on their ties, they keep the spare flops
# clocked and timed like the flops that a change uses. A gate that a change
# connects leaves its tie net, and its enable is then timed.
set_case_analysis 1 [get_pins -of_objects [get_nets -hierarchical spare_g*_tielo_net] -filter "direction == input"]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# header and result links
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set link_inputs [get_ports {hdr_valid hdr_data[*] hdr_tag[*] hdr_port[*] res_ready}]
set link_outputs [get_ports {hdr_ready res_valid res_tag[*] res_data[*]}]
set_input_delay {*}$outside -max 3.2 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 4.0 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# scan ports
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# register ring on the core clock
set ring_inputs [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]
set_input_delay {*}$outside -max 18.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 18.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# asynchronous resets
# The tester may pulse either reset between shifts with the clock stopped. The
# pins then reach every register through the bypassed synchronizers, so they are
# bounded by delay alone and have no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
