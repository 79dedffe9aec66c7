# Changes in metal only on a released build. A change is a folder of
# CHANGES_DIR with its patches for patch -p1 (rtl.patch, then bench.patch for
# the testbench and model) and an edit list for each level that it touches
# (lane.edits, top.edits).

CHANGE      ?=
CHANGES_DIR ?= tests/cases
BASE        ?= build
# The commit that the base was built from, where it is not the checkout's own
BASE_SOURCE ?=
BASE_XOR    ?= flow/metal/base_xor.sh
# Where the changes are built, each in a folder of its name
CHANGES_OUT ?= build/changes

CHANGE_CASE := $(CHANGES_DIR)/$(CHANGE)
CHANGE_OUT  := $(CHANGES_OUT)/$(CHANGE)
CHANGE_SRC  := $(CHANGE_OUT)/src
CHANGE_LANE := $(CHANGE_OUT)/acl_lane
CHANGE_TOP  := $(CHANGE_OUT)/acl_top
BASE_LANE   := $(BASE)/acl_lane
BASE_TOP    := $(BASE)/acl_top

# The folders that a patch may touch, copied for it
CHANGE_TREES   := rtl tb designs doc model
CHANGE_PATCHES := $(wildcard $(CHANGE_CASE)/rtl.patch) $(wildcard $(CHANGE_CASE)/bench.patch)
LANE_EDITS   := $(wildcard $(CHANGE_CASE)/lane.edits)
TOP_EDITS    := $(wildcard $(CHANGE_CASE)/top.edits)
METAL_SCRIPTS := flow/metal/change.tcl flow/metal/edits.tcl

# Every level of the change is built by the level's own rules, with the
# level's folders pointed at the change's and each routed database taken from
# the stage in metal
change_levels = LANE=$(CHANGE_LANE) TOP=$(CHANGE_TOP) LANE_ROUTED=$(CHANGE_LANE)/metal.odb \
	TOP_ROUTED=$(CHANGE_TOP)/metal.odb CHANGE=$(CHANGE) CHANGES_DIR=$(CHANGES_DIR) BASE=$(BASE)
change_checks = $(change_levels) SIGNOFF_OUT=$(CHANGE_OUT)/signoff SIGNOFF_TESTS=change_$(CHANGE) \
	SIGNOFF_RTL=$(CHANGE_SRC)/rtl SIGNOFF_MODEL=$(CHANGE_SRC)/model/acl_model_pkg.sv

.PHONY: metal-change metal-change-source metal-change-xor metal-change-equivalence metal-change-logic \
	metal-change-signoff metal-change-signoff-lane metal-change-signoff-top metal-change-checks metal-change-self-test \
	metal-change-equivalence-self-test change_named change-levels change-same change-equivalence-lane change-equivalence-top

change_named:
	@test -n "$(CHANGE)" || { echo "name the change: make $(MAKECMDGOALS) CHANGE=NAME (a folder of $(CHANGES_DIR))"; exit 1; }
	@test -d "$(CHANGE_CASE)" || { echo "no change folder $(CHANGE_CASE)"; exit 1; }
	@test -n "$(LANE_EDITS)$(TOP_EDITS)" || { echo "$(CHANGE_CASE) holds no lane.edits or top.edits"; exit 1; }
	@for file in $(BASE_LANE)/final.odb $(BASE_LANE)/final.def $(BASE_LANE)/final.gds $(BASE_LANE)/acl_lane.lef \
		$(BASE_TOP)/final.odb $(BASE_TOP)/final.def $(BASE_TOP)/final.gds; do \
		test -f $$file || { echo "the base lacks $$file"; exit 1; }; done

# Both levels of the change, then the check that a level without edits came
# out as the base left it
metal-change: metal-change-source
	$(MAKE) --no-print-directory $(change_levels) change-levels
	$(MAKE) --no-print-directory $(change_levels) change-same

# Patched copy of the sources, whose design files are rewritten to name the
# copy, so that sign-off reads the changed RTL and bench from the project's
# root. The frozen design's own files stay as they are.
$(CHANGE_OUT)/hash/source: FORCE
	$(call content_hash,$@,$(CHANGE_PATCHES) $(if $(BASE_SOURCE),,$(shell find $(CHANGE_TREES) -type f | sort)) flow/metal/source.py,$(if $(BASE_SOURCE),$(shell git rev-parse $(BASE_SOURCE)^{tree})))

