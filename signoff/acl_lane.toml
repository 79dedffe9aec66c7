include = "signoff/acl_lane.limits.toml"
design = "designs/acl_lane.json"

[files]
synth = "build/acl_lane/synth.v"
def = "build/acl_lane/final.def"
gds = "build/acl_lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/acl_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/acl_lane/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/acl_lane/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/acl_lane/tap.sdc"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Lane port budgets, derived in constraints/acl_lane/ports.sdc
[[timing.port]]
name = ["rst_n"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement, so the RTL reads no scan input and ties scan_out low"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a lockup latch (sg13g2_dllrq_1) ends every scan segment and sits at every change of clock tree in a chain"
