# gahnite-acl: synthesis, layout and checks of each level

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk

.PHONY: help
help:
	@echo "make lane-synth lane-floorplan lane-scan lane-place   stages of acl_lane"
	@echo "make lane-equivalence lane-early lane-check           checks of the placed lane"
	@echo "make lane-ci                                         the lane's path in CI"
	@echo "make lane-groute lane-picture lane-counts             congestion, picture, cell counts"
	@echo "make lane-views                                     LEF and slow, typ and fast Liberty of the lane"

include ci.mk