$(CHANGE_SRC)/patched: $(CHANGE_OUT)/hash/source
	rm -rf $(CHANGE_SRC) && mkdir -p $(CHANGE_SRC)
	$(if $(BASE_SOURCE),git archive $(BASE_SOURCE) $(CHANGE_TREES) | tar -x -C $(CHANGE_SRC),cp -r $(CHANGE_TREES) $(CHANGE_SRC)/)
	python3 flow/metal/source.py $(CHANGE_SRC) $(CHANGE_TREES) $(foreach patch,$(CHANGE_PATCHES),--patch $(patch))
	touch $@

metal-change-source: change_named $(CHANGE_SRC)/patched

# The RTL of the patched copy, once the copy exists
ifeq ($(LANE),$(CHANGE_LANE))
LANE_RTL := $(call lane_rtl_in,$(CHANGE_SRC)/)
TOP_RTL  := $(call top_rtl_in,$(CHANGE_SRC)/)
endif

change-levels: $(CHANGE_LANE)/1_synth.v lane-final lane-views $(CHANGE_TOP)/1_synth.v top-final

# A level that the change does not touch is the base's, file for file. The
# top's database holds the lane's abstract, so the changed lane's must be the
# base's too.
change-same:
	cmp $(BASE_LANE)/acl_lane.lef $(CHANGE_LANE)/acl_lane.lef
	$(if $(LANE_EDITS),,cmp $(BASE_LANE)/final.def $(CHANGE_LANE)/final.def)
	$(if $(TOP_EDITS),,cmp $(BASE_TOP)/final.def $(CHANGE_TOP)/final.def)
	@echo "metal-change $(CHANGE): $(if $(LANE_EDITS),lane changed,lane as the base)," \
		"$(if $(TOP_EDITS),top changed,top as the base), lane abstract as the base's"

# ----------------------------------------------------------------------------
# Stage in metal of each level. A level without an edit list takes the base's
# routed database as it is, so that its final stage, views and GDS are made
# by the same rules as a changed level's.

change_in_levels = @test "$(LANE)" = "$(CHANGE_LANE)" || { echo "the stage in metal runs through make metal-change"; exit 1; }

$(CHANGE_LANE)/hash/metal: $(BASE_LANE)/final.odb FORCE
	$(call content_hash,$@,$(BASE_LANE)/final.def $(BASE_LANE)/scan_chains.tsv $(LANE_EDITS) $(LANE_SCRIPTS) $(METAL_SCRIPTS) $(LANE_CONSTRAINTS),$(BASE_LANE) $(METAL_ROUTE_OPTIONS))

$(CHANGE_LANE)/metal.odb: LAYOUT_ALLOW := $(ALLOW_TWO_CORNERS),$(ALLOW_ROUTER_RULES)
# A change in metal keeps every chain's order, which the final stage checks
$(CHANGE_LANE)/metal.odb: $(CHANGE_LANE)/hash/metal
	$(change_in_levels)
	@mkdir -p $(CHANGE_LANE)/reports
	cp $(BASE_LANE)/scan_chains.tsv $(CHANGE_LANE)/scan_chains.tsv
ifneq ($(LANE_EDITS),)
	$(lane_env) $(lane_corners_env) FLOW_CLOCK_TREE=1 FLOW_INPUT=$(BASE_LANE)/final.odb \
	FLOW_RESULTS=$(CHANGE_LANE) FLOW_REPORTS=$(CHANGE_LANE)/reports METAL_LEVEL=acl_lane METAL_EDITS=$(LANE_EDITS) \
	FLOW_ROUTE_OPTIONS='$(METAL_ROUTE_OPTIONS)' \
	$(call layout_run,$(CHANGE_LANE)/metal,flow/metal/change.tcl) || { tail -30 $(CHANGE_LANE)/metal.log; exit 1; }
else
	cp $(BASE_LANE)/final.def $(CHANGE_LANE)/metal.def
	cp $(BASE_LANE)/final.odb $@
	: > $(CHANGE_LANE)/metal.spares
endif

# The top reads the changed lane's abstract
$(CHANGE_TOP)/hash/metal: $(BASE_TOP)/final.odb $(LANE_VIEWS) FORCE
	$(call content_hash,$@,$(BASE_TOP)/final.def $(BASE_TOP)/scan_chains.tsv $(TOP_EDITS) $(LANE_ABSTRACT) $(TOP_SCRIPTS) $(METAL_SCRIPTS) $(TOP_SDC_FILES),$(BASE_TOP) $(METAL_ROUTE_OPTIONS))

