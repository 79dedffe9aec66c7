# Simulator command of the throughput measurement. tests/throughput/run.sh
# writes the file list and calls throughput-sim once for each case.

THROUGHPUT_SIMULATOR := poppy
THROUGHPUT_THREADS   ?= 3
THROUGHPUT_CPUS      ?= 0-3
THROUGHPUT_TOP       ?= acl_throughput_tb
THROUGHPUT_FILES     ?=
THROUGHPUT_LOG       ?=
THROUGHPUT_ARGUMENTS ?=
THROUGHPUT_CACHE     ?=

# The SRAM models need FUNCTIONAL. The build of one file list is kept in the
# cache folder, so the cases after the first only run.
throughput_sim = taskset -c $(THROUGHPUT_CPUS) $(THROUGHPUT_SIMULATOR) sim -f $(1) --top $(THROUGHPUT_TOP) \
	--timescale 1ns/1ps -DFUNCTIONAL -nospecify --threads $(THROUGHPUT_THREADS) --build-threads $(THROUGHPUT_THREADS) \
	$(if $(THROUGHPUT_CACHE),--cache $(THROUGHPUT_CACHE)) $(foreach a,$(THROUGHPUT_ARGUMENTS),+$(a))

.PHONY: throughput-sim
throughput-sim:
	@test -n "$(THROUGHPUT_FILES)" -a -n "$(THROUGHPUT_LOG)" || { echo "throughput-sim needs THROUGHPUT_FILES and THROUGHPUT_LOG"; exit 2; }
	$(call throughput_sim,$(THROUGHPUT_FILES)) > $(THROUGHPUT_LOG) 2>&1
