# gahnite-acl: synthesis, layout and checks of each level

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk

.PHONY: help
help:
	@echo "make lane-synth lane-floorplan lane-scan lane-place   stages of acl_lane"
	@echo "make lane-equivalence lane-early lane-check           checks of the placed lane"
	@echo "make lane-ci                                         the lane's path in CI"
	@echo "make lane-cts lane-groute lane-route lane-eco         clock tree, routing and the routed ECO of acl_lane"
	@echo "make lane-final lane-views                           final DEF, netlist, SPEF and GDS; LEF and slow, typ, fast Liberty"
	@echo "make lane-modes LANE_TIMED=STAGE                     setup and hold of a stage in every mode at both corners"
	@echo "make lane-picture lane-counts                        picture, cell counts"
	@echo "make top-synth top-floorplan top-scan top-place      stages of acl_top, on the lane's views"
	@echo "make top-cts top-groute top-route top-reroute        clock tree, routing and antenna repair of acl_top"
	@echo "make top-final top-modes MODES_STAGE=STAGE           final DEF, netlist, SPEF and GDS; slack of a stage in every mode"
	@echo "make top-equivalence                                 the top's synthesized netlist proved against its RTL"
	@echo "make top-picture top-ir                              picture, IR estimate at the taps"
	@echo "make ci                                              the landing check (.ci/run)"
	@echo "make signoff                                         both levels rebuilt to GDS, signed off, and the own checks"
	@echo "make lane-feed lane-feed-check                       the lane's supply feed points from the top's grid; their check"
	@echo "make lane-feed-self-test                             that check on a top whose TopMetal2 straps moved"
	@echo "make antenna-self-test                               the strict antenna check on one good and two bad layouts"
	@echo "make tap-window-self-test                            the TAP window check with a margin that the layout exceeds"
	@echo "make handoff handoff-check HANDOFF_FROM=BUILD        hand-off folders of both levels, and their read-back"
	@echo "make metal-xor XOR_BASE=GDS XOR_CHANGED=GDS XOR_TOP=CELL  base layers of a change in metal only, by XOR"
	@echo "make metal-xor-self-test BASE_XOR_FROM=BUILD         that XOR on a moved cell and a new layer (fail), a Metal2 box (pass)"
	@echo "make metal-change CHANGE=NAME [BASE=BUILD]           a change in metal only on the base's routed levels, in build/changes/NAME"
	@echo "make metal-change-xor metal-change-equivalence       its base layers against the base's, its netlists against the changed RTL"
	@echo "make metal-change-logic metal-change-signoff         its logic checks; its sign-off of both levels, own checks, XOR, equivalence"
	@echo "make metal-change-signoff-lane metal-change-signoff-top   one level's whole sign-off of the change"
	@echo "make metal-change-equivalence-self-test              a change that breaks the function, which the equivalence must fail"
	@echo "make metal-change-self-test                          the stage in metal on edits that it must refuse"

include ci.mk
include signoff.mk
include handoff.mk
include flow/metal/metal.mk
include flow/metal/change.mk
