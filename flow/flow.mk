# Stages of each level. A stage runs again when the content of its inputs or
# settings changes, not their dates: each stage depends on a hash file that is
# rewritten only when that content changes.

# The kit's views as the flow and sign-off both read them: the IHP SG13G2
# platform of the open flow, whose technology LEF names its own via rules
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SDC_HELPERS  ?= /opt/signoff

CELL_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lef      = $(PLATFORM_DIR)/lef/$(1).lef

# SRAM Liberty from the kit itself. The platform's copies give the read data
# outputs a max_capacitance of "6.4e-14" in a file counted in pF, where the
# kit's give 0.064.
KIT_SRAMS    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_slow     = $(KIT_SRAMS)/lib/$(1)_slow_1p08V_125C.lib

# Cell and SRAM Liberty at each corner of sign-off
CELL_LIB_slow  := $(CELL_SLOW)
CELL_LIB_typ   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ  := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
sram_lib      = $(KIT_SRAMS)/lib/$(1)_$(SRAM_CORNER_$(2)).lib

# Cells that synthesis leaves alone: the ungated clock gate, the hold cell,
# the double flop without a scan twin in use, and scan flops, which come later
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*
CLOCK_GATE     := sg13g2_slgcp_1

comma := ,
space := $(subst x, ,x)
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

