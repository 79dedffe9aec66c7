# Command line of the project's own timing checks (flat timing with partition
# skew, hold-buffer share). flow/signoff/run.sh sets each session's inputs in
# the environment and calls check-session once for each.

CHECK_TOOL    := laypnr
CHECK_THREADS ?= 4
CHECK_CPUS    ?= 8-11
CHECK_SCRIPT  ?=
CHECK_LOG     ?=

# --no-guess stops a session at a constraint that matches nothing or anything
# else that the tool would drop or default, and the run record makes the exit
# code tell it.
# Each session sources the hooks that name the checks by which it ends
export CHECK_HOOKS := tools/flat_checks.tcl
check_session = taskset -c $(CHECK_CPUS) $(CHECK_TOOL) --no-guess \
	--run-record $(basename $(1)).run.json -threads $(CHECK_THREADS) -no_splash -exit -log $(1) $(2) > /dev/null 2>&1

.PHONY: check-session
check-session:
	@test -n "$(CHECK_SCRIPT)" -a -n "$(CHECK_LOG)" || { echo "check-session needs CHECK_SCRIPT and CHECK_LOG"; exit 2; }
	@$(call check_session,$(CHECK_LOG),$(CHECK_SCRIPT))