$(CHANGE_TOP)/metal.odb: LAYOUT_ALLOW := $(TOP_WIRES_ALLOW)
$(CHANGE_TOP)/metal.odb: $(CHANGE_TOP)/hash/metal
	$(change_in_levels)
	@mkdir -p $(CHANGE_TOP)/reports
	cp $(BASE_TOP)/scan_chains.tsv $(CHANGE_TOP)/scan_chains.tsv
	cmp $(BASE_LANE)/acl_lane.lef $(LANE_ABSTRACT) || { echo "the changed lane's abstract differs from the base's"; exit 1; }
ifneq ($(TOP_EDITS),)
	$(top_env) $(top_corners_env) FLOW_INPUT=$(BASE_TOP)/final.odb \
	FLOW_RESULTS=$(CHANGE_TOP) FLOW_REPORTS=$(CHANGE_TOP)/reports METAL_LEVEL=acl_top METAL_EDITS=$(TOP_EDITS) \
	FLOW_ROUTE_OPTIONS='$(METAL_ROUTE_OPTIONS)' \
	$(call layout_run,$(CHANGE_TOP)/metal,flow/metal/change.tcl) || { tail -30 $(CHANGE_TOP)/metal.log; exit 1; }
else
	cp $(BASE_TOP)/final.def $(CHANGE_TOP)/metal.def
	cp $(BASE_TOP)/final.odb $@
	: > $(CHANGE_TOP)/metal.spares
endif

# The final stages hold every spare cell to its ties but those that the stage
# in metal wired into the function
$(CHANGE_LANE)/final.def: export FLOW_SPARES_USED = $(CHANGE_LANE)/metal.spares
$(CHANGE_TOP)/final.def: export FLOW_SPARES_USED = $(CHANGE_TOP)/metal.spares

# ----------------------------------------------------------------------------
# Checks of a change

# Base layers of each level's merged GDS against the base's, over the whole die
metal-change-xor: change_named
	@test -x $(BASE_XOR) || { echo "metal-change-xor: no XOR script $(BASE_XOR)"; exit 1; }
	THREADS=$(THREADS) $(PINNED) $(BASE_XOR) $(BASE_LANE)/final.gds $(CHANGE_LANE)/final.gds acl_lane $(CHANGE_OUT)/xor/acl_lane
	THREADS=$(THREADS) $(PINNED) $(BASE_XOR) $(BASE_TOP)/final.gds $(CHANGE_TOP)/final.gds acl_top $(CHANGE_OUT)/xor/acl_top

# Sign-off of the change, each level on its own configuration with the
# change's files and the base's database as the frozen start
change_frozen  = signoff/changes/$(if $(2),$(1).frozen,unchanged).toml
change_signoff = $(PINNED) signoff run signoff/changes/$(1).toml -D change=$(CHANGE_OUT) -D base=$(BASE) \
	-D frozen=$(call change_frozen,$(1),$(2)) -j $(THREADS)

# The logic group alone (equivalence, structure, crossings and the frozen
# layout), each level in a folder of its own
metal-change-logic: change_named
	$(call change_signoff,acl_lane,$(LANE_EDITS)) --only logic --out $(CHANGE_OUT)/signoff-logic/acl_lane
	$(call change_signoff,acl_top,$(TOP_EDITS)) --only logic --out $(CHANGE_OUT)/signoff-logic/acl_top

# The whole sign-off of both levels, the top's after the lane's, whose report
# the top's levels check reads; then the own checks, the XOR and equivalence.
# Each level's run alone is metal-change-signoff-lane or -top.
metal-change-signoff: metal-change
	$(MAKE) --no-print-directory metal-change-signoff-lane
	$(MAKE) --no-print-directory metal-change-signoff-top
	$(MAKE) --no-print-directory metal-change-checks metal-change-xor metal-change-equivalence
	@echo "metal-change-signoff $(CHANGE): both levels and every own check passed; results in $(CHANGE_OUT)"

metal-change-signoff-lane: change_named
	$(call change_signoff,acl_lane,$(LANE_EDITS)) --out $(CHANGE_OUT)/signoff/acl_lane

metal-change-signoff-top: change_named
	$(call change_signoff,acl_top,$(TOP_EDITS)) --out $(CHANGE_OUT)/signoff/acl_top

# The own checks of make signoff on the change's folders
metal-change-checks: metal-change-source
	$(MAKE) --no-print-directory $(change_checks) signoff-flat signoff-scan signoff-bist signoff-xcheck \
		signoff-lane-cfg signoff-tap-window signoff-antenna

