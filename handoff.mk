# Hand-off of both levels to chip integration, one folder a level, from the
# final databases of a sign-off build. HANDOFF_FROM names that build's folder,
# and HANDOFF_FLAT its flat timing, which 'make handoff-check' holds the top's
# timing views to.

HANDOFF_FROM   ?= build
HANDOFF_FLAT   ?= $(HANDOFF_FROM)/signoff/flat
HANDOFF        ?= build/handoff
HANDOFF_WORK   ?= build/handoff-work
HANDOFF_CHECK  ?= build/handoff-check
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

.PHONY: handoff handoff-check handoff-self-test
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

# ----------------------------------------------------------------------------
# Read-back of the hand-off in fresh sessions. Every file as its manifest
# lists it; every constraint file plain SDC; the top's GDS with the lane's
# layout in it; each abstract's outline, pins and obstructions as released in
# 1.0; each level's netlist linked to the kit's and the lanes' views,
# with its parasitics and each mode's constraints giving every port the slack
# that the writing session gave it; and each of the top's timing views, alone
# in a wrapper with the port budgets, within 20 ps of flat timing at each
# interface. Flat timing's budgets count from its own reference registers.

HANDOFF_LIMIT   := 0.020
CHECK_LANE      := $(HANDOFF_CHECK)/acl_lane
CHECK_TOP       := $(HANDOFF_CHECK)/acl_top
HANDOFF_SDCS    := $(foreach view,$(call mode_corners,slow fast),$(OUT_LANE)/acl_lane_$(view).sdc $(OUT_TOP)/acl_top_$(view).sdc)
READBACK_LANE   := $(foreach view,$(call mode_corners,slow fast),$(CHECK_LANE)/readback_$(view).tsv)
READBACK_TOP    := $(foreach view,$(call mode_corners,slow fast),$(CHECK_TOP)/readback_$(view).tsv)
VIEWS_TOP       := $(foreach view,$(call mode_corners,slow fast),$(CHECK_TOP)/views_$(view).tsv)
PINS_CHECKED    := $(foreach view,$(call mode_corners,typ),$(CHECK_TOP)/pins_$(view).txt) \
	$(foreach corner,slow typ fast,$(CHECK_LANE)/pins_$(corner).txt)
HANDOFF_RESULTS := $(HANDOFF_CHECK)/files.txt $(HANDOFF_CHECK)/constraints.txt $(HANDOFF_CHECK)/gds.txt \
	$(HANDOFF_CHECK)/abstract.txt $(HANDOFF_CHECK)/scan.txt $(READBACK_LANE) $(READBACK_TOP) $(PINS_CHECKED) $(VIEWS_TOP)

handoff-check: $(HANDOFF_RESULTS)
	@{ head -1 $(firstword $(VIEWS_TOP)); for table in $(VIEWS_TOP); do tail -n +2 $$table; done; } > $(HANDOFF_CHECK)/comparison.tsv
	@echo "HANDOFF CHECK PASS: $(words $(HANDOFF_RESULTS)) checks, the views' comparison in $(HANDOFF_CHECK)/comparison.tsv"

# Files, constraints, layout and chain order
$(HANDOFF_CHECK)/files.txt: FORCE
	@mkdir -p $(dir $@)
	flow/handoff/manifest.sh check $(OUT_LANE) acl_lane $(HANDOFF_FROM) $(LANE_HANDOFF) > $@.tmp || { cat $@.tmp; exit 1; }
	flow/handoff/manifest.sh check $(OUT_TOP) acl_top $(HANDOFF_FROM) $(TOP_HANDOFF) >> $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@ && cat $@

$(HANDOFF_CHECK)/constraints.txt: $(HANDOFF_SDCS) flow/handoff/constraints.tcl
	@mkdir -p $(dir $@)
	tclsh flow/handoff/constraints.tcl check $(HANDOFF_SDCS) > $@.tmp || { grep -v PASS $@.tmp; exit 1; }
	mv $@.tmp $@ && echo "constraints: $(words $(HANDOFF_SDCS)) files of plain SDC"

$(HANDOFF_CHECK)/gds.txt: $(OUT_LANE)/acl_lane.gds $(OUT_TOP)/acl_top.gds flow/handoff/gds_check.py
	@mkdir -p $(dir $@)
	$(PINNED) klayout -zz -rd gds=$(OUT_LANE)/acl_lane.gds -rd top=acl_lane -r flow/handoff/gds_check.py > $@.tmp || { cat $@.tmp; exit 1; }
	$(PINNED) klayout -zz -rd gds=$(OUT_TOP)/acl_top.gds -rd top=acl_top -rd block=acl_lane -rd block_gds=$(OUT_LANE)/acl_lane.gds \
		-rd copies=4 -r flow/handoff/gds_check.py >> $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@ && cat $@

