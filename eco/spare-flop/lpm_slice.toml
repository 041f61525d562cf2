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
# change. Three nets under except are those that the change rewired. The
# fourth, a tie net beside the inverter, was moved by the router to make room
# for its input, which the first run of this check reported.
[frozen]
start = "$eco_build/base.def"
keep = ["ports", "base_layers", "pins", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
except = ["net5162", "res_result_0_inverted", "spare_t06_00_tielo_2_net", "spare_t06_00_tielo_1_net"]
reason = "res_result[0] goes through spare_t06_00_inv_1_1: the register's output net, the inverter's output net, the tie net that the inverter's input left, and the tie net beside it, of which the router lifted 1.9 um from Metal2 to Metal3"
