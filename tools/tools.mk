# Tools of the flow and their command lines. Nothing outside tools/ names them.

THREADS  ?= 8
CPUS     ?= 0-7
PINNED   := taskset -c $(CPUS)

SYNTH_TOOL    := gatesyn
LAYOUT_TOOL   := laypnr
EQUIV_TOOL    := eqcheck
PICTURE_TOOL  := openroad

# Recorded in every stage's input hash, so a new tool version redoes the stages
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1; $(EQUIV_TOOL) --version 2>&1 | head -1)

# Synthesis: tools/synth.tcl reads its settings from SYNTH_* in the environment.
# Every SDC line must run, and the record makes the exit code tell a dropped one.
synth_run = $(PINNED) $(SYNTH_TOOL) --run-record $(1).run.json tools/synth.tcl > $(1).log 2>&1

# Layout: one stage script a session. --no-guess stops the stage at a constraint that
# matches nothing, a port left out or anything else the tool would drop or default.
LAYOUT_ALLOW  ?=

# Messages that a stage lets pass. A stage that reads the constraints again
# defines the clock anew (STA-9735); reports of a session with two corners
# take the first when none is named (STA-1556); the router holds no step for
# the technology LEF's density, preferred enclosure and current density rules
# (DRT-9890), which the sign-off decks and the IR run's own files cover.
ALLOW_CONSTRAINTS_AGAIN := STA-9735
ALLOW_TWO_CORNERS       := STA-1556
ALLOW_ROUTER_RULES      := DRT-9890
# At the top: the case analysis on test_mode and scan_en stops at the lanes'
# pins, whose views keep their shift arcs (STA-3793); both corners' lane views
# are read into one session, each scene naming its own (STA-9719); the lanes'
# abstracts give their input pins no gate area, so diodes stand beside them
# (ANT-9312).
ALLOW_CASE_AT_BLOCKS    := STA-3793
ALLOW_BLOCK_VIEWS_TWICE := STA-9719
ALLOW_BLOCK_NO_GATES    := ANT-9312
# Hand-off views: a timing model leaves out the crossings' exceptions between
# clocks (LPN-0006), and a mode's view gives no arc to a pin that the mode
# holds or the design ties, such as test_mode in function (STA-9716). The
# read-back fails a port that flat timing times and a view does not, or times
# more than 20 ps apart, as the one port path under such an exception is.
ALLOW_VIEW_EXCEPTIONS   := LPN-0006
ALLOW_VIEW_OPEN_PINS    := STA-9716

# A change in metal only: the router cures antenna violations with metal
# bridges alone, since its other cures add diodes or repeaters
METAL_ROUTE_OPTIONS := -bridge_antennas

# The layout tool's tree builder spends skew on timing unless it is bounded.
# Unbounded, one lane tree came out with 0.92 ns of skew and missed setup.
cts_options = -max_skew $(1)
layout_run = $(PINNED) $(LAYOUT_TOOL) --no-guess $(if $(LAYOUT_ALLOW),--allow $(LAYOUT_ALLOW)) \
	--run-record $(1).run.json -threads $(THREADS) -no_splash -exit -log $(1).log $(2) > /dev/null

# Pictures of a DEF, without a display
picture_run = QT_QPA_PLATFORM=offscreen $(PINNED) $(PICTURE_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Equivalence of a netlist with the RTL: reference by the synthesis tool, proof by the checker.
# The checker refuses links and inputs in its own folder, so it runs in the real
# folder with the inputs one level below.
equiv_reference = $(PINNED) $(SYNTH_TOOL) ref --top $(1) $(foreach l,$(2),--lib $(l)) \
	$(foreach p,$(3),--remove-port $(p)) $(4) -o $(5) $(6)
equiv_run = cd $(1) && $(PINNED) $(EQUIV_TOOL) --config $(2)

# Checks and reports of the layout tool's own, run at the end of each stage
LAYOUT_HOOKS := tools/layout_checks.tcl

# Job file of the equivalence checker, filled in by the flow
EQUIV_JOB := tools/eqcheck.yaml.in
# Added to the job of a design with several clocks
EQUIV_JOB_CLOCKS := tools/eqcheck_clocks.yaml.in
