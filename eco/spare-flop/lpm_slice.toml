include = "signoff/lpm_slice.limits.toml"
design = "designs/lpm_slice.json"

# make passes the ECO's build folder
[vars]
eco_build = "build/eco-spare-flop"

[files]
def = "$eco_build/final.def"
gds = "$eco_build/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The start is the base layout's DEF, copied into the ECO build before the
# change. The router moved no net besides those that the change rewired.
[frozen]
start = "$eco_build/base.def"
keep = ["ports", "base_layers", "pins", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
except = ["results.queue\\[7\\]\\[17\\]", "spare_flop_scan", "net3036", "net6863", "net1447", "net119",
  "spare_g02_tielo_net", "spare_t07_01_tielo_0_net", "spare_t07_01_tiehi_0_net"]
reason = "spare_t07_01_sdfrbp_1_0 stitched after results.queue[7][17] in chain 0 and its gate spare_g02_gate on that register's clock enable: the link into the spare flop and the new link out of it, the enable, the register's data, scan enable and reset nets that the flop joined, and the tie nets that the gate and the flop left"

[[mode]]
name = "func"
sdc = ["sdc/lpm_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lpm_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/lpm_slice/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after global placement"

# every slice port faces a spine pipeline register, so each side gets half the period
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
input_pct = [0, 50]
output_pct = [0, 50]