# Content hash of files and settings: $(1) the hash file, $(2) files, $(3) settings
define content_hash
	@mkdir -p $(dir $(1))
	@{ printf '%s\n' '$(strip $(3))' '$(TOOL_VERSIONS)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# acl_lane

LANE          := build/acl_lane
LANE_REPORTS  := $(LANE)/reports
# RTL of the lane in a source tree, $(1) the tree's folder with a slash or empty
lane_rtl_in    = $(wildcard $(1)rtl/acl_pkg.sv) $(sort $(wildcard $(1)rtl/common/*.sv)) $(sort $(wildcard $(1)rtl/lane/*.sv))
LANE_RTL      ?= $(call lane_rtl_in,)
LANE_SDC      ?= $(firstword $(wildcard constraints/acl_lane/func.sdc) $(sort $(wildcard constraints/acl_lane/*.sdc)))
# The mode files and the clock and port files that each of them sources
LANE_MODES    := func shift capture bist tap
LANE_CONSTRAINTS := $(LANE_SDC) constraints/core_clock.sdc constraints/acl_lane/clocks.sdc constraints/acl_lane/ports.sdc
# Empty: the RTL's own INGRESS_DEPTH, which the top uses too
LANE_PARAMETERS ?=
LANE_SRAMS    := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LANE_LEFS     := $(CELL_LEFS) $(foreach m,$(LANE_SRAMS),$(call sram_lef,$(m)))
LANE_LIBS     := $(CELL_SLOW) $(foreach m,$(LANE_SRAMS),$(call sram_slow,$(m)))
LANE_SCRIPTS  := $(wildcard flow/common/*.tcl) flow/acl_lane/setup.tcl $(LAYOUT_HOOKS)
lane_libs_at  = $(CELL_LIB_$(1)) $(foreach m,$(LANE_SRAMS),$(call sram_lib,$(m),$(1)))

lane_env = FLOW_LEFS='$(LANE_LEFS)' FLOW_LIBS='$(LANE_LIBS)' FLOW_SDC='$(LANE_SDC)' \
	PLATFORM_DIR='$(PLATFORM_DIR)' FLOW_RESULTS='$(LANE)' FLOW_REPORTS='$(LANE_REPORTS)' \
	FLOW_HOOKS='$(LAYOUT_HOOKS)'

.PHONY: lane-synth lane-floorplan lane-scan lane-place lane-equivalence lane-early lane-check \
	lane-picture lane-groute lane-counts lane-ci

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-scan: $(LANE)/3_scan.odb
lane-place: $(LANE)/4_place.odb

# Synthesis
$(LANE)/hash/synth: FORCE
	$(call content_hash,$@,$(LANE_RTL) $(LANE_CONSTRAINTS) tools/synth.tcl,$(LANE_PARAMETERS) $(SYNTH_DONT_USE) $(LANE_LIBS) $(LANE_LEFS))

$(LANE)/1_synth.v: $(LANE)/hash/synth
	@test -n "$(LANE_RTL)" -a -n "$(LANE_SDC)" || { echo "synthesis needs the lane's RTL and SDC"; exit 1; }
	@mkdir -p $(LANE_REPORTS)
	rm -rf $(LANE)/synth_stages
	SYNTH_TOP=acl_lane SYNTH_FILES='$(LANE_RTL)' SYNTH_PARAMETERS='$(LANE_PARAMETERS)' \
	SYNTH_SDC='$(LANE_SDC)' SYNTH_SDC_DIR='$(SDC_HELPERS) constraints' SYNTH_LIBS='$(LANE_LIBS)' SYNTH_LEFS='$(LANE_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE='$(CLOCK_GATE)' THREADS=$(THREADS) \
	SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(LANE)/synth_stages SYNTH_COUNTS=$(LANE_REPORTS)/1_synth.cells \
	$(call synth_run,$(LANE)/1_synth) || { tail -30 $(LANE)/1_synth.log; exit 1; }
	mv $@.tmp $@

# Floorplan, power grid and ports
$(LANE)/hash/floorplan: $(LANE)/1_synth.v FORCE
	$(call content_hash,$@,$< $(LANE_SCRIPTS) flow/acl_lane/floorplan.tcl flow/acl_lane/pdn.tcl flow/handoff/released/acl_lane.lef.shape $(LANE_CONSTRAINTS),$(LANE_LEFS) $(LANE_LIBS))

$(LANE)/2_floorplan.odb: $(LANE)/hash/floorplan
	$(lane_env) FLOW_NETLIST=$(LANE)/1_synth.v \
	$(call layout_run,$(LANE)/2_floorplan,flow/acl_lane/floorplan.tcl) || { tail -30 $(LANE)/2_floorplan.log; exit 1; }

# Scan flops
$(LANE)/hash/scan: $(LANE)/2_floorplan.odb FORCE
	$(call content_hash,$@,$(LANE)/2_floorplan.def $(LANE_SCRIPTS) flow/acl_lane/scan.tcl flow/scan/swap.tcl $(LANE_CONSTRAINTS),)

$(LANE)/3_scan.odb: $(LANE)/hash/scan
	$(lane_env) FLOW_INPUT=$(LANE)/2_floorplan.odb \
	$(call layout_run,$(LANE)/3_scan,flow/acl_lane/scan.tcl) || { tail -30 $(LANE)/3_scan.log; exit 1; }

# Placement and scan chains
$(LANE)/hash/place: $(LANE)/3_scan.odb FORCE
	$(call content_hash,$@,$(LANE)/3_scan.def $(LANE_SCRIPTS) flow/acl_lane/place.tcl flow/acl_lane/spares.tcl flow/scan/stitch.tcl $(LANE_CONSTRAINTS),)

$(LANE)/4_place.odb: $(LANE)/hash/place
	@mkdir -p $(LANE_REPORTS)
	$(lane_env) FLOW_INPUT=$(LANE)/3_scan.odb \
	$(call layout_run,$(LANE)/4_place,flow/acl_lane/place.tcl) || { tail -30 $(LANE)/4_place.log; exit 1; }

# Clock tree, with timing and hold repaired at the slow and fast corners
lane_corners_env = FLOW_CORNERS='slow fast' FLOW_LIBS_slow='$(call lane_libs_at,slow)' FLOW_LIBS_fast='$(call lane_libs_at,fast)'
.PHONY: lane-cts
lane-cts: $(LANE)/5_cts.odb

$(LANE)/hash/cts: $(LANE)/4_place.odb FORCE
	$(call content_hash,$@,$(LANE)/4_place.def $(LANE_SCRIPTS) flow/acl_lane/cts.tcl $(LANE_CONSTRAINTS) constraints/acl_lane/shift.sdc,$(call cts_options,$(LANE_CTS_MAX_SKEW)))

# The stage reads the shift constraints and then the functional ones again.
# The tree's skew is bounded, so the registers on port paths stay near the
# mean arrival that the port budgets count from.
LANE_CTS_MAX_SKEW := 0.15
$(LANE)/5_cts.odb: LAYOUT_ALLOW := $(ALLOW_CONSTRAINTS_AGAIN),$(ALLOW_TWO_CORNERS)
$(LANE)/5_cts.odb: $(LANE)/hash/cts
	$(lane_env) $(lane_corners_env) FLOW_INPUT=$(LANE)/4_place.odb FLOW_CTS_OPTIONS='$(call cts_options,$(LANE_CTS_MAX_SKEW))' \
	$(call layout_run,$(LANE)/5_cts,flow/acl_lane/cts.tcl) || { tail -30 $(LANE)/5_cts.log; exit 1; }

# Setup and hold of a saved stage in every mode, at the slow and fast corners
LANE_TIMED ?= 4_place
.PHONY: lane-modes
lane-modes: $(LANE)/$(LANE_TIMED).odb
	@mkdir -p $(LANE_REPORTS)/modes
	@for mode in $(LANE_MODES); do for corner in slow fast; do \
		libs='$(call lane_libs_at,slow)'; test $$corner = slow || libs='$(call lane_libs_at,fast)'; \
		$(lane_env) FLOW_LIBS="$$libs" FLOW_CORNER=$$corner FLOW_INPUT=$< FLOW_SDC=constraints/acl_lane/$$mode.sdc \
		$(if $(filter 4_place,$(LANE_TIMED)),,FLOW_CLOCK_TREE=1) \
		TIMING_PREFIX=$(LANE_REPORTS)/modes/$(LANE_TIMED).$$mode.$$corner \
		$(call layout_run,$(LANE_REPORTS)/modes/$(LANE_TIMED).$$mode.$$corner,flow/acl_lane/timing.tcl) || exit 1; \
		printf '%-8s %-5s %s\n' $$mode $$corner "$$(tr '\n' ' ' < $(LANE_REPORTS)/modes/$(LANE_TIMED).$$mode.$$corner.summary)"; \
	done; done

# Global route with its repairs, antenna diodes and filler cells
.PHONY: lane-route lane-final
lane-groute: $(LANE)/6_groute.odb
lane-route: $(LANE)/7_route.odb

$(LANE)/hash/groute: $(LANE)/5_cts.odb FORCE
	$(call content_hash,$@,$(LANE)/5_cts.def $(LANE_SCRIPTS) flow/acl_lane/groute.tcl $(LANE_CONSTRAINTS),)

$(LANE)/6_groute.odb: LAYOUT_ALLOW := $(ALLOW_TWO_CORNERS)
$(LANE)/6_groute.odb: $(LANE)/hash/groute
	$(lane_env) $(lane_corners_env) FLOW_CLOCK_TREE=1 FLOW_INPUT=$(LANE)/5_cts.odb \
	$(call layout_run,$(LANE)/6_groute,flow/acl_lane/groute.tcl) || { tail -30 $(LANE)/6_groute.log; exit 1; }

# Detailed route
$(LANE)/hash/route: $(LANE)/6_groute.odb FORCE
	$(call content_hash,$@,$(LANE)/6_groute.def $(LANE_SCRIPTS) flow/acl_lane/route.tcl $(LANE_CONSTRAINTS),)

$(LANE)/7_route.odb: LAYOUT_ALLOW := $(ALLOW_TWO_CORNERS),$(ALLOW_ROUTER_RULES)
$(LANE)/7_route.odb: $(LANE)/hash/route
	$(lane_env) $(lane_corners_env) FLOW_CLOCK_TREE=1 FLOW_INPUT=$(LANE)/6_groute.odb \
	$(call layout_run,$(LANE)/7_route,flow/acl_lane/route.tcl) || { tail -30 $(LANE)/7_route.log; exit 1; }

# ECO on the routed lane
.PHONY: lane-eco
lane-eco: $(LANE)/8_eco.odb

$(LANE)/hash/eco: $(LANE)/7_route.odb FORCE
	$(call content_hash,$@,$(LANE)/7_route.def $(LANE_SCRIPTS) flow/acl_lane/eco.tcl $(LANE_CONSTRAINTS),)

$(LANE)/8_eco.odb: LAYOUT_ALLOW := $(ALLOW_TWO_CORNERS),$(ALLOW_ROUTER_RULES)
$(LANE)/8_eco.odb: $(LANE)/hash/eco
	$(lane_env) $(lane_corners_env) FLOW_CLOCK_TREE=1 FLOW_INPUT=$(LANE)/7_route.odb ECO_SPEF=$(LANE)/7_route.spef \
	$(call layout_run,$(LANE)/8_eco,flow/acl_lane/eco.tcl) || { tail -30 $(LANE)/8_eco.log; exit 1; }

# Hand-off of the routed lane: database, DEF, netlist, parasitics and GDS.
# The ECO's result is the routed design.
LANE_ROUTED  ?= $(LANE)/8_eco.odb
LANE_CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(LANE_SRAMS),$(PLATFORM_DIR)/gds/$(m).gds)
# The SRAMs' bit cell kit holds cells without a layout of their own
LANE_GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(LANE)/hash/final: $(LANE_ROUTED) FORCE
	$(call content_hash,$@,$(LANE_ROUTED:.odb=.def) $(LANE_SCRIPTS) flow/acl_lane/final.tcl flow/scan/chains.tcl $(LANE)/scan_chains.tsv $(LANE_CONSTRAINTS),$(LANE_ROUTED))

$(LANE)/final.def: LAYOUT_ALLOW := $(ALLOW_TWO_CORNERS),$(ALLOW_ROUTER_RULES)
$(LANE)/final.def: $(LANE)/hash/final
	$(lane_env) $(lane_corners_env) FLOW_CLOCK_TREE=1 FLOW_INPUT=$(LANE_ROUTED) FLOW_CHAINS=$(LANE)/scan_chains.tsv \
	$(call layout_run,$(LANE)/final,flow/acl_lane/final.tcl) || { tail -30 $(LANE)/final.log; exit 1; }

$(LANE)/final.gds: $(LANE)/final.def flow/common/merge_gds.py
	$(PINNED) klayout -zz -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs='$(LANE_LEFS)' -rd in_def=$< -rd top=acl_lane \
		-rd cells='$(LANE_CELL_GDS)' -rd allow_empty='$(LANE_GDS_EMPTY)' -rd out=$(LANE)/final.tmp.gds \
		-r flow/common/merge_gds.py > $(LANE)/final_gds.log 2>&1 || { tail -20 $(LANE)/final_gds.log; exit 1; }
	mv $(LANE)/final.tmp.gds $@

lane-final: $(LANE)/final.gds

# Abstract and timing views for the top, each corner's view in a session with
# only that corner loaded, from constraints without port drivers
LANE_VIEW_SOURCE ?= $(LANE)/final.odb
LANE_VIEW_SDC    := constraints/acl_lane/views.sdc
lane_view_tree    = $(if $(filter %4_place.odb,$(LANE_VIEW_SOURCE)),,FLOW_CLOCK_TREE=1)
LANE_VIEWS       := $(LANE)/acl_lane.lef $(foreach c,slow typ fast,$(LANE)/acl_lane_$(c).lib)
.PHONY: lane-views
lane-views: $(LANE_VIEWS)

$(LANE)/hash/views: $(LANE_VIEW_SOURCE:.odb=.def) FORCE
	$(call content_hash,$@,$(LANE_VIEW_SOURCE:.odb=.def) $(LANE_SCRIPTS) flow/acl_lane/abstract.tcl \
		$(LANE_VIEW_SDC) constraints/core_clock.sdc constraints/acl_lane/clocks.sdc constraints/acl_lane/ports.sdc,$(LANE_VIEW_SOURCE))

$(LANE)/acl_lane_%.lib: $(LANE)/hash/views
	$(lane_env) FLOW_LIBS='$(call lane_libs_at,$*)' FLOW_SDC=$(LANE_VIEW_SDC) FLOW_INPUT=$(LANE_VIEW_SOURCE) $(lane_view_tree) \
	FLOW_CORNER=$* VIEW_LIB=1 $(call layout_run,$(LANE)/views_$*,flow/acl_lane/abstract.tcl) || { tail -30 $(LANE)/views_$*.log; exit 1; }

$(LANE)/acl_lane.lef: $(LANE)/hash/views
	$(lane_env) FLOW_SDC=$(LANE_VIEW_SDC) FLOW_INPUT=$(LANE_VIEW_SOURCE) $(lane_view_tree) FLOW_CORNER=slow VIEW_LEF=$@ \
	$(call layout_run,$(LANE)/views_lef,flow/acl_lane/abstract.tcl) || { tail -30 $(LANE)/views_lef.log; exit 1; }

# Equivalence of the placed netlist with the RTL, shift held off
LANE_EQ := $(LANE)/equivalence
lane-equivalence: $(LANE)/4_place.odb
	rm -rf $(LANE_EQ) && mkdir -p $(LANE_EQ)/in
	cp -r $(LANE)/synth_stages $(LANE_EQ)/in/stages
	$(call equiv_reference,acl_lane,$(LANE_LIBS),scan_out,$(foreach p,$(LANE_PARAMETERS),-G $(p)),$(LANE_EQ)/in/reference.v,$(LANE_RTL)) \
		> $(LANE_EQ)/reference.log 2>&1 || { tail -20 $(LANE_EQ)/reference.log; exit 1; }
	tclsh flow/common/netlist.tcl drop_outputs $(LANE)/4_place.v $(LANE_EQ)/unscanned.v acl_lane scan_out
	tclsh flow/common/netlist.tcl bypass_latches $(LANE_EQ)/unscanned.v $(LANE_EQ)/in/placed.v 'scan_lockup_\S*'
	sed -e 's|@TOP@|acl_lane|g' -e "s|@LIBS@|$(call yaml_list,$(LANE_LIBS))|" -e 's|@CLOCKS@|clk|' -e 's|@CONSTANTS@|scan_en: 0|' -e 's|@RESET@|rst_n: 0|' \
		-e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(LANE_EQ)/job.yaml
	($(call equiv_run,$(realpath $(LANE))/equivalence,job.yaml)) > $(LANE_EQ)/equivalence.log 2>&1; \
		status=$$?; tail -5 $(LANE_EQ)/equivalence.log; exit $$status

# Constraints and taps of the placed lane, by the sign-off command
SIGNOFF_LANE ?= signoff/acl_lane.toml
lane-early: $(LANE)/4_place.odb
	$(PINNED) signoff run $(SIGNOFF_LANE) --early $(LANE)/4_place.def --out $(LANE)/signoff-early -j $(THREADS)

# Floorplan and scan targets of the placed lane
lane-check: $(LANE)/4_place.odb
	$(lane_env) FLOW_INPUT=$(LANE)/4_place.odb FLOW_CHAINS=$(LANE)/scan_chains.tsv FLOW_NETLIST=$(LANE)/1_synth.v \
	$(call layout_run,$(LANE)/check_floorplan,flow/check_floorplan.tcl); status=$$?; \
	grep -E '^(PASS|FAIL) |passed, ' $(LANE)/check_floorplan.log; exit $$status

# Pictures of the placed and the routed lane. Another saved stage is drawn by
# naming its picture, such as build/pictures/acl_lane/5_cts.png.
PICTURES      ?= build/pictures
PICTURE_WIDTH ?= 1200
lane-picture: $(PICTURES)/acl_lane/4_place.png $(PICTURES)/acl_lane/final.png

$(PICTURES)/acl_lane/4_place.png: $(LANE)/4_place.odb
$(PICTURES)/acl_lane/final.png: $(LANE)/final.def
$(PICTURES)/acl_lane/%.png: flow/picture.tcl flow/acl_lane/picture.tcl
	@mkdir -p $(dir $@)
	FLOW_LEFS='$(LANE_LEFS)' PICTURE_DEF=$(LANE)/$*.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	$(call picture_run,flow/acl_lane/picture.tcl,$(@:.png=.log)) || { tail -20 $(@:.png=.log); exit 1; }

# Cell counts over the accepted ingress depths
lane-counts:
	for depth in 4 8 12; do \
		$(MAKE) --no-print-directory LANE=build/acl_lane/depth$$depth LANE_PARAMETERS=INGRESS_DEPTH=$$depth \
			build/acl_lane/depth$$depth/1_synth.v || exit 1; \
		grep -H "cells$$" build/acl_lane/depth$$depth/reports/1_synth.cells | head -1; \
	done

# The path that CI runs
lane-ci: lane-place lane-equivalence lane-early lane-check
include flow/acl_top/top.mk