# Final netlists of both levels against the changed RTL
metal-change-equivalence: metal-change-source
	$(MAKE) --no-print-directory $(change_levels) change-equivalence-lane change-equivalence-top

# As lane-equivalence, on the final netlist: scan_out left out, the lockup
# latches as buffers and scan_en held at 0
CHANGE_LANE_EQ := $(CHANGE_OUT)/equivalence/acl_lane
change-equivalence-lane:
	$(change_in_levels)
	rm -rf $(CHANGE_LANE_EQ) && mkdir -p $(CHANGE_LANE_EQ)/in
	cp -r $(CHANGE_LANE)/synth_stages $(CHANGE_LANE_EQ)/in/stages
	$(call equiv_reference,acl_lane,$(LANE_LIBS),scan_out,$(foreach p,$(LANE_PARAMETERS),-G $(p)),$(CHANGE_LANE_EQ)/in/reference.v,$(LANE_RTL)) \
		> $(CHANGE_LANE_EQ)/reference.log 2>&1 || { tail -20 $(CHANGE_LANE_EQ)/reference.log; exit 1; }
	tclsh flow/common/netlist.tcl drop_outputs $(CHANGE_LANE)/final.v $(CHANGE_LANE_EQ)/unscanned.v acl_lane scan_out
	tclsh flow/common/netlist.tcl bypass_latches $(CHANGE_LANE_EQ)/unscanned.v $(CHANGE_LANE_EQ)/in/placed.v 'scan_lockup_\S*'
	sed -e 's|@TOP@|acl_lane|g' -e "s|@LIBS@|$(call yaml_list,$(abspath $(LANE_LIBS)))|" -e 's|@CLOCKS@|clk|' -e 's|@CONSTANTS@|scan_en: 0|' \
		-e 's|@RESET@|rst_n: 0|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(CHANGE_LANE_EQ)/job.yaml
	($(call equiv_run,$$(realpath $(CHANGE_LANE_EQ)),job.yaml)) > $(CHANGE_LANE_EQ)/equivalence.log 2>&1; \
		status=$$?; tail -5 $(CHANGE_LANE_EQ)/equivalence.log; exit $$status

# As top-equivalence, on the final netlist, with the lanes compared at their
# pins. Scan is held off as at the lane, and each lane's scan inputs go back
# to the ports that the RTL wires to them.
CHANGE_TOP_EQ := $(CHANGE_OUT)/equivalence/acl_top
top_lane_scan := u_lane0 scan_in scan_in[3:0] u_lane1 scan_in scan_in[7:4] u_lane2 scan_in scan_in[11:8] u_lane3 scan_in scan_in[15:12]
change-equivalence-top:
	$(change_in_levels)
	rm -rf $(CHANGE_TOP_EQ) && mkdir -p $(CHANGE_TOP_EQ)/in
	cp -r $(CHANGE_TOP)/synth_stages $(CHANGE_TOP_EQ)/in/stages
	$(call equiv_reference,acl_top,$(TOP_SYNTH_LIBS),scan_out,,$(CHANGE_TOP_EQ)/in/reference.v,$(TOP_RTL)) \
		> $(CHANGE_TOP_EQ)/reference.log 2>&1 || { tail -20 $(CHANGE_TOP_EQ)/reference.log; exit 1; }
	tclsh flow/common/netlist.tcl drop_outputs $(CHANGE_TOP)/final.v $(CHANGE_TOP_EQ)/unscanned.v acl_top scan_out
	tclsh flow/common/netlist.tcl bypass_latches $(CHANGE_TOP_EQ)/unscanned.v $(CHANGE_TOP_EQ)/unlatched.v 'scan_lockup_\S*'
	tclsh flow/common/netlist.tcl reconnect_pins $(CHANGE_TOP_EQ)/unlatched.v $(CHANGE_TOP_EQ)/in/placed.v '$(top_lane_scan)'
	sed -e 's|@TOP@|acl_top|g' -e "s|@LIBS@|$(call yaml_list,$(abspath $(TOP_SYNTH_LIBS)))|" -e 's|@CLOCKS@|clk, hclk, tck|' \
		-e 's|@CONSTANTS@|scan_en: 0|' -e 's|@RESET@|rst_n: 0, hresetn: 0, trst_n: 0|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(CHANGE_TOP_EQ)/job.yaml
	cat $(EQUIV_JOB_CLOCKS) >> $(CHANGE_TOP_EQ)/job.yaml
	($(call equiv_run,$$(realpath $(CHANGE_TOP_EQ)),job.yaml)) > $(CHANGE_TOP_EQ)/equivalence.log 2>&1; \
		status=$$?; tail -3 $(CHANGE_TOP_EQ)/equivalence.log; exit $$status

