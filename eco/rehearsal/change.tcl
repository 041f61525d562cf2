# res_result[0] through a spare inverter
# The register's output net keeps its other loads (the scan chain), and only
# the port buffer moves to the inverter's output.
set port_buffer [eco_driver [eco_port_net {res_result[0]}]]
set result_net [eco_pin_net $port_buffer A]
set register [eco_driver $result_net]
set inverter [eco_nearest_spare inv_1 [list $register $port_buffer]]

eco_cut $port_buffer A
eco_connect $inverter A $result_net
eco_connect $inverter Y [eco_create_net res_result_0_inverted]
eco_connect $port_buffer A res_result_0_inverted
