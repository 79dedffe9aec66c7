# The landing check: function of both levels with coverage, the lane's flow through global
# placement with its equivalence and constraint checks, and the top's constraints

CI := build/ci

.PHONY: ci ci-function ci-lane ci-top ci-xcheck ci-bist ci-scan

ci: ci-function ci-xcheck ci-bist ci-lane ci-scan ci-top
	@echo "ci: every check passed"

# Lock, design, testbench, coverage of the RTL by the testbench and mutants of
# the top; the lane's bench is the top's
ci-function:
	$(PINNED) signoff run signoff/acl_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/top-function
	$(PINNED) signoff run signoff/acl_lane.toml --only lock,design,bench -j $(THREADS) --out $(CI)/lane-function

# Control outputs known after reset, in four states
ci-xcheck:
	tests/xcheck/run.sh --name ci

# BIST from AHB and the TAP, with stuck-at faults on every kind of macro
ci-bist:
	tests/bist/run.sh --name ci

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
