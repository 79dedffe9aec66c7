# Simulator command of the BIST check. tests/bist/run.sh writes the file list of
# each case, with its fault as a header of defines, and calls bist-sim.

BIST_SIMULATOR := poppy
BIST_THREADS   ?= 4
BIST_CPUS      ?= 0-3
BIST_TOP       ?= acl_bist_tb
BIST_FILES     ?=
BIST_LOG       ?=
BIST_ARGUMENTS ?=

# The SRAM models need FUNCTIONAL. A netlist runs on the kit's cell models
# without their specify blocks.
bist_sim = taskset -c $(BIST_CPUS) $(BIST_SIMULATOR) sim -f $(1) --top $(BIST_TOP) --timescale 1ns/1ps \
	-DFUNCTIONAL -nospecify --threads $(BIST_THREADS) --build-threads $(BIST_THREADS) \
	$(foreach a,$(BIST_ARGUMENTS),+$(a))

.PHONY: bist-sim
bist-sim:
	@test -n "$(BIST_FILES)" -a -n "$(BIST_LOG)" || { echo "bist-sim needs BIST_FILES and BIST_LOG"; exit 2; }
	$(call bist_sim,$(BIST_FILES)) > $(BIST_LOG) 2>&1
