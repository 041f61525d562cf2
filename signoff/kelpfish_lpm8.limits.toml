kind = "block"
kit = "ihp-sg13g2"
cells = 48000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

[[goal]]
figure = "bench_lookup_mpps"
min = 41.7

# the SRAM column sets the height, so the 1.4:1 outline is the 24-port die: 3129.12 x 2233.98 um
[[goal]]
figure = "die_area_um2"
max = 6990392
