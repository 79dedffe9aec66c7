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

include ci.mk
