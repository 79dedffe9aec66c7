include = ["signoff/acl_lane.limits.toml", "$frozen"]
design = "$change/src/designs/acl_lane.json"

# The change's build folder, the base's, and the [frozen] table, which make
# gives with -D. A level that the change leaves as the base's, file for file,
# takes signoff/changes/unchanged.toml, since there is nothing to compare.
[vars]
change = "build/changes/none"
base = "build"
frozen = "signoff/changes/acl_lane.frozen.toml"

[files]
synth = "$change/acl_lane/1_synth.v"
def = "$change/acl_lane/final.def"
gds = "$change/acl_lane/final.gds"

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
model = ["$change/src/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["$change/src/tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$change/src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# Lane port budgets at the core period of the grade, derived in constraints/acl_lane/ports.sdc
[[timing.port]]
name = ["rst_n"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 4.166]

[[timing.port]]
name = ["*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 5.166]
output_ns = [0.0, 5.166]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 15.0]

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

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "cfg_addr is a byte address and every configuration access is a whole word; the top answers an unaligned access with ERROR and never passes it on, so the lane reads no byte offset"

# Supply feed points
# The lane is fed only where the top's TopMetal2 straps cross its TopMetal1 straps: six straps a rail, at
# 52.96 um (VDD) and 161.20 um (VSS) plus multiples of 216.48 um. The top's TopMetal2 pairs repeat every
# 108.69 um, so each lane strap meets eight straps of its own net. The points are those of the north lanes
# (R0 and MY), at 73.51 um (VDD) and 98.51 um (VSS) above the lane's south edge and every 108.69 um after.
# The south lanes (MX and R180) see the same pitch with the two rails' rows swapped.
[power]
sources.VDD = [
    ["TopMetal1", 52.96, 73.51], ["TopMetal1", 52.96, 182.20], ["TopMetal1", 52.96, 290.89], ["TopMetal1", 52.96, 399.58], ["TopMetal1", 52.96, 508.27], ["TopMetal1", 52.96, 616.96], ["TopMetal1", 52.96, 725.65], ["TopMetal1", 52.96, 834.34],
    ["TopMetal1", 269.44, 73.51], ["TopMetal1", 269.44, 182.20], ["TopMetal1", 269.44, 290.89], ["TopMetal1", 269.44, 399.58], ["TopMetal1", 269.44, 508.27], ["TopMetal1", 269.44, 616.96], ["TopMetal1", 269.44, 725.65], ["TopMetal1", 269.44, 834.34],
    ["TopMetal1", 485.92, 73.51], ["TopMetal1", 485.92, 182.20], ["TopMetal1", 485.92, 290.89], ["TopMetal1", 485.92, 399.58], ["TopMetal1", 485.92, 508.27], ["TopMetal1", 485.92, 616.96], ["TopMetal1", 485.92, 725.65], ["TopMetal1", 485.92, 834.34],
    ["TopMetal1", 702.40, 73.51], ["TopMetal1", 702.40, 182.20], ["TopMetal1", 702.40, 290.89], ["TopMetal1", 702.40, 399.58], ["TopMetal1", 702.40, 508.27], ["TopMetal1", 702.40, 616.96], ["TopMetal1", 702.40, 725.65], ["TopMetal1", 702.40, 834.34],
    ["TopMetal1", 918.88, 73.51], ["TopMetal1", 918.88, 182.20], ["TopMetal1", 918.88, 290.89], ["TopMetal1", 918.88, 399.58], ["TopMetal1", 918.88, 508.27], ["TopMetal1", 918.88, 616.96], ["TopMetal1", 918.88, 725.65], ["TopMetal1", 918.88, 834.34],
    ["TopMetal1", 1135.36, 73.51], ["TopMetal1", 1135.36, 182.20], ["TopMetal1", 1135.36, 290.89], ["TopMetal1", 1135.36, 399.58], ["TopMetal1", 1135.36, 508.27], ["TopMetal1", 1135.36, 616.96], ["TopMetal1", 1135.36, 725.65], ["TopMetal1", 1135.36, 834.34],
]
sources.VSS = [
    ["TopMetal1", 161.20, 98.51], ["TopMetal1", 161.20, 207.20], ["TopMetal1", 161.20, 315.89], ["TopMetal1", 161.20, 424.58], ["TopMetal1", 161.20, 533.27], ["TopMetal1", 161.20, 641.96], ["TopMetal1", 161.20, 750.65], ["TopMetal1", 161.20, 859.34],
    ["TopMetal1", 377.68, 98.51], ["TopMetal1", 377.68, 207.20], ["TopMetal1", 377.68, 315.89], ["TopMetal1", 377.68, 424.58], ["TopMetal1", 377.68, 533.27], ["TopMetal1", 377.68, 641.96], ["TopMetal1", 377.68, 750.65], ["TopMetal1", 377.68, 859.34],
    ["TopMetal1", 594.16, 98.51], ["TopMetal1", 594.16, 207.20], ["TopMetal1", 594.16, 315.89], ["TopMetal1", 594.16, 424.58], ["TopMetal1", 594.16, 533.27], ["TopMetal1", 594.16, 641.96], ["TopMetal1", 594.16, 750.65], ["TopMetal1", 594.16, 859.34],
    ["TopMetal1", 810.64, 98.51], ["TopMetal1", 810.64, 207.20], ["TopMetal1", 810.64, 315.89], ["TopMetal1", 810.64, 424.58], ["TopMetal1", 810.64, 533.27], ["TopMetal1", 810.64, 641.96], ["TopMetal1", 810.64, 750.65], ["TopMetal1", 810.64, 859.34],
    ["TopMetal1", 1027.12, 98.51], ["TopMetal1", 1027.12, 207.20], ["TopMetal1", 1027.12, 315.89], ["TopMetal1", 1027.12, 424.58], ["TopMetal1", 1027.12, 533.27], ["TopMetal1", 1027.12, 641.96], ["TopMetal1", 1027.12, 750.65], ["TopMetal1", 1027.12, 859.34],
    ["TopMetal1", 1243.60, 98.51], ["TopMetal1", 1243.60, 207.20], ["TopMetal1", 1243.60, 315.89], ["TopMetal1", 1243.60, 424.58], ["TopMetal1", 1243.60, 533.27], ["TopMetal1", 1243.60, 641.96], ["TopMetal1", 1243.60, 750.65], ["TopMetal1", 1243.60, 859.34],
]
