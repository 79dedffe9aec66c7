# The whole sign-off, outside CI: every level rebuilt to GDS from the committed
# files, the sign-off command on each level in turn, and the project's own
# checks on the final netlists. 'make -k signoff' goes on past a failing check
# and leaves each result in its own folder under build/signoff.

SIGNOFF_OUT   ?= build/signoff
# Name of the own checks' folders under build/tests and build/xcheck
SIGNOFF_TESTS ?= signoff
# Sources that the own checks' benches read beside the netlists
SIGNOFF_RTL   ?= rtl
SIGNOFF_MODEL ?= model/acl_model_pkg.sv

.PHONY: signoff signoff-lane signoff-top lane-feed lane-feed-check lane-feed-self-test signoff-flat signoff-tap-window tap-window-self-test signoff-xcheck signoff-scan signoff-bist signoff-antenna antenna-self-test \
	signoff-lane-cfg

signoff: period-check signoff-lane signoff-top lane-feed-check signoff-flat signoff-tap-window signoff-xcheck signoff-lane-cfg signoff-scan signoff-bist signoff-antenna
	@echo "signoff: both levels and every own check passed; results in $(SIGNOFF_OUT)"

# One whole sign-off run at a time: the top's waits for the lane's.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the recorded figures.
SIGNOFF_FLAGS ?=
signoff-lane: lane-final lane-views
	$(PINNED) signoff run signoff/acl_lane.toml -j $(THREADS) --out $(SIGNOFF_OUT)/acl_lane $(SIGNOFF_FLAGS)

signoff-top: top-final | signoff-lane
	$(PINNED) signoff run signoff/acl_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/acl_top $(SIGNOFF_FLAGS)

# Supply feed points of the lane's IR run: the crossings of the top's
# TopMetal2 straps with the lane's TopMetal1 straps, in the frame of one lane.
# The south lanes' set is taken because it gives the slightly higher drop.
LANE_FEED_FROM  ?= u_lane2
LANE_FEED_FILES := signoff/acl_lane.toml signoff/changes/acl_lane.toml
lane_feed = $(PINNED) python3 flow/signoff/lane_feed.py --lane-lef $(LANE_ABSTRACT) --instance $(LANE_FEED_FROM)

lane-feed: $(TOP)/2_floorplan.odb
	$(lane_feed) --top-def $(TOP)/2_floorplan.def --write $(LANE_FEED_FILES)

lane-feed-check: $(TOP)/2_floorplan.odb
	$(lane_feed) --top-def $(TOP)/2_floorplan.def --check $(LANE_FEED_FILES)

# Own test of that check: a block made from the top as built passes, and the
# same top with its TopMetal2 straps 5 um higher must fail
LANE_FEED_SELF := build/tests/lane_feed
lane-feed-self-test: $(TOP)/2_floorplan.odb
	rm -rf $(LANE_FEED_SELF) && mkdir -p $(LANE_FEED_SELF)
	printf '%s\n' '# BEGIN lane-feed' '# END lane-feed' > $(LANE_FEED_SELF)/acl_lane.toml
	awk '/ TopMetal2 [0-9]+ .*\) +\(/ { for (i = 1; i < NF - 2; i++) if ($$i == "(" && $$(i + 3) == ")") $$(i + 2) += 5000 } { print }' \
		$(TOP)/2_floorplan.def > $(LANE_FEED_SELF)/shifted.def
	! cmp -s $(TOP)/2_floorplan.def $(LANE_FEED_SELF)/shifted.def || { echo "lane-feed-self-test: no TopMetal2 strap was moved"; exit 1; }
	$(lane_feed) --top-def $(TOP)/2_floorplan.def --write $(LANE_FEED_SELF)/acl_lane.toml
	$(lane_feed) --top-def $(TOP)/2_floorplan.def --check $(LANE_FEED_SELF)/acl_lane.toml
	$(lane_feed) --top-def $(LANE_FEED_SELF)/shifted.def --check $(LANE_FEED_SELF)/acl_lane.toml > $(LANE_FEED_SELF)/shifted.log; \
		status=$$?; cat $(LANE_FEED_SELF)/shifted.log; \
		test $$status -eq 1 && grep -q "^lane-feed-check FAIL" $(LANE_FEED_SELF)/shifted.log \
		|| { echo "lane-feed-self-test: the check did not fail the moved grid (exit $$status)"; exit 1; }
	@echo "lane-feed-self-test: the check fails the moved grid"

# Flat timing of the top with its lanes in all five modes at the slow and fast
# corners, skew across partitions and the hold buffers' share of cell area
signoff-flat: top-final
	flow/signoff/run.sh all --lane-netlist $(LANE)/final.v --lane-spef-slow $(LANE)/final.slow.spef \
		--lane-spef-fast $(LANE)/final.fast.spef --top-netlist $(TOP)/final.v --top-spef-slow $(TOP)/final.slow.spef \
		--top-spef-fast $(TOP)/final.fast.spef --out $(SIGNOFF_OUT)/flat

# The interface's window for a trst_n around the TAP's BIST start, held
# against the final top's delays at the slow and fast corners
signoff-tap-window: top-final
	flow/signoff/tap_window.sh --lane $(LANE) --top $(TOP) --out $(SIGNOFF_OUT)/tap_window

# Own test of that check: a margin of 0.3 ns, which the delays exceed, must fail
tap-window-self-test: top-final
	flow/signoff/tap_window.sh selftest

