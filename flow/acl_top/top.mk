# Stages of acl_top, read by flow.mk after the lane's. The lanes enter as
# black boxes, by the abstract and timing view that the lane flow writes.

TOP           := build/acl_top
TOP_REPORTS   := $(TOP)/reports
# RTL of the top in a source tree, as lane_rtl_in
top_rtl_in     = $(wildcard $(1)rtl/acl_pkg.sv $(1)rtl/lane/acl_lane_pkg.sv) $(sort $(wildcard $(1)rtl/common/*.sv)) \
	$(sort $(wildcard $(1)rtl/top/*_pkg.sv)) \
	$(filter-out %_pkg.sv,$(sort $(wildcard $(1)rtl/top/*.sv)))
TOP_RTL       ?= $(call top_rtl_in,)
TOP_SDC       ?= constraints/acl_top/func.sdc
# Placement and later stages time all five modes, each SDC a mode
TOP_MODE_SDCS := $(foreach mode,func shift capture bist tap,constraints/acl_top/$(mode).sdc)
TOP_SDC_FILES := constraints/core_clock.sdc $(sort $(wildcard constraints/acl_top/*.sdc))

# The two-port memory is in the kit, not in the flow's platform
TOP_SRAM      := RM_IHPSG13_2P_256x32_c2_bm_bist
LANE_ABSTRACT ?= $(LANE)/acl_lane.lef
LANE_TIMING   ?= $(LANE)/acl_lane_slow.lib

TOP_LEFS      := $(CELL_LEFS) $(KIT_SRAMS)/lef/$(TOP_SRAM).lef $(LANE_ABSTRACT)
TOP_LIBS      := $(CELL_SLOW) $(KIT_SRAMS)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(LANE_TIMING)
# The wrappers of the lane's memories are read along with the rest of rtl/common
LANE_FAST     ?= $(LANE)/acl_lane_fast.lib
CELL_FAST     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TOP_FAST_LIBS := $(CELL_FAST) $(KIT_SRAMS)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(LANE_FAST)
TOP_SYNTH_LIBS := $(TOP_LIBS) $(foreach m,$(LANE_SRAMS),$(call sram_slow,$(m)))
TOP_SCRIPTS   := $(wildcard flow/common/*.tcl) flow/acl_top/setup.tcl $(LAYOUT_HOOKS)

# The lanes' timing views keep their functional and shift arcs alike, so the
# top's case analysis on test_mode and scan_en stops at the lane pins. That
# leaves more arcs timed inside a lane, never fewer, so the warning may pass.
$(TOP)/%: LAYOUT_ALLOW := $(ALLOW_CASE_AT_BLOCKS)
top-trial top-ir: LAYOUT_ALLOW := $(ALLOW_CASE_AT_BLOCKS)
# With both corners loaded, the second corner's views repeat the first's cells.
# Every scene names its own corner's views, so no delay comes from the wrong
# one. Each mode then has two scenes, and the constraints read again behind
# the tree name neither; they hold for the mode as a whole.
TOP_ROUTE_ALLOW := $(ALLOW_CASE_AT_BLOCKS),$(ALLOW_BLOCK_VIEWS_TWICE),$(ALLOW_TWO_CORNERS)
# The lanes' abstracts give their input pins no gate area, so the antenna
# check does not count them as gates. Diodes beside every lane pin stand in.
TOP_WIRES_ALLOW := $(TOP_ROUTE_ALLOW),$(ALLOW_BLOCK_NO_GATES),$(ALLOW_ROUTER_RULES)

top_env = FLOW_LEFS='$(TOP_LEFS)' FLOW_LIBS='$(TOP_LIBS)' FLOW_SDC='$(TOP_SDC)' \
	PLATFORM_DIR='$(PLATFORM_DIR)' FLOW_RESULTS='$(TOP)' FLOW_REPORTS='$(TOP_REPORTS)' \
	FLOW_HOOKS='$(LAYOUT_HOOKS)'

.PHONY: top-synth top-floorplan top-scan top-place top-trial top-ir top-picture

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/3_scan.odb
top-place: $(TOP)/4_place.odb

# Synthesis, lanes as black boxes
$(TOP)/hash/synth: lane-views FORCE
	$(call content_hash,$@,$(TOP_RTL) $(TOP_SDC_FILES) $(LANE_TIMING) tools/synth.tcl,$(SYNTH_DONT_USE) $(TOP_SYNTH_LIBS) $(TOP_LEFS))

$(TOP)/1_synth.v: $(TOP)/hash/synth
	@test -f "$(LANE_TIMING)" || { echo "synthesis of the top needs the lane's timing view $(LANE_TIMING)"; exit 1; }
	@mkdir -p $(TOP_REPORTS)
	rm -rf $(TOP)/synth_stages
	SYNTH_TOP=acl_top SYNTH_FILES='$(TOP_RTL)' \
	SYNTH_SDC='$(TOP_SDC)' SYNTH_SDC_DIR='$(SDC_HELPERS) constraints' SYNTH_LIBS='$(TOP_SYNTH_LIBS)' SYNTH_LEFS='$(CELL_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE='$(CLOCK_GATE)' THREADS=$(THREADS) \
	SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(TOP)/synth_stages SYNTH_COUNTS=$(TOP_REPORTS)/1_synth.cells \
	$(call synth_run,$(TOP)/1_synth) || { tail -30 $(TOP)/1_synth.log; exit 1; }
	mv $@.tmp $@

# Floorplan, pins and power grid
$(TOP)/hash/floorplan: $(TOP)/1_synth.v FORCE
	$(call content_hash,$@,$< $(TOP_SCRIPTS) flow/acl_top/floorplan.tcl flow/acl_top/pdn.tcl flow/handoff/released/acl_top.lef.shape $(LANE_ABSTRACT) $(TOP_SDC_FILES),$(TOP_LEFS) $(TOP_LIBS))

$(TOP)/2_floorplan.odb: $(TOP)/hash/floorplan
	@mkdir -p $(TOP_REPORTS)
	$(top_env) FLOW_NETLIST=$(TOP)/1_synth.v \
	$(call layout_run,$(TOP)/2_floorplan,flow/acl_top/floorplan.tcl) || { tail -30 $(TOP)/2_floorplan.log; exit 1; }

# Scan flops
$(TOP)/hash/scan: $(TOP)/2_floorplan.odb FORCE
	$(call content_hash,$@,$(TOP)/2_floorplan.def $(TOP_SCRIPTS) flow/acl_top/scan.tcl flow/scan/swap.tcl $(TOP_SDC_FILES),)

$(TOP)/3_scan.odb: $(TOP)/hash/scan
	$(top_env) FLOW_INPUT=$(TOP)/2_floorplan.odb \
	$(call layout_run,$(TOP)/3_scan,flow/acl_top/scan.tcl) || { tail -30 $(TOP)/3_scan.log; exit 1; }

# Placement and scan segments
$(TOP)/hash/place: $(TOP)/3_scan.odb FORCE
	$(call content_hash,$@,$(TOP)/3_scan.def $(TOP_SCRIPTS) flow/acl_top/place.tcl flow/acl_top/spares.tcl flow/acl_top/reset_tree.tcl flow/acl_top/stitch.tcl flow/acl_top/check_chains.tcl \
		flow/acl_top/report.tcl flow/scan/stitch.tcl $(TOP_SDC_FILES),)

$(TOP)/4_place.odb: $(TOP)/hash/place
	@mkdir -p $(TOP_REPORTS)
	$(top_env) FLOW_SDC='$(TOP_MODE_SDCS)' FLOW_INPUT=$(TOP)/3_scan.odb \
	$(call layout_run,$(TOP)/4_place,flow/acl_top/place.tcl) || { tail -30 $(TOP)/4_place.log; exit 1; }

# Equivalence of the synthesized netlist with the RTL: lanes and memories are
# compared at their pins, every reset is applied at the start
TOP_EQ := $(TOP)/equivalence
.PHONY: top-equivalence
top-equivalence: $(TOP)/1_synth.v
	rm -rf $(TOP_EQ) && mkdir -p $(TOP_EQ)/in
	cp -r $(TOP)/synth_stages $(TOP_EQ)/in/stages
	cp $(TOP)/1_synth.v $(TOP_EQ)/in/placed.v
	$(call equiv_reference,acl_top,$(TOP_SYNTH_LIBS),,,$(TOP_EQ)/in/reference.v,$(TOP_RTL)) \
		> $(TOP_EQ)/reference.log 2>&1 || { tail -20 $(TOP_EQ)/reference.log; exit 1; }
	sed -e 's|@TOP@|acl_top|g' -e "s|@LIBS@|$(call yaml_list,$(abspath $(TOP_SYNTH_LIBS)))|" -e 's|@CLOCKS@|clk, hclk, tck|' \
		-e 's|@CONSTANTS@||' -e 's|@RESET@|rst_n: 0, hresetn: 0, trst_n: 0|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(TOP_EQ)/job.yaml
	cat $(EQUIV_JOB_CLOCKS) >> $(TOP_EQ)/job.yaml
	($(call equiv_run,$(realpath $(TOP))/equivalence,job.yaml)) > $(TOP_EQ)/equivalence.log 2>&1; \
		status=$$?; tail -3 $(TOP_EQ)/equivalence.log; exit $$status

# Trial global route of the placement, outside the CI path
top-trial: $(TOP)/4_place.odb
	$(top_env) FLOW_SDC='$(TOP_MODE_SDCS)' FLOW_INPUT=$(TOP)/4_place.odb \
	$(call layout_run,$(TOP)/4_trial,flow/acl_top/trial_route.tcl) || { tail -30 $(TOP)/4_trial.log; exit 1; }
	cat $(TOP_REPORTS)/4_trial.parts

# Pictures of the placed and the routed top, the routed one for the README
top-picture: $(PICTURES)/acl_top/4_place.png $(PICTURES)/acl_top/final.png

$(PICTURES)/acl_top/4_place.png: $(TOP)/4_place.odb
$(PICTURES)/acl_top/final.png: $(TOP)/final.def
$(PICTURES)/acl_top/%.png: flow/picture.tcl flow/acl_top/picture.tcl
	@mkdir -p $(dir $@)
	FLOW_LEFS='$(TOP_LEFS)' PICTURE_DEF=$(TOP)/$*.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	$(call picture_run,flow/acl_top/picture.tcl,$(@:.png=.log)) || { tail -20 $(@:.png=.log); exit 1; }

# IR drop at the taps, an estimate until the workload and the lanes' power exist
LANE_POWER_MW ?= 30
top-ir: $(TOP)/4_place.odb
	$(top_env) FLOW_INPUT=$(TOP)/4_place.odb LANE_POWER_MW=$(LANE_POWER_MW) \
	$(call layout_run,$(TOP)/5_ir,flow/acl_top/ir.tcl) || { tail -30 $(TOP)/5_ir.log; exit 1; }
	grep -A9 "IR report" $(TOP)/5_ir.log | grep -E "Net|Worstcase IR|Percentage"

# Slack of a stage in all five modes at both corners
MODES_STAGE   ?= 4_place
top-modes: LAYOUT_ALLOW := $(TOP_ROUTE_ALLOW)
top-modes: $(TOP)/$(MODES_STAGE).odb
	$(top_env) FLOW_SDC='$(TOP_MODE_SDCS)' FLOW_FAST_LIBS='$(TOP_FAST_LIBS)' FLOW_INPUT=$< FLOW_STAGE=$(MODES_STAGE) \
	FLOW_CLOCK_TREE=$(if $(filter 4_place,$(MODES_STAGE)),0,1) \
	$(call layout_run,$(TOP)/$(MODES_STAGE)_modes,flow/acl_top/modes.tcl) || { tail -30 $(TOP)/$(MODES_STAGE)_modes.log; exit 1; }
	cat $(TOP_REPORTS)/$(MODES_STAGE).modes

# ----------------------------------------------------------------------------
# Clock tree, routing and hand-off, all five modes at both corners

top_corners_env = FLOW_SDC='$(TOP_MODE_SDCS)' FLOW_FAST_LIBS='$(TOP_FAST_LIBS)' FLOW_CLOCK_TREE=1
.PHONY: top-cts top-groute top-route top-reroute top-eco top-final

top-cts: $(TOP)/5_cts.odb

# Bound on the tree's skew, in ns, that keeps the registers on port paths near
# their mean arrival
TOP_CTS_MAX_SKEW := 0.25

$(TOP)/hash/cts: $(TOP)/4_place.odb FORCE
	$(call content_hash,$@,$(TOP)/4_place.def $(TOP_SCRIPTS) flow/acl_top/cts.tcl flow/acl_top/clocks.tcl flow/acl_top/check_chains.tcl $(TOP_SDC_FILES) $(LANE_FAST),$(call cts_options,$(TOP_CTS_MAX_SKEW)))

$(TOP)/5_cts.odb: LAYOUT_ALLOW := $(TOP_ROUTE_ALLOW)
$(TOP)/5_cts.odb: $(TOP)/hash/cts
	$(top_env) $(top_corners_env) FLOW_CLOCK_TREE=0 FLOW_INPUT=$(TOP)/4_place.odb \
	FLOW_CTS_OPTIONS='$(call cts_options,$(TOP_CTS_MAX_SKEW))' \
	$(call layout_run,$(TOP)/5_cts,flow/acl_top/cts.tcl) || { tail -30 $(TOP)/5_cts.log; exit 1; }
	cat $(TOP_REPORTS)/5_cts.modes $(TOP_REPORTS)/5_cts.clocks

# Global route with its repairs, antenna diodes and filler cells
top-groute: $(TOP)/6_groute.odb

$(TOP)/hash/groute: $(TOP)/5_cts.odb FORCE
	$(call content_hash,$@,$(TOP)/5_cts.def $(TOP_SCRIPTS) flow/acl_top/groute.tcl flow/acl_top/edge_inputs.tcl flow/acl_top/congestion.tcl \
		flow/acl_top/clocks.tcl flow/acl_top/check_chains.tcl $(TOP_SDC_FILES),)

$(TOP)/6_groute.odb: LAYOUT_ALLOW := $(TOP_WIRES_ALLOW)
$(TOP)/6_groute.odb: $(TOP)/hash/groute
	$(top_env) $(top_corners_env) FLOW_INPUT=$(TOP)/5_cts.odb \
	$(call layout_run,$(TOP)/6_groute,flow/acl_top/groute.tcl) || { tail -30 $(TOP)/6_groute.log; exit 1; }
	cat $(TOP_REPORTS)/6_groute_before_repair.parts $(TOP_REPORTS)/6_groute.parts $(TOP_REPORTS)/6_groute.modes

# Detailed route, in up to two calls of the router. Each call takes the
# router's full 64 iterations: only then does it make its last try at the
# die's edge, where the frame bus's pins crowd and a route bounded at 16
# iterations twice kept 40 to 225 violations.
top-route: $(TOP)/7_route.odb
TOP_ROUTE_ITERATIONS := 64

$(TOP)/hash/route: $(TOP)/6_groute.odb FORCE
	$(call content_hash,$@,$(TOP)/6_groute.def $(TOP_SCRIPTS) flow/acl_top/route.tcl flow/acl_top/groute.tcl flow/acl_top/edge_inputs.tcl flow/acl_top/clocks.tcl $(TOP_SDC_FILES),$(TOP_ROUTE_ITERATIONS))

$(TOP)/7_route.odb: LAYOUT_ALLOW := $(TOP_WIRES_ALLOW)
$(TOP)/7_route.odb: $(TOP)/hash/route
	$(top_env) $(top_corners_env) FLOW_INPUT=$(TOP)/6_groute.odb FLOW_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	$(call layout_run,$(TOP)/7_route,flow/acl_top/route.tcl) || { tail -30 $(TOP)/7_route.log; exit 1; }

# Antenna repair on the routed wires, and extraction
top-reroute: $(TOP)/8_reroute.odb

$(TOP)/hash/reroute: $(TOP)/7_route.odb FORCE
	$(call content_hash,$@,$(TOP)/7_route.def $(TOP_SCRIPTS) flow/acl_top/reroute.tcl flow/acl_top/edge_inputs.tcl flow/acl_top/clocks.tcl $(TOP_SDC_FILES),$(TOP_ROUTE_ITERATIONS))

$(TOP)/8_reroute.odb: LAYOUT_ALLOW := $(TOP_WIRES_ALLOW)
$(TOP)/8_reroute.odb: $(TOP)/hash/reroute
	$(top_env) $(top_corners_env) FLOW_INPUT=$(TOP)/7_route.odb FLOW_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	$(call layout_run,$(TOP)/8_reroute,flow/acl_top/reroute.tcl) || { tail -30 $(TOP)/8_reroute.log; exit 1; }
	cat $(TOP_REPORTS)/8_reroute.modes $(TOP_REPORTS)/8_reroute.clocks

# ECO on the extracted wires at each scene's corner
top-eco: $(TOP)/9_eco.odb

$(TOP)/hash/eco: $(TOP)/8_reroute.odb FORCE
	$(call content_hash,$@,$(TOP)/8_reroute.def $(TOP)/8_reroute.spef $(TOP_SCRIPTS) flow/acl_top/eco.tcl flow/acl_top/wires.tcl \
		flow/acl_top/clocks.tcl $(TOP_SDC_FILES),$(TOP_ROUTE_ITERATIONS))

$(TOP)/9_eco.odb: LAYOUT_ALLOW := $(TOP_WIRES_ALLOW)
$(TOP)/9_eco.odb: $(TOP)/hash/eco
	$(top_env) $(top_corners_env) FLOW_INPUT=$(TOP)/8_reroute.odb ECO_SPEF=$(TOP)/8_reroute.spef \
	FLOW_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	$(call layout_run,$(TOP)/9_eco,flow/acl_top/eco.tcl) || { tail -30 $(TOP)/9_eco.log; exit 1; }
	cat $(TOP_REPORTS)/9_eco_before.modes $(TOP_REPORTS)/9_eco.modes

# Hand-off: database, DEF, netlist, parasitics and the GDS with the lanes' own
TOP_CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(KIT_SRAMS)/gds/$(TOP_SRAM).gds $(LANE)/final.gds
TOP_GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The ECO's result is the routed design
TOP_ROUTED ?= $(TOP)/9_eco.odb

# The final stage times the top on the lanes' views, which a change in metal
# inside the lane changes under an unchanged top
$(TOP)/hash/final: $(TOP_ROUTED) FORCE
	$(call content_hash,$@,$(TOP_ROUTED:.odb=.def) $(TOP_SCRIPTS) flow/acl_top/final.tcl flow/acl_top/check_chains.tcl flow/acl_top/wires.tcl \
		$(TOP_SDC_FILES) $(LANE_TIMING) $(LANE_FAST),)

$(TOP)/final.def: LAYOUT_ALLOW := $(TOP_WIRES_ALLOW)
$(TOP)/final.def: $(TOP)/hash/final
	$(top_env) $(top_corners_env) FLOW_INPUT=$(TOP_ROUTED) \
	$(call layout_run,$(TOP)/final,flow/acl_top/final.tcl) || { tail -30 $(TOP)/final.log; exit 1; }

$(TOP)/final.gds: $(TOP)/final.def $(LANE)/final.gds flow/common/merge_gds.py
	$(PINNED) klayout -zz -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs='$(TOP_LEFS)' -rd in_def=$< -rd top=acl_top \
		-rd cells='$(TOP_CELL_GDS)' -rd allow_empty='$(TOP_GDS_EMPTY)' -rd blocks=acl_lane -rd out=$(TOP)/final.tmp.gds \
		-r flow/common/merge_gds.py > $(TOP)/final_gds.log 2>&1 || { tail -20 $(TOP)/final_gds.log; exit 1; }
	mv $(TOP)/final.tmp.gds $@

top-final: $(TOP)/final.gds
