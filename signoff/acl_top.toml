include = "signoff/acl_top.limits.toml"
design = "designs/acl_top.json"

[files]
synth = "build/acl_top/synth.v"
def = "build/acl_top/final.def"
gds = "build/acl_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/acl_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/acl_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/acl_top/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/acl_top/tap.sdc"]

# SRAMs, inside the lanes and in the update pipeline
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Lane partition, placed four times
[[macro]]
name = "acl_lane"
lef = "build/acl_lane/acl_lane.lef"
gds = "build/acl_lane/final.gds"
lib = { slow = "build/acl_lane/acl_lane_slow.lib", typical = "build/acl_lane/acl_lane_typ.lib", fast = "build/acl_lane/acl_lane_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement, so the RTL wires the lanes' chains but no top segment"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a lockup latch (sg13g2_dllrq_1) ends every scan segment and sits at every change of clock tree in a chain"
