include = "signoff/acl_lane.limits.toml"
design = "designs/acl_lane.json"

[files]
synth = "build/acl_lane/1_synth.v"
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
names = ["scan_lockup_*"]
reason = "a lockup latch (sg13g2_dllrq_1) ends every scan segment and sits at every change of clock tree in a chain"

# Supply feed points
# The lane is fed only where the top's TopMetal2 straps cross its TopMetal1 straps (six a rail, 221.76 um
# apart). The points are those of the north lanes (R0 and MY), whose crossings lie 104.53 um apart from
# 20.74 um (VDD) and 45.74 um (VSS) above the lane's south edge. The south lanes (MX) see the same pitch
# shifted by 25 um.
[power]
sources.VDD = [
    ["TopMetal1", 54.28, 20.74], ["TopMetal1", 54.28, 125.27], ["TopMetal1", 54.28, 229.80], ["TopMetal1", 54.28, 334.33], ["TopMetal1", 54.28, 438.86], ["TopMetal1", 54.28, 543.39], ["TopMetal1", 54.28, 647.92], ["TopMetal1", 54.28, 752.45], ["TopMetal1", 54.28, 856.98],
    ["TopMetal1", 276.04, 20.74], ["TopMetal1", 276.04, 125.27], ["TopMetal1", 276.04, 229.80], ["TopMetal1", 276.04, 334.33], ["TopMetal1", 276.04, 438.86], ["TopMetal1", 276.04, 543.39], ["TopMetal1", 276.04, 647.92], ["TopMetal1", 276.04, 752.45], ["TopMetal1", 276.04, 856.98],
    ["TopMetal1", 497.80, 20.74], ["TopMetal1", 497.80, 125.27], ["TopMetal1", 497.80, 229.80], ["TopMetal1", 497.80, 334.33], ["TopMetal1", 497.80, 438.86], ["TopMetal1", 497.80, 543.39], ["TopMetal1", 497.80, 647.92], ["TopMetal1", 497.80, 752.45], ["TopMetal1", 497.80, 856.98],
    ["TopMetal1", 719.56, 20.74], ["TopMetal1", 719.56, 125.27], ["TopMetal1", 719.56, 229.80], ["TopMetal1", 719.56, 334.33], ["TopMetal1", 719.56, 438.86], ["TopMetal1", 719.56, 543.39], ["TopMetal1", 719.56, 647.92], ["TopMetal1", 719.56, 752.45], ["TopMetal1", 719.56, 856.98],
    ["TopMetal1", 941.32, 20.74], ["TopMetal1", 941.32, 125.27], ["TopMetal1", 941.32, 229.80], ["TopMetal1", 941.32, 334.33], ["TopMetal1", 941.32, 438.86], ["TopMetal1", 941.32, 543.39], ["TopMetal1", 941.32, 647.92], ["TopMetal1", 941.32, 752.45], ["TopMetal1", 941.32, 856.98],
    ["TopMetal1", 1163.08, 20.74], ["TopMetal1", 1163.08, 125.27], ["TopMetal1", 1163.08, 229.80], ["TopMetal1", 1163.08, 334.33], ["TopMetal1", 1163.08, 438.86], ["TopMetal1", 1163.08, 543.39], ["TopMetal1", 1163.08, 647.92], ["TopMetal1", 1163.08, 752.45], ["TopMetal1", 1163.08, 856.98],
]
sources.VSS = [
    ["TopMetal1", 165.16, 45.74], ["TopMetal1", 165.16, 150.27], ["TopMetal1", 165.16, 254.80], ["TopMetal1", 165.16, 359.33], ["TopMetal1", 165.16, 463.86], ["TopMetal1", 165.16, 568.39], ["TopMetal1", 165.16, 672.92], ["TopMetal1", 165.16, 777.45], ["TopMetal1", 165.16, 881.98],
    ["TopMetal1", 386.92, 45.74], ["TopMetal1", 386.92, 150.27], ["TopMetal1", 386.92, 254.80], ["TopMetal1", 386.92, 359.33], ["TopMetal1", 386.92, 463.86], ["TopMetal1", 386.92, 568.39], ["TopMetal1", 386.92, 672.92], ["TopMetal1", 386.92, 777.45], ["TopMetal1", 386.92, 881.98],
    ["TopMetal1", 608.68, 45.74], ["TopMetal1", 608.68, 150.27], ["TopMetal1", 608.68, 254.80], ["TopMetal1", 608.68, 359.33], ["TopMetal1", 608.68, 463.86], ["TopMetal1", 608.68, 568.39], ["TopMetal1", 608.68, 672.92], ["TopMetal1", 608.68, 777.45], ["TopMetal1", 608.68, 881.98],
    ["TopMetal1", 830.44, 45.74], ["TopMetal1", 830.44, 150.27], ["TopMetal1", 830.44, 254.80], ["TopMetal1", 830.44, 359.33], ["TopMetal1", 830.44, 463.86], ["TopMetal1", 830.44, 568.39], ["TopMetal1", 830.44, 672.92], ["TopMetal1", 830.44, 777.45], ["TopMetal1", 830.44, 881.98],
    ["TopMetal1", 1052.20, 45.74], ["TopMetal1", 1052.20, 150.27], ["TopMetal1", 1052.20, 254.80], ["TopMetal1", 1052.20, 359.33], ["TopMetal1", 1052.20, 463.86], ["TopMetal1", 1052.20, 568.39], ["TopMetal1", 1052.20, 672.92], ["TopMetal1", 1052.20, 777.45], ["TopMetal1", 1052.20, 881.98],
    ["TopMetal1", 1273.96, 45.74], ["TopMetal1", 1273.96, 150.27], ["TopMetal1", 1273.96, 254.80], ["TopMetal1", 1273.96, 359.33], ["TopMetal1", 1273.96, 463.86], ["TopMetal1", 1273.96, 568.39], ["TopMetal1", 1273.96, 672.92], ["TopMetal1", 1273.96, 777.45], ["TopMetal1", 1273.96, 881.98],
]