# ----------------------------------------------------------------------------
# Own test of the stage on the base lane: every edit list of the refused
# cases must stop it with the message that its first line expects, and the
# check of the cells must name a moved, a resized, a turned and an added cell
METAL_REFUSED   := $(sort $(wildcard tests/cases/metal_refused/*.edits))
METAL_SELF_TEST := $(CHANGES_OUT)/self-test

metal-change-self-test: LAYOUT_ALLOW := $(ALLOW_TWO_CORNERS),$(ALLOW_ROUTER_RULES)
metal-change-self-test:
	@test -f $(BASE_LANE)/final.odb || { echo "the self-test needs the base lane $(BASE_LANE)/final.odb"; exit 1; }
	@rm -rf $(METAL_SELF_TEST)
	@failures=0; for edits in $(METAL_REFUSED); do \
		name=$$(basename $$edits .edits); out=$(METAL_SELF_TEST)/$$name; mkdir -p $$out; \
		expected=$$(sed -n 's/^# expect: //p' $$edits); \
		test -n "$$expected" || { echo "$$edits: no '# expect:' line"; exit 1; }; \
		if $(lane_env) $(lane_corners_env) FLOW_CLOCK_TREE=1 FLOW_INPUT=$(BASE_LANE)/final.odb \
			FLOW_RESULTS=$$out FLOW_REPORTS=$$out METAL_LEVEL=acl_lane METAL_EDITS=$$edits FLOW_ROUTE_OPTIONS='$(METAL_ROUTE_OPTIONS)' \
			$(call layout_run,$$out/metal,flow/metal/change.tcl); then \
			echo "metal-change-self-test $$name: the stage passed, but must refuse it"; failures=$$((failures + 1)); \
		elif grep '^FLOW FAIL:' $$out/metal.log | grep -qF "$$expected"; then \
			echo "metal-change-self-test $$name: refused, $$(grep -m1 '^FLOW FAIL:' $$out/metal.log)"; \
		else \
			echo "metal-change-self-test $$name: failed without \"$$expected\", see $$out/metal.log"; failures=$$((failures + 1)); \
		fi; \
	done; \
	mkdir -p $(METAL_SELF_TEST)/cells; \
	if $(lane_env) $(lane_corners_env) FLOW_CLOCK_TREE=1 FLOW_INPUT=$(BASE_LANE)/final.odb \
		FLOW_RESULTS=$(METAL_SELF_TEST)/cells FLOW_REPORTS=$(METAL_SELF_TEST)/cells METAL_LEVEL=acl_lane \
		$(call layout_run,$(METAL_SELF_TEST)/cells/test,flow/metal/cells_self_test.tcl); then \
		grep '^METAL SELF-TEST' $(METAL_SELF_TEST)/cells/test.log; \
	else \
		echo "metal-change-self-test cells: $$(grep -m1 '^FLOW FAIL:' $(METAL_SELF_TEST)/cells/test.log)"; failures=$$((failures + 1)); \
	fi; \
	test $$failures -eq 0 || { echo "metal-change-self-test: $$failures cases failed"; exit 1; }; \
	echo "metal-change-self-test: $(words $(METAL_REFUSED)) edit lists refused, and the cell check sees every changed cell"

# Own test of the equivalence of a change: a change that ties a data flop's
# input high must route, and then fail the equivalence with the unchanged RTL
metal-change-equivalence-self-test:
	$(MAKE) --no-print-directory metal-change CHANGE=metal_wrong_function
	@if $(MAKE) --no-print-directory metal-change-equivalence CHANGE=metal_wrong_function; then \
		echo "metal-change-equivalence-self-test: the wrong change proved equivalent"; exit 1; \
	fi; \
	grep -q 'Verdict: NOT-EQUIVALENT' $(CHANGES_OUT)/metal_wrong_function/equivalence/acl_lane/equivalence.log \
		|| { echo "metal-change-equivalence-self-test: the lane's check failed without finding a difference"; exit 1; }
	@echo "metal-change-equivalence-self-test: the wrong change fails the lane's equivalence"

