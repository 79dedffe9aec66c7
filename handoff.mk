# Hand-off of both levels to chip integration, one folder a level, from the
# final databases of a sign-off build, whose folder HANDOFF_FROM names

HANDOFF_FROM   ?= build
HANDOFF        ?= build/handoff
HANDOFF_WORK   ?= build/handoff-work
HANDOFF_MODES  := func shift capture bist tap
FROM_LANE      := $(HANDOFF_FROM)/acl_lane
FROM_TOP       := $(HANDOFF_FROM)/acl_top
OUT_LANE       := $(HANDOFF)/acl_lane
OUT_TOP        := $(HANDOFF)/acl_top

# Timing views at all three corners; parasitics and constraints at the slow
# and fast corners of sign-off. The top's views are written a mode apiece,
# because each mode's case analysis removes arcs that the others keep.
mode_corners   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(1),$(mode)_$(corner)))
mode_of        = $(word 1,$(subst _, ,$(1)))
corner_of      = $(word 2,$(subst _, ,$(1)))
LANE_HANDOFF   := acl_lane.gds acl_lane.lef acl_lane.v $(foreach corner,slow typ fast,acl_lane_$(corner).lib) \
	$(foreach corner,slow fast,acl_lane_$(corner).spef) $(foreach view,$(call mode_corners,slow fast),acl_lane_$(view).sdc) \
	scan_chains.tsv
TOP_HANDOFF    := acl_top.gds acl_top.lef acl_top.v $(foreach view,$(call mode_corners,slow typ fast),acl_top_$(view).lib) \
	$(foreach corner,slow fast,acl_top_$(corner).spef) $(foreach view,$(call mode_corners,slow fast),acl_top_$(view).sdc) \
	scan_chains.tsv

.PHONY: handoff
handoff: $(OUT_LANE)/manifest.tsv $(OUT_TOP)/manifest.tsv
	@echo "handoff: $(words $(LANE_HANDOFF)) files in $(OUT_LANE), $(words $(TOP_HANDOFF)) in $(OUT_TOP)"

# Every file with its hash and the commit that built it, rewritten each run
$(OUT_LANE)/manifest.tsv: $(addprefix $(OUT_LANE)/,$(LANE_HANDOFF)) flow/handoff/manifest.sh FORCE
	flow/handoff/manifest.sh write $(OUT_LANE) acl_lane $(HANDOFF_FROM) $(LANE_HANDOFF)

$(OUT_TOP)/manifest.tsv: $(addprefix $(OUT_TOP)/,$(TOP_HANDOFF)) flow/handoff/manifest.sh FORCE
	flow/handoff/manifest.sh write $(OUT_TOP) acl_top $(HANDOFF_FROM) $(TOP_HANDOFF)

# ----------------------------------------------------------------------------
# acl_lane: layout, abstract and timing views as the top reads them

$(OUT_LANE)/acl_lane.gds: $(FROM_LANE)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(OUT_LANE)/acl_lane.v: $(FROM_LANE)/final.def
	@mkdir -p $(dir $@)
	cp $(FROM_LANE)/final.v $@

$(OUT_LANE)/acl_lane_slow.spef $(OUT_LANE)/acl_lane_fast.spef: $(OUT_LANE)/acl_lane_%.spef: $(FROM_LANE)/final.def
	@mkdir -p $(dir $@)
	cp $(FROM_LANE)/final.$*.spef $@

$(OUT_LANE)/acl_lane.lef: $(FROM_LANE)/acl_lane.lef
	@mkdir -p $(dir $@)
	cp $< $@

$(OUT_LANE)/acl_lane_slow.lib $(OUT_LANE)/acl_lane_typ.lib $(OUT_LANE)/acl_lane_fast.lib: $(OUT_LANE)/acl_lane_%.lib: $(FROM_LANE)/acl_lane_%.lib
	@mkdir -p $(dir $@)
	cp $< $@