# Outline, pins and obstructions of each abstract against release 1.0's.
# Both levels are compared before the step fails.
ABSTRACT_RELEASED := flow/handoff/released
$(HANDOFF_CHECK)/abstract.txt: $(OUT_LANE)/acl_lane.lef $(OUT_TOP)/acl_top.lef FORCE
	@mkdir -p $(dir $@)
	@status=0; for level in acl_lane acl_top; do \
		python3 flow/handoff/abstract.py compare $(ABSTRACT_RELEASED)/$$level.lef.shape $(HANDOFF)/$$level/$$level.lef || status=1; \
	done > $@.tmp; cat $@.tmp; [ $$status -eq 0 ] && mv $@.tmp $@

# Sixteen chains through the top and four in the lane, each with flops
$(HANDOFF_CHECK)/scan.txt: $(OUT_LANE)/scan_chains.tsv $(OUT_TOP)/scan_chains.tsv
	@mkdir -p $(dir $@)
	@for pair in acl_lane:4 acl_top:16; do \
		level=$${pair%:*}; expected=$${pair#*:}; file=$(HANDOFF)/$$level/scan_chains.tsv; \
		grep -q '^# Generated by tests/scan/chains.py' $$file || { echo "SCAN FAIL $$level: $$file was not written by the trace"; exit 1; }; \
		chains=$$(awk -F'\t' '!/^#/ && $$3 == "flop" { flops[$$1]++ } END { for (chain in flops) count++; print count + 0 }' $$file); \
		[ "$$chains" = "$$expected" ] || { echo "SCAN FAIL $$level: $$chains chains with flops, $$expected expected"; exit 1; }; \
		echo "SCAN PASS $$level: $$chains chains"; \
	done > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@ && cat $@

# Netlist, parasitics and constraints of each level, read back
$(READBACK_LANE): $(CHECK_LANE)/readback_%.tsv: $(OUT_LANE)/acl_lane_%.sdc $(OUT_LANE)/acl_lane.v \
		$(OUT_LANE)/acl_lane_slow.spef $(OUT_LANE)/acl_lane_fast.spef flow/handoff/readback.tcl flow/handoff/compare.tcl
	@mkdir -p $(dir $@)
	FLOW_LEFS='$(LANE_LEFS)' FLOW_LIBS='$(call lane_libs_at,$(call corner_of,$*))' FLOW_DESIGN=acl_lane \
	FLOW_NETLIST=$(OUT_LANE)/acl_lane.v FLOW_SPEF=$(OUT_LANE)/acl_lane_$(call corner_of,$*).spef FLOW_SDC=$< \
	CHECK_PORTS=$(CHECK_LANE)/readback_$*.ports.tsv \
	$(call layout_run,$(CHECK_LANE)/readback_$*,flow/handoff/readback.tcl) || { tail -5 $(CHECK_LANE)/readback_$*.log; exit 1; }
	tclsh flow/handoff/compare.tcl $(HANDOFF_WORK)/acl_lane/$*.ports.tsv $(CHECK_LANE)/readback_$*.ports.tsv 0.001 ports \
		"acl_lane $(call mode_of,$*) $(call corner_of,$*) read back" $@.tmp
	mv $@.tmp $@

$(READBACK_TOP): LAYOUT_ALLOW := $(ALLOW_CASE_AT_BLOCKS)
$(READBACK_TOP): $(CHECK_TOP)/readback_%.tsv: $(OUT_TOP)/acl_top_%.sdc $(OUT_TOP)/acl_top.v \
		$(OUT_TOP)/acl_top_slow.spef $(OUT_TOP)/acl_top_fast.spef $(OUT_LANE)/acl_lane.lef \
		$(OUT_LANE)/acl_lane_slow.lib $(OUT_LANE)/acl_lane_fast.lib flow/handoff/readback.tcl flow/handoff/compare.tcl
	@mkdir -p $(dir $@)
	$(handoff_top_env) FLOW_LIBS='$(call handoff_top_libs,$(call corner_of,$*))' \
	FLOW_SPEF=$(OUT_TOP)/acl_top_$(call corner_of,$*).spef FLOW_SDC=$< CHECK_PORTS=$(CHECK_TOP)/readback_$*.ports.tsv \
	$(call layout_run,$(CHECK_TOP)/readback_$*,flow/handoff/readback.tcl) || { tail -5 $(CHECK_TOP)/readback_$*.log; exit 1; }
	tclsh flow/handoff/compare.tcl $(HANDOFF_WORK)/acl_top/$*.ports.tsv $(CHECK_TOP)/readback_$*.ports.tsv 0.001 ports \
		"acl_top $(call mode_of,$*) $(call corner_of,$*) read back" $@.tmp
	mv $@.tmp $@

# Each level placed as one block in a wrapper with its netlist's ports
$(CHECK_LANE)/wrapper.v: $(OUT_LANE)/acl_lane.v flow/handoff/wrapper.tcl
	@mkdir -p $(dir $@)
	tclsh flow/handoff/wrapper.tcl $< acl_lane acl_lane_chip $@

$(CHECK_TOP)/wrapper.v: $(OUT_TOP)/acl_top.v flow/handoff/wrapper.tcl
	@mkdir -p $(dir $@)
	tclsh flow/handoff/wrapper.tcl $< acl_top acl_top_chip $@

# Pins of the lane's views, and of the top's at the typical corner, which
# flat timing does not cover
$(CHECK_LANE)/pins_%.txt: $(CHECK_LANE)/wrapper.v $(OUT_LANE)/acl_lane.lef $(OUT_LANE)/acl_lane_%.lib flow/handoff/budgets.tcl
	FLOW_LEFS='$(CELL_LEFS) $(OUT_LANE)/acl_lane.lef' FLOW_LIBS='$(CELL_LIB_$*) $(OUT_LANE)/acl_lane_$*.lib' \
	CHECK_WRAPPER=$< CHECK_TOP=acl_lane_chip CHECK_LEVEL=acl_lane \
	$(call layout_run,$(CHECK_LANE)/pins_$*,flow/handoff/budgets.tcl) || { tail -5 $(CHECK_LANE)/pins_$*.log; exit 1; }
	grep -h '^pins:' $(CHECK_LANE)/pins_$*.log | sed 's/^/acl_lane $*: /' > $@ && cat $@

$(CHECK_TOP)/pins_%.txt: LAYOUT_ALLOW := $(ALLOW_VIEW_OPEN_PINS)
$(CHECK_TOP)/pins_%.txt: $(CHECK_TOP)/wrapper.v $(OUT_TOP)/acl_top.lef $(OUT_TOP)/acl_top_%.lib flow/handoff/budgets.tcl
	FLOW_LEFS='$(CELL_LEFS) $(OUT_TOP)/acl_top.lef' FLOW_LIBS='$(CELL_LIB_$(call corner_of,$*)) $(OUT_TOP)/acl_top_$*.lib' \
	CHECK_WRAPPER=$< CHECK_TOP=acl_top_chip CHECK_LEVEL=acl_top \
	$(call layout_run,$(CHECK_TOP)/pins_$*,flow/handoff/budgets.tcl) || { tail -5 $(CHECK_TOP)/pins_$*.log; exit 1; }
	grep -h '^pins:' $(CHECK_TOP)/pins_$*.log | sed 's/^/acl_top $*: /' > $@ && cat $@

# The top's timing view of each mode and corner against flat timing
$(VIEWS_TOP): LAYOUT_ALLOW := $(ALLOW_VIEW_OPEN_PINS)
$(VIEWS_TOP): $(CHECK_TOP)/views_%.tsv: $(OUT_TOP)/acl_top_%.sdc $(OUT_TOP)/acl_top_%.lib $(OUT_TOP)/acl_top.lef $(CHECK_TOP)/wrapper.v \
		flow/handoff/constraints.tcl flow/handoff/budgets.tcl flow/handoff/compare.tcl
	@test -f $(HANDOFF_FLAT)/timing/$*.ports.tsv -a -f $(HANDOFF_FLAT)/timing/$*.references.tsv \
		|| { echo "HANDOFF FAIL: no flat timing of $* in $(HANDOFF_FLAT)/timing"; exit 1; }
	tclsh flow/handoff/constraints.tcl boundary $< $(HANDOFF_FLAT)/timing/$*.references.tsv $(HANDOFF_FLAT)/timing/$*.ports.tsv \
		$(CHECK_TOP)/boundary_$*.sdc
	FLOW_LEFS='$(CELL_LEFS) $(OUT_TOP)/acl_top.lef' FLOW_LIBS='$(CELL_LIB_$(call corner_of,$*)) $(OUT_TOP)/acl_top_$*.lib' \
	CHECK_WRAPPER=$(CHECK_TOP)/wrapper.v CHECK_TOP=acl_top_chip CHECK_LEVEL=acl_top FLOW_SDC=$(CHECK_TOP)/boundary_$*.sdc \
	CHECK_PORTS=$(CHECK_TOP)/views_$*.ports.tsv \
	$(call layout_run,$(CHECK_TOP)/views_$*,flow/handoff/budgets.tcl) || { tail -5 $(CHECK_TOP)/views_$*.log; exit 1; }
	tclsh flow/handoff/compare.tcl $(HANDOFF_FLAT)/timing/$*.ports.tsv $(CHECK_TOP)/views_$*.ports.tsv $(HANDOFF_LIMIT) interfaces \
		"$(call mode_of,$*) $(call corner_of,$*)" $@.tmp; status=$$?; column -t -s '	' $@.tmp; exit $$status
	mv $@.tmp $@

# Own test of the read-back: each fault that it must catch, one at a time
handoff-self-test:
	flow/handoff/self_test.sh $(HANDOFF) $(HANDOFF_FLAT) build/handoff-self-test \
		HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_WORK=$(HANDOFF_WORK) CPUS=$(CPUS) THREADS=$(THREADS)
