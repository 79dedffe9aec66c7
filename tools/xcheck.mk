# Simulator command of the X check. tests/xcheck/run.sh writes the file list and
# calls xcheck-sim; the simulator exits 1 on $error.

XCHECK_SIMULATOR := poppy
XCHECK_THREADS   ?= 4
XCHECK_TOP       ?= acl_xcheck_tb
XCHECK_FILES     ?=
XCHECK_LOG       ?=

# The kit's SRAM models need FUNCTIONAL. Cells run without their specify blocks,
# so a netlist simulates with zero delay from an unknown start.
xcheck_sim = $(XCHECK_SIMULATOR) sim -f $(1) --top $(XCHECK_TOP) --timescale 1ns/1ps \
	-DFUNCTIONAL -nospecify --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS)

.PHONY: xcheck-sim
xcheck-sim:
	@test -n "$(XCHECK_FILES)" -a -n "$(XCHECK_LOG)" || { echo "xcheck-sim needs XCHECK_FILES and XCHECK_LOG"; exit 2; }
	$(call xcheck_sim,$(XCHECK_FILES)) > $(XCHECK_LOG) 2>&1
