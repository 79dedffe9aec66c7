# Simulator command of the lane configuration test. tests/lane_cfg/run.sh
# writes the file list and calls lane-cfg-sim; the simulator runs the design's
# assertions and exits 1 on $error or a failed assertion.

LANE_CFG_SIMULATOR := poppy
LANE_CFG_THREADS   ?= 2
LANE_CFG_CPUS      ?= 0-1
LANE_CFG_TOP       ?= acl_lane_cfg_tb
LANE_CFG_FILES     ?=
LANE_CFG_LOG       ?=

# The SRAM models need FUNCTIONAL, and the clock gate cells run without their
# specify blocks
lane_cfg_sim = taskset -c $(LANE_CFG_CPUS) $(LANE_CFG_SIMULATOR) sim -f $(1) --top $(LANE_CFG_TOP) --timescale 1ns/1ps \
	-DFUNCTIONAL -nospecify --threads $(LANE_CFG_THREADS) --build-threads $(LANE_CFG_THREADS)

.PHONY: lane-cfg-sim
lane-cfg-sim:
	@test -n "$(LANE_CFG_FILES)" -a -n "$(LANE_CFG_LOG)" || { echo "lane-cfg-sim needs LANE_CFG_FILES and LANE_CFG_LOG"; exit 2; }
	$(call lane_cfg_sim,$(LANE_CFG_FILES)) > $(LANE_CFG_LOG) 2>&1
