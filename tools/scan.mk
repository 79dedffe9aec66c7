# Simulator command of the scan shift check. tests/scan/run.sh writes the file
# list and the cell models with a clock-to-output delay, and calls scan-sim.

SCAN_SIMULATOR := poppy
SCAN_THREADS   ?= 4
SCAN_CPUS      ?= 0-3
SCAN_TOP       ?= acl_scan_tb
SCAN_FILES     ?=
SCAN_LOG       ?=
SCAN_DEFINES   ?=
SCAN_ARGUMENTS ?=

# The SRAM models need FUNCTIONAL. Specify blocks are off, so the cells switch
# in zero time apart from the delay on flop and latch outputs that the runner
# puts into its copy of the cell models.
scan_sim = taskset -c $(SCAN_CPUS) $(SCAN_SIMULATOR) sim -f $(1) --top $(SCAN_TOP) --timescale 1ns/1ps \
	-DFUNCTIONAL $(foreach d,$(SCAN_DEFINES),-D$(d)) -nospecify \
	--threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) $(foreach a,$(SCAN_ARGUMENTS),+$(a))

.PHONY: scan-sim
scan-sim:
	@test -n "$(SCAN_FILES)" -a -n "$(SCAN_LOG)" || { echo "scan-sim needs SCAN_FILES and SCAN_LOG"; exit 2; }
	$(call scan_sim,$(SCAN_FILES)) > $(SCAN_LOG) 2>&1
