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

# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a farad figure in a file counted in pF
[[timing.macro_pin]]
name = ["u_*.u_macro/A_DOUT*"]
reason = "the read data outputs' own limit is a units slip that no load meets; they are held to the design limit of the SDC, and the read registers beside the pins load them with about 10 fF against the 64 fF that their tables reach"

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
# The lane is fed only where the top's TopMetal2 straps cross its TopMetal1 straps (six a rail, 212.64 um
# apart). The points are those of the north lanes (R0 and MY), whose crossings lie 100.75 um apart from
# 13.18 um (VDD) and 38.18 um (VSS) above the lane's south edge. The south lanes (MX) see the
# same pitch shifted by 25 um.
[power]
sources.VDD = [
    ["TopMetal1", 52.00, 13.18], ["TopMetal1", 52.00, 113.93], ["TopMetal1", 52.00, 214.68], ["TopMetal1", 52.00, 315.43], ["TopMetal1", 52.00, 416.18], ["TopMetal1", 52.00, 516.93], ["TopMetal1", 52.00, 617.68], ["TopMetal1", 52.00, 718.43], ["TopMetal1", 52.00, 819.18],
    ["TopMetal1", 264.64, 13.18], ["TopMetal1", 264.64, 113.93], ["TopMetal1", 264.64, 214.68], ["TopMetal1", 264.64, 315.43], ["TopMetal1", 264.64, 416.18], ["TopMetal1", 264.64, 516.93], ["TopMetal1", 264.64, 617.68], ["TopMetal1", 264.64, 718.43], ["TopMetal1", 264.64, 819.18],
    ["TopMetal1", 477.28, 13.18], ["TopMetal1", 477.28, 113.93], ["TopMetal1", 477.28, 214.68], ["TopMetal1", 477.28, 315.43], ["TopMetal1", 477.28, 416.18], ["TopMetal1", 477.28, 516.93], ["TopMetal1", 477.28, 617.68], ["TopMetal1", 477.28, 718.43], ["TopMetal1", 477.28, 819.18],
    ["TopMetal1", 689.92, 13.18], ["TopMetal1", 689.92, 113.93], ["TopMetal1", 689.92, 214.68], ["TopMetal1", 689.92, 315.43], ["TopMetal1", 689.92, 416.18], ["TopMetal1", 689.92, 516.93], ["TopMetal1", 689.92, 617.68], ["TopMetal1", 689.92, 718.43], ["TopMetal1", 689.92, 819.18],
    ["TopMetal1", 902.56, 13.18], ["TopMetal1", 902.56, 113.93], ["TopMetal1", 902.56, 214.68], ["TopMetal1", 902.56, 315.43], ["TopMetal1", 902.56, 416.18], ["TopMetal1", 902.56, 516.93], ["TopMetal1", 902.56, 617.68], ["TopMetal1", 902.56, 718.43], ["TopMetal1", 902.56, 819.18],
    ["TopMetal1", 1115.20, 13.18], ["TopMetal1", 1115.20, 113.93], ["TopMetal1", 1115.20, 214.68], ["TopMetal1", 1115.20, 315.43], ["TopMetal1", 1115.20, 416.18], ["TopMetal1", 1115.20, 516.93], ["TopMetal1", 1115.20, 617.68], ["TopMetal1", 1115.20, 718.43], ["TopMetal1", 1115.20, 819.18],
]
sources.VSS = [
    ["TopMetal1", 158.32, 38.18], ["TopMetal1", 158.32, 138.93], ["TopMetal1", 158.32, 239.68], ["TopMetal1", 158.32, 340.43], ["TopMetal1", 158.32, 441.18], ["TopMetal1", 158.32, 541.93], ["TopMetal1", 158.32, 642.68], ["TopMetal1", 158.32, 743.43], ["TopMetal1", 158.32, 844.18],
    ["TopMetal1", 370.96, 38.18], ["TopMetal1", 370.96, 138.93], ["TopMetal1", 370.96, 239.68], ["TopMetal1", 370.96, 340.43], ["TopMetal1", 370.96, 441.18], ["TopMetal1", 370.96, 541.93], ["TopMetal1", 370.96, 642.68], ["TopMetal1", 370.96, 743.43], ["TopMetal1", 370.96, 844.18],
    ["TopMetal1", 583.60, 38.18], ["TopMetal1", 583.60, 138.93], ["TopMetal1", 583.60, 239.68], ["TopMetal1", 583.60, 340.43], ["TopMetal1", 583.60, 441.18], ["TopMetal1", 583.60, 541.93], ["TopMetal1", 583.60, 642.68], ["TopMetal1", 583.60, 743.43], ["TopMetal1", 583.60, 844.18],
    ["TopMetal1", 796.24, 38.18], ["TopMetal1", 796.24, 138.93], ["TopMetal1", 796.24, 239.68], ["TopMetal1", 796.24, 340.43], ["TopMetal1", 796.24, 441.18], ["TopMetal1", 796.24, 541.93], ["TopMetal1", 796.24, 642.68], ["TopMetal1", 796.24, 743.43], ["TopMetal1", 796.24, 844.18],
    ["TopMetal1", 1008.88, 38.18], ["TopMetal1", 1008.88, 138.93], ["TopMetal1", 1008.88, 239.68], ["TopMetal1", 1008.88, 340.43], ["TopMetal1", 1008.88, 441.18], ["TopMetal1", 1008.88, 541.93], ["TopMetal1", 1008.88, 642.68], ["TopMetal1", 1008.88, 743.43], ["TopMetal1", 1008.88, 844.18],
    ["TopMetal1", 1221.52, 38.18], ["TopMetal1", 1221.52, 138.93], ["TopMetal1", 1221.52, 239.68], ["TopMetal1", 1221.52, 340.43], ["TopMetal1", 1221.52, 441.18], ["TopMetal1", 1221.52, 541.93], ["TopMetal1", 1221.52, 642.68], ["TopMetal1", 1221.52, 743.43], ["TopMetal1", 1221.52, 844.18],
]
