include = "signoff/kelpfish_lpm.limits.toml"
design = "design.json"

[files]
synth = "build/kelpfish_lpm/synth.v"
def = "build/kelpfish_lpm/final.def"
gds = "build/kelpfish_lpm/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "lpm_slice"
lef = "build/lpm_slice/lpm_slice.lef"
gds = "build/lpm_slice/final.gds"
lib = { slow = "build/lpm_slice/lpm_slice_slow.lib", typical = "build/lpm_slice/lpm_slice_typ.lib", fast = "build/lpm_slice/lpm_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["sdc/kelpfish_lpm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/kelpfish_lpm/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/kelpfish_lpm/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after global placement"

[[timing.port]]
name = "hdr_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "res_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift", "capture"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift", "capture"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]

# lockup latches of the scan chains, added after global placement
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latch, open while its launching clock is low, where a chain crosses from the clk tree to the ring clock mux tree; only a scan input reads it, so it acts only while scan_en is 1"

# header bytes that no key kind reads
[[allow]]
what = "unread_input"
names = ["hdr_data"]
reason = "the header window is taken whole from the parser, and key extraction reads only the fields of its key kinds, so the remaining bits of the window are unread"

# clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.write_gray", "u_ring_cdc.read_gray", "u_ring_cdc.request", "u_ring_cdc.acknowledge"]
reason = "Gray pointers of the crossing FIFO through four flip-flops of the receiving domain, the snapshot request and acknowledge through two"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.entry", "u_ring_cdc.holding"]
reason = "FIFO words are read only behind the synchronized write pointer. The snapshot changes only when the request toggles, after the synchronized acknowledge, and is held until the next acknowledge; no reset clears it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-flop synchronizers in each domain that they clear. Each side of the crossing FIFO is cleared only by its own domain's reset, and sees the other reset pin through a two-flop synchronizer, so an assertion reaches the other domain's logic only as a synchronized level. The side then empties itself in step with its clock and stops reading, and the other side's pointer, cleared by that reset, arrives two stages behind the level. While the level shows the ring side in reset the core side holds the snapshot request at 0, so the ring side loads no snapshot taken before its reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in the test modes the reset synchronizers are bypassed, so that the tester drives the resets; they are held inactive while the chains shift and change only with clk stopped"
