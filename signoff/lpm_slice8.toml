include = "signoff/lpm_slice8.limits.toml"
design = "designs/lpm_slice8.json"

[files]
synth = "build/lpm_slice8/synth.v"
def = "build/lpm_slice8/final.def"
gds = "build/lpm_slice8/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