# Constraints of each mode and corner, as read on the final netlist
LANE_SDC_FILES := $(foreach view,$(call mode_corners,slow fast),$(OUT_LANE)/acl_lane_$(view).sdc)
$(LANE_SDC_FILES): $(OUT_LANE)/acl_lane_%.sdc: $(OUT_LANE)/acl_lane.v $(OUT_LANE)/acl_lane_slow.spef $(OUT_LANE)/acl_lane_fast.spef \
		flow/handoff/views.tcl flow/handoff/ports.tcl $(LANE_CONSTRAINTS) constraints/acl_lane/shift.sdc constraints/acl_lane/tap.sdc
	@mkdir -p $(HANDOFF_WORK)/acl_lane
	FLOW_LEFS='$(LANE_LEFS)' FLOW_LIBS='$(call lane_libs_at,$(call corner_of,$*))' FLOW_DESIGN=acl_lane \
	FLOW_NETLIST=$(OUT_LANE)/acl_lane.v FLOW_SPEF=$(OUT_LANE)/acl_lane_$(call corner_of,$*).spef \
	FLOW_SDC=constraints/acl_lane/$(call mode_of,$*).sdc VIEW_SDC=$@ VIEW_PORTS=$(HANDOFF_WORK)/acl_lane/$*.ports.tsv \
	$(call layout_run,$(HANDOFF_WORK)/acl_lane/sdc_$*,flow/handoff/views.tcl) || { tail -20 $(HANDOFF_WORK)/acl_lane/sdc_$*.log; exit 1; }

# Chain order of the lane's own four chains, traced and shifted through
$(OUT_LANE)/scan_chains.tsv: $(FROM_LANE)/final.def tests/scan/run.sh tests/scan/chains.py tests/scan/acl_scan_tb.sv
	@mkdir -p $(dir $@)
	SCAN_CPUS=$(CPUS) SCAN_THREADS=$(THREADS) tests/scan/run.sh --lane $(FROM_LANE)/final.v --name handoff_lane
	cp build/tests/scan/handoff_lane/scan_chains.tsv $@

# ----------------------------------------------------------------------------
# acl_top: the lanes inside as the lane's views above

handoff_top_libs = $(CELL_LIB_$(1)) $(KIT_SRAMS)/lib/$(TOP_SRAM)_$(SRAM_CORNER_$(1)).lib $(OUT_LANE)/acl_lane_$(1).lib
handoff_top_lefs = $(CELL_LEFS) $(KIT_SRAMS)/lef/$(TOP_SRAM).lef $(OUT_LANE)/acl_lane.lef
# The typical corner's wires are the nominal extraction
handoff_top_spef = $(if $(filter typ,$(1)),$(FROM_TOP)/final.spef,$(OUT_TOP)/acl_top_$(1).spef)
handoff_top_env  = FLOW_LEFS='$(call handoff_top_lefs)' FLOW_DESIGN=acl_top FLOW_NETLIST=$(OUT_TOP)/acl_top.v

$(OUT_TOP)/acl_top.gds: $(FROM_TOP)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(OUT_TOP)/acl_top.v: $(FROM_TOP)/final.def
	@mkdir -p $(dir $@)
	cp $(FROM_TOP)/final.v $@

$(OUT_TOP)/acl_top_slow.spef $(OUT_TOP)/acl_top_fast.spef: $(OUT_TOP)/acl_top_%.spef: $(FROM_TOP)/final.def
	@mkdir -p $(dir $@)
	cp $(FROM_TOP)/final.$*.spef $@

# Abstract: the chip places the top as one hard block, so every layer that
# the top uses is blocked over the whole die
$(OUT_TOP)/acl_top.lef: LAYOUT_ALLOW := $(ALLOW_CASE_AT_BLOCKS)
$(OUT_TOP)/acl_top.lef: $(FROM_TOP)/final.def $(OUT_TOP)/acl_top_slow.spef $(OUT_LANE)/acl_lane.lef $(OUT_LANE)/acl_lane_slow.lib \
		flow/handoff/views.tcl
	@mkdir -p $(HANDOFF_WORK)/acl_top
	$(handoff_top_env) FLOW_LIBS='$(call handoff_top_libs,slow)' FLOW_INPUT=$(FROM_TOP)/final.odb \
	FLOW_SPEF=$(OUT_TOP)/acl_top_slow.spef FLOW_SDC=constraints/acl_top/func.sdc VIEW_LEF=$@ \
	$(call layout_run,$(HANDOFF_WORK)/acl_top/lef,flow/handoff/views.tcl) || { tail -20 $(HANDOFF_WORK)/acl_top/lef.log; exit 1; }