# Control outputs known after reset, on the final netlists
signoff-xcheck: top-final
	tests/xcheck/run.sh --rtl $(SIGNOFF_RTL) --lane $(LANE)/final.v --top $(TOP)/final.v --name $(SIGNOFF_TESTS)

# Configuration requests through a lane's post-reset clear, on the RTL with its
# assertions on
signoff-lane-cfg:
	tests/lane_cfg/run.sh --rtl $(SIGNOFF_RTL) --name $(SIGNOFF_TESTS)

# Every chain shifted through at each level and flat; the flat run writes the
# hand-off file of the chain order, which is copied beside the results
signoff-scan: top-final
	tests/scan/run.sh --lane $(LANE)/final.v --name $(SIGNOFF_TESTS)_lane
	tests/scan/run.sh --lane $(LANE)/final.v --top $(TOP)/final.v --name $(SIGNOFF_TESTS)_flat
	mkdir -p $(SIGNOFF_OUT) && cp build/tests/scan/$(SIGNOFF_TESTS)_flat/scan_chains.tsv $(SIGNOFF_OUT)/scan_chains.tsv

# BIST of all 19 memories on the final netlists, with the injected faults
signoff-bist: top-final
	tests/bist/run.sh --rtl $(SIGNOFF_RTL) --model $(SIGNOFF_MODEL) --lane $(LANE)/final.v --top $(TOP)/final.v --name $(SIGNOFF_TESTS)

# The strict antenna deck on the top's merged GDS, which holds the lanes: a
# diode counts only from the metal that joins it (over half an hour)
signoff-antenna: top-final
	$(PINNED) tests/antenna/run.sh $(TOP)/final.gds acl_top $(SIGNOFF_OUT)/antenna

# Own test of the strict antenna check, outside CI and make signoff: it must
# pass a gate with a short wire, and fail a long wire with no diode and one
# whose diode only Metal2 joins (which the kit's own deck passes)
ANTENNA_SELF := build/tests/antenna
antenna-self-test:
	mkdir -p $(ANTENNA_SELF)
	for variant in short long late_diode; do \
		$(PINNED) klayout -b -rd variant=$$variant -rd out=$(ANTENNA_SELF)/$$variant.gds -r tests/antenna/bad_gds.py || exit 1; \
	done
	$(PINNED) tests/antenna/run.sh $(ANTENNA_SELF)/short.gds antenna $(ANTENNA_SELF)/short
	for variant in long late_diode; do \
		if $(PINNED) tests/antenna/run.sh $(ANTENNA_SELF)/$$variant.gds antenna $(ANTENNA_SELF)/$$variant; then \
			echo "antenna-self-test: the strict antenna check passed the $$variant layout"; exit 1; \
		fi; \
		grep -q "^antenna: FAIL" $(ANTENNA_SELF)/$$variant/summary.txt || { echo "antenna-self-test: no verdict for $$variant"; exit 1; }; \
	done
	@echo "antenna-self-test: the strict antenna check fails both bad layouts"

# Setup paths within a tenth of the period, by class: each level's placed
# stage in every mode at the slow corner, then a flat run's sessions if
# CLASSES_FLAT names its timing folder (run.sh with --classes)
CLASSES_STAGE  ?= 4_place
CLASSES_OUT    ?= build/classes
CLASSES_WITHIN ?= 0.667
CLASSES_FLAT   ?=
.PHONY: path-classes
path-classes: LAYOUT_ALLOW := $(ALLOW_CASE_AT_BLOCKS)
path-classes: $(LANE)/$(CLASSES_STAGE).odb $(TOP)/$(CLASSES_STAGE).odb
	rm -rf $(CLASSES_OUT) && mkdir -p $(CLASSES_OUT)
	for mode in $(LANE_MODES); do \
		$(lane_env) FLOW_SDC=constraints/acl_lane/$$mode.sdc FLOW_INPUT=$(LANE)/$(CLASSES_STAGE).odb \
		FLOW_REPORTS=$(CLASSES_OUT) CLASSES_LEVEL=acl_lane CLASSES_FILE=$(CLASSES_OUT)/acl_lane.tsv CLASSES_SCENE=$${mode}_slow CLASSES_WITHIN=$(CLASSES_WITHIN) \
		$(call layout_run,$(CLASSES_OUT)/acl_lane.$$mode,flow/signoff/level_classes.tcl) || exit 1; \
		$(top_env) FLOW_SDC=constraints/acl_top/$$mode.sdc FLOW_INPUT=$(TOP)/$(CLASSES_STAGE).odb \
		FLOW_REPORTS=$(CLASSES_OUT) CLASSES_LEVEL=acl_top CLASSES_FILE=$(CLASSES_OUT)/acl_top.tsv CLASSES_SCENE=$${mode}_slow CLASSES_WITHIN=$(CLASSES_WITHIN) \
		$(call layout_run,$(CLASSES_OUT)/acl_top.$$mode,flow/signoff/level_classes.tcl) || exit 1; \
	done
	python3 flow/signoff/path_classes.py --period $$(sed -n 's/^set core_clock_ns \([0-9.]*\)$$/\1/p' constraints/core_clock.sdc) \
		--level "lane, $(CLASSES_STAGE)" $(CLASSES_OUT)/acl_lane.tsv --level "top, $(CLASSES_STAGE)" $(CLASSES_OUT)/acl_top.tsv \
		$(if $(CLASSES_FLAT),--level "flat$(comma) routed" $(CLASSES_FLAT)/classes.tsv) > $(CLASSES_OUT)/classes.rst
	cat $(CLASSES_OUT)/classes.rst
