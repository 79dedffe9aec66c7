# The landing check: function of both levels, the lane's flow through global
# placement with its checks, and the top's synthesis with its checks

CI := build/ci

.PHONY: ci period-check period-check-self-test ci-function ci-lane-function ci-flow ci-flow-steps ci-lane ci-top ci-xcheck ci-bist ci-scan \
	ci-lane-cfg

# CPU groups, carved from the range in CPUS (0-7 gives 0-5, 6 and 7). The
# top's function checks set the landing check's time, mostly in the mutant
# check, so they get all CPUs but the last two. The lane's bench spends most of
# its time in one compiler job and gets one CPU, and the flow with the own
# checks runs step by step on the last.
ci_range            = $(subst -, ,$(CPUS))
ci_first            = $(firstword $(ci_range))
ci_last             = $(lastword $(ci_range))
CI_FUNCTION_CPUS    = $(ci_first)-$(shell expr $(ci_last) - 2)
CI_FUNCTION_THREADS = $(shell expr $(ci_last) - $(ci_first) - 1)
CI_LANE_CPUS        = $(shell expr $(ci_last) - 1)
CI_FLOW_CPUS        = $(ci_last)
CI_FLOW_THREADS     := 1

# The flow's make runs its steps in turn, whatever job slots it inherits
ifdef CI_SERIAL
.NOTPARALLEL:
endif

ci: period-check
	@test $(words $(ci_range)) -eq 2 && test $(ci_last) -ge $$(($(ci_first) + 3)) \
		|| { echo "ci: CPUS must be a range of four CPUs or more, such as 0-7, not '$(CPUS)'"; exit 1; }
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function ci-lane-function ci-flow
	@echo "ci: every check passed"

# The core period of every design description against the constraints' one
period-check:
	$(PINNED) python3 tests/period/check.py

# Own test of that check: designs at 7.5 ns and a second definition must fail
period-check-self-test:
	$(PINNED) python3 tests/period/check.py --self-test

# Lock, design, testbench, coverage of the RTL by the testbench and mutants of
# the top; the lane's bench is the top's
ci-function:
	taskset -c $(CI_FUNCTION_CPUS) signoff run signoff/acl_top.toml --only lock,design,bench,coverage,mutants \
		-j $(CI_FUNCTION_THREADS) --out $(CI)/top-function

ci-lane-function:
	taskset -c $(CI_LANE_CPUS) signoff run signoff/acl_lane.toml --only lock,design,bench -j 1 --out $(CI)/lane-function

# Every step of the flow and every simulator run pinned to the flow's CPUs
ci-flow:
	taskset -c $(CI_FLOW_CPUS) $(MAKE) --no-print-directory CI_SERIAL=1 \
		CPUS=$(CI_FLOW_CPUS) THREADS=$(CI_FLOW_THREADS) XCHECK_THREADS=$(CI_FLOW_THREADS) \
		BIST_CPUS=$(CI_FLOW_CPUS) BIST_THREADS=$(CI_FLOW_THREADS) SCAN_CPUS=$(CI_FLOW_CPUS) SCAN_THREADS=$(CI_FLOW_THREADS) \
		LANE_CFG_CPUS=$(CI_FLOW_CPUS) LANE_CFG_THREADS=$(CI_FLOW_THREADS) \
		ci-flow-steps

ci-flow-steps: ci-lane ci-scan ci-top ci-xcheck ci-bist ci-lane-cfg

# Control outputs known after reset, in four states
ci-xcheck:
	tests/xcheck/run.sh --name ci

# BIST from AHB and the TAP, with stuck-at faults on every kind of macro
ci-bist:
	tests/bist/run.sh --name ci

# Configuration requests through a lane's post-reset clear, with the lane's
# assertions on
ci-lane-cfg:
	tests/lane_cfg/run.sh --name ci

# The placed lane's four chains shifted through
ci-scan: lane-place
	tests/scan/run.sh --lane $(LANE)/4_place.v --name ci

# The lane through global placement, proved against the RTL, its constraints and floorplan held
ci-lane: lane-ci

# The top's synthesized netlist proved against its RTL, and its constraints.
# Synthesis of the top reads the lane's timing view, which comes from the
# routed lane.
ci-top: lane-views
	$(MAKE) --no-print-directory top-synth
	$(MAKE) --no-print-directory top-equivalence
	$(PINNED) signoff run signoff/acl_top.toml --early $(TOP)/1_synth.v -j $(THREADS) --out $(CI)/top-early