# Timing view of each mode at each corner, without port drivers
TOP_LIB_FILES := $(foreach view,$(call mode_corners,slow typ fast),$(OUT_TOP)/acl_top_$(view).lib)
$(TOP_LIB_FILES): LAYOUT_ALLOW := $(ALLOW_CASE_AT_BLOCKS),$(ALLOW_VIEW_EXCEPTIONS)
$(TOP_LIB_FILES): $(OUT_TOP)/acl_top_%.lib: $(OUT_TOP)/acl_top.v $(OUT_TOP)/acl_top_slow.spef $(OUT_TOP)/acl_top_fast.spef \
		$(foreach corner,slow typ fast,$(OUT_LANE)/acl_lane_$(corner).lib) flow/handoff/views.tcl $(TOP_SDC_FILES)
	@mkdir -p $(HANDOFF_WORK)/acl_top
	$(handoff_top_env) FLOW_LIBS='$(call handoff_top_libs,$(call corner_of,$*))' \
	FLOW_SPEF=$(call handoff_top_spef,$(call corner_of,$*)) FLOW_SDC=constraints/acl_top/$(call mode_of,$*).sdc VIEW_LIB=$@ \
	$(call layout_run,$(HANDOFF_WORK)/acl_top/lib_$*,flow/handoff/views.tcl) || { tail -20 $(HANDOFF_WORK)/acl_top/lib_$*.log; exit 1; }

# Constraints of each mode and corner, as read on the final netlist
TOP_SDC_HANDOFF := $(foreach view,$(call mode_corners,slow fast),$(OUT_TOP)/acl_top_$(view).sdc)
$(TOP_SDC_HANDOFF): LAYOUT_ALLOW := $(ALLOW_CASE_AT_BLOCKS)
$(TOP_SDC_HANDOFF): $(OUT_TOP)/acl_top_%.sdc: $(OUT_TOP)/acl_top.v $(OUT_TOP)/acl_top_slow.spef $(OUT_TOP)/acl_top_fast.spef \
		$(OUT_LANE)/acl_lane_slow.lib $(OUT_LANE)/acl_lane_fast.lib flow/handoff/views.tcl flow/handoff/ports.tcl $(TOP_SDC_FILES)
	@mkdir -p $(HANDOFF_WORK)/acl_top
	$(handoff_top_env) FLOW_LIBS='$(call handoff_top_libs,$(call corner_of,$*))' \
	FLOW_SPEF=$(call handoff_top_spef,$(call corner_of,$*)) FLOW_SDC=constraints/acl_top/$(call mode_of,$*).sdc \
	VIEW_SDC=$@ VIEW_PORTS=$(HANDOFF_WORK)/acl_top/$*.ports.tsv \
	$(call layout_run,$(HANDOFF_WORK)/acl_top/sdc_$*,flow/handoff/views.tcl) || { tail -20 $(HANDOFF_WORK)/acl_top/sdc_$*.log; exit 1; }

# Chain order of the sixteen chains through the top and its lanes, traced and
# shifted through on both levels' final netlists
$(OUT_TOP)/scan_chains.tsv: $(FROM_LANE)/final.def $(FROM_TOP)/final.def tests/scan/run.sh tests/scan/chains.py tests/scan/acl_scan_tb.sv
	@mkdir -p $(dir $@)
	SCAN_CPUS=$(CPUS) SCAN_THREADS=$(THREADS) tests/scan/run.sh --lane $(FROM_LANE)/final.v --top $(FROM_TOP)/final.v --name handoff_flat
	cp build/tests/scan/handoff_flat/scan_chains.tsv $@

