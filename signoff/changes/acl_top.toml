include = ["signoff/acl_top.limits.toml", "$frozen"]
design = "$change/src/designs/acl_top.json"
# The top's layout holds four lanes and its GDS is merged with theirs, so the
# decks and the extraction take several times the lane's time
patience = 3

# The change's build folder, the base's, and the [frozen] table, which make
# gives with -D. A level that the change leaves as the base's, file for file,
# takes signoff/changes/unchanged.toml, since there is nothing to compare.
[vars]
change = "build/changes/none"
base = "build"
frozen = "signoff/changes/acl_top.frozen.toml"

[files]
synth = "$change/acl_top/1_synth.v"
def = "$change/acl_top/final.def"
gds = "$change/acl_top/final.gds"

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
model = ["$change/src/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["$change/src/tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$change/src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# Lane partition, placed four times
[[macro]]
name = "acl_lane"
lef = "$change/acl_lane/acl_lane.lef"
gds = "$change/acl_lane/final.gds"
lib = { slow = "$change/acl_lane/acl_lane_slow.lib", typical = "$change/acl_lane/acl_lane_typ.lib", fast = "$change/acl_lane/acl_lane_fast.lib" }
# The changed lane's own whole run, as make metal-change-signoff leaves it
report = "$change/signoff/acl_lane/report.json"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_req"]
reason = "bridge request, a level of the four-phase handshake, into the core through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_write", "u_ahb.bridge_addr", "u_ahb.bridge_wdata"]
reason = "held from the start of a request until its acknowledge; the core copies them once it sees the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.bridge_ack"]
reason = "bridge acknowledge, a level of the four-phase handshake, into the fabric through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.bridge_err", "u_cfg.bridge_rdata"]
reason = "held from the acknowledge until the request falls; the fabric takes them once it sees the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.core_in_reset", "u_cfg.status_initialized", "u_cfg.status_bist_running", "u_cfg.status_bist_done", "u_cfg.status_bist_fail"]
reason = "core-in-reset flag and STATUS levels into the fabric, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.tap_bist_start"]
reason = "BIST start from the TAP, a pulse one tck cycle long, which the core clock samples several times, into the core through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.running", "u_bist.done", "u_bist.fail", "u_bist.fail_macro", "u_bist.fail_addr"]
reason = "BIST_STATUS bits into the TAP, each through two flops; the report is set eight cycles ahead of done, so a copy that shows done shows the report"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist", "tap"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the core reset directly"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_lane*.scan_in"]
modes = ["func", "capture", "bist", "tap"]
reason = "scan path: the lockup latch that ends a top segment on the hclk tree feeds a lane's scan input, which the lane's flops take only while scan_en is high, in shift, where the latch holds the bit across the change of clock tree"

# Scan
[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement, so the RTL wires the lanes' chains from the scan ports and the layout puts a top segment and a lockup latch ahead of each lane's scan_in; a lane reads its scan_in only while scan_en is high, so the functional compare holds those pins"

[[allow]]
what = "constant_output"
names = ["res0_action[0]", "res0_action[1]", "res0_action[2]", "res1_action[0]", "res1_action[1]", "res1_action[2]",
         "res2_action[0]", "res2_action[1]", "res2_action[2]", "res3_action[0]", "res3_action[1]", "res3_action[2]"]
reason = "bits 2 to 0 of a result action are always 0 in the interface's result format"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave tells a transfer by htrans[1] alone: NONSEQ and SEQ are served alike, IDLE and BUSY get no transfer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch (sg13g2_dllrq_1) ends every scan segment and sits at every change of clock tree in a chain"

# Supply taps: three on each rail's northernmost TopMetal2 strap and three on its southernmost, at one
# sixth, one half and five sixths of the die width
[power]
sources.VDD = [
    ["TopMetal2", 446.88, 32.68], ["TopMetal2", 1340.64, 32.68], ["TopMetal2", 2234.40, 32.68],
    ["TopMetal2", 446.88, 2289.68], ["TopMetal2", 1340.64, 2289.68], ["TopMetal2", 2234.40, 2289.68],
]
sources.VSS = [
    ["TopMetal2", 446.88, 57.68], ["TopMetal2", 1340.64, 57.68], ["TopMetal2", 2234.40, 57.68],
    ["TopMetal2", 446.88, 2314.68], ["TopMetal2", 1340.64, 2314.68], ["TopMetal2", 2234.40, 2314.68],
]
