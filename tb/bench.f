tb/lpm_tb_pkg.sv
tb/lpm_ring_agent.sv
tb/lpm_traffic.sv
tb/kelpfish_lpm_tb.sv
