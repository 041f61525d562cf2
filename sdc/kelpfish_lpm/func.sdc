# core clock
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
# the SRAM clock slew that the macros' input hold assumes
set_max_transition -clock_path 0.2 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]
# the same clock-path slew as the core clock
set_max_transition -clock_path 0.2 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# mission mode
# test_mode is tied low by the chip in mission mode, so the ring domain runs on
# ring_clk through the clock mux and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
# the chains do not shift in mission mode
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
set_input_delay {*}$outside -max 3.2 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# register ring
set ring_side [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]
set_input_delay {*}$ring_side -max 18.0 $ring_inputs
set_input_delay {*}$ring_side -min 0.0 $ring_inputs
set_output_delay {*}$ring_side -max 18.0 $ring_outputs
set_output_delay {*}$ring_side -min 0.0 $ring_outputs

# clock crossings
# Every path between clk and ring_clk goes through the crossing FIFO or the
# snapshot handshake, whose receiving side synchronizes a Gray pointer or a
# request before it reads held data. One core period bounds the delay and so the
# skew between the bits of one word; hold has no meaning between unrelated clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# Both resets assert asynchronously and are released through synchronizers, so
# the pins are bounded by delay alone and have no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
