#!/usr/bin/env bash
# Flat timing, partition skew and hold-buffer share of acl_top with its lanes.
# "run.sh selftest" sees each fail once: timing on a lane netlist with one flop's data pin cut, on a missing
# SPEF, on one unannotated driver against --unannotated-limit 0 and on a port name that matches nothing; skew
# against --skew-limit 0.05; the hold share on a lane netlist with every cell renamed hold*.

set -u
cd "$(dirname "$0")/../.."

usage() {
    cat <<EOF
usage: flow/signoff/run.sh timing|skew|hold|all|selftest [options]
  --lane-netlist FILE      lane's routed netlist (build/acl_lane/final.v)
  --lane-spef-slow FILE    lane's parasitics at max RC (build/acl_lane/final.slow.spef)
  --lane-spef-fast FILE    lane's parasitics at min RC (build/acl_lane/final.fast.spef)
  --lane-views DIR         folder of the lane's timing views (the lane netlist's)
  --top-netlist FILE       top's netlist, with --top-spef-slow and --top-spef-fast
  --top-spef-slow FILE
  --top-spef-fast FILE
  --top-layout ODB         top's saved stage instead: extracted if routed, else estimated
  --modes "LIST"           modes, each a file MODE.sdc ("func shift capture bist tap")
  --sdc-dir DIR            (constraints/acl_top)
  --skew-limit NS          skew across partitions (0.8)
  --hold-limit PCT         hold buffers in cell area (10)
  --hold-pattern GLOB      names of hold repair's buffers (hold*)
  --unannotated-limit N    drivers without parasitics that may pass (5)
  --classes NS             also write timing/classes.tsv: setup paths within NS of failing, by class
  --out DIR                (build/flat/run)
Without a top netlist, the top's final.v and SPEF are taken if they exist, else
its latest saved stage of 7_route, 6_groute and 5_cts.
EOF
    exit 2
}

[ $# -ge 1 ] || usage
check=$1
shift
case $check in timing|skew|hold|all|selftest) ;; *) usage ;; esac

# Bad inputs, each of which must fail its check
if [ "$check" = selftest ]; then
    cases=build/flat/selftest
    rm -rf $cases
    mkdir -p $cases
    sed '/sg13g2_sdfrbpq_1 \\u_ring.act_valid\$_DFF_PN0_/,/;/ s/\.D([^)]*)/.D()/' build/acl_lane/final.v > $cases/lane_cut.v
    awk '/^ sg13g2_[a-z0-9_]+ / { $2 = "hold_all_" NR } { print }' build/acl_lane/final.v > $cases/lane_renamed.v
    mkdir -p $cases/constraints
    cp constraints/acl_top/*.sdc $cases/constraints/
    cp constraints/core_clock.sdc $cases/
    sed -i 's/get_ports desc\*_ready/get_ports desc*_rdy/' $cases/constraints/ports.sdc
    if cmp -s $cases/lane_cut.v build/acl_lane/final.v; then
        echo "selftest: the cut found no data pin to cut"
        exit 1
    fi
    result=0
    expect_failure() {
        local name=$1
        shift
        if "$0" "$@" --out $cases/$name > $cases/$name.log 2>&1; then
            echo "selftest $name: passed, but must fail"
            result=1
        else
            echo "selftest $name: fails as it must"
            grep -h "FAIL\|missing\|ERROR\|^skew" $cases/$name.log | head -5 | sed "s/^/    /"
        fi
    }
    expect_failure cut timing --modes func --lane-netlist $cases/lane_cut.v "$@"
    expect_failure spef timing --modes func --lane-spef-slow $cases/none.spef "$@"
    expect_failure annotation timing --modes func --unannotated-limit 0 "$@"
    expect_failure sdc timing --modes func --sdc-dir $cases/constraints "$@"
    expect_failure skew skew --modes func --skew-limit 0.05 "$@"
    expect_failure renamed hold --lane-netlist $cases/lane_renamed.v "$@"
    exit $result
fi

lane_netlist=build/acl_lane/final.v
lane_spef_slow=build/acl_lane/final.slow.spef
lane_spef_fast=build/acl_lane/final.fast.spef
lane_views=
top_netlist=
top_spef_slow=
top_spef_fast=
top_layout=
modes="func shift capture bist tap"
sdc_dir=constraints/acl_top
skew_limit=0.8
hold_limit=10
hold_pattern='hold*'
unannotated_limit=5
classes_within=
out=build/flat/run

while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case $1 in
        --lane-netlist) lane_netlist=$2 ;;
        --lane-spef-slow) lane_spef_slow=$2 ;;
        --lane-spef-fast) lane_spef_fast=$2 ;;
        --lane-views) lane_views=$2 ;;
        --top-netlist) top_netlist=$2 ;;
        --top-spef-slow) top_spef_slow=$2 ;;
        --top-spef-fast) top_spef_fast=$2 ;;
        --top-layout) top_layout=$2 ;;
        --modes) modes=$2 ;;
        --sdc-dir) sdc_dir=$2 ;;
        --skew-limit) skew_limit=$2 ;;
        --hold-limit) hold_limit=$2 ;;
        --hold-pattern) hold_pattern=$2 ;;
        --unannotated-limit) unannotated_limit=$2 ;;
        --classes) classes_within=$2 ;;
        --out) out=$2 ;;
        *) usage ;;
    esac
    shift 2
done
[ -n "$lane_views" ] || lane_views=$(dirname "$lane_netlist")

# Kit views at each corner, as the flow reads them
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
kit_srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cell_lib_slow=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
cell_lib_fast=$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
sram_corner_slow=slow_1p08V_125C
sram_corner_fast=fast_1p32V_m55C
lane_srams="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist"
top_sram=RM_IHPSG13_2P_256x32_c2_bm_bist
wire_scale_slow=1.12
wire_scale_fast=0.88

lane_sram_libs() {
    local sram_corner libs=
    eval sram_corner=\$sram_corner_$1
    for sram in $lane_srams; do
        libs="$libs $kit_srams/${sram}_$sram_corner.lib"
    done
    echo $libs
}

top_sram_lib() {
    local sram_corner
    eval sram_corner=\$sram_corner_$1
    echo $kit_srams/${top_sram}_$sram_corner.lib
}

session() {
    make -s -f tools/signoff_checks.mk check-session CHECK_SCRIPT="$1" CHECK_LOG="$2" 2>/dev/null
}

rm -rf "$out"
mkdir -p "$out/timing"
status=0
missing=

for file in "$lane_netlist" "$lane_spef_slow" "$lane_spef_fast" "$cell_lib_slow" "$cell_lib_fast"; do
    [ -f "$file" ] || missing="$missing $file"
done

# Top's netlist and parasitics
estimate=
if [ -z "$top_netlist" ] && [ -z "$top_layout" ]; then
    if [ -f build/acl_top/final.v ] && [ -f build/acl_top/final.slow.spef ] && [ -f build/acl_top/final.fast.spef ]; then
        top_netlist=build/acl_top/final.v
        top_spef_slow=build/acl_top/final.slow.spef
        top_spef_fast=build/acl_top/final.fast.spef
    else
        for stage in 7_route 6_groute 5_cts; do
            if [ -f build/acl_top/$stage.odb ]; then
                top_layout=build/acl_top/$stage.odb
                break
            fi
        done
    fi
fi
if [ -n "$top_layout" ]; then
    [ -f "$top_layout" ] || missing="$missing $top_layout"
    top_netlist=$out/top.v
    top_spef_slow=$out/top.slow.spef
    top_spef_fast=$out/top.fast.spef
    if [ -z "$missing" ]; then
        for corner in slow fast; do
            eval cell_lib=\$cell_lib_$corner
            eval scale=\$wire_scale_$corner
            eval spef=\$top_spef_$corner
            FLAT_CORNER=$corner FLAT_OUT=$out FLAT_TOP_LAYOUT=$top_layout FLAT_TOP_NETLIST=$top_netlist \
            FLAT_TOP_SPEF=$spef FLAT_WIRE_SCALE=$scale FLAT_WIRE_RC=$platform/setRC.tcl \
            FLAT_RC_RULES=$platform/IHP_rcx_patterns.rules \
            FLAT_LIBS="$cell_lib $(top_sram_lib $corner) $lane_views/acl_lane_$corner.lib" \
                session flow/signoff/flat_timing.tcl "$out/top_parasitics.$corner.log" \
                || missing="$missing top-parasitics-$corner($out/top_parasitics.$corner.log)"
        done
        source_line=$(grep -h "^top parasitics:" "$out/top_parasitics.slow.log" 2>/dev/null | head -1)
        echo "${source_line:-top parasitics: none}"
        case $source_line in *estimate*) estimate=yes ;; esac
    fi
else
    for file in "$top_netlist" "$top_spef_slow" "$top_spef_fast"; do
        [ -n "$file" ] && [ -f "$file" ] || missing="$missing ${file:-top-netlist-or-spef}"
    done
    echo "top parasitics: $top_spef_slow, $top_spef_fast"
fi
if [ -n "$missing" ]; then
    echo "missing:$missing"
    echo "SIGNOFF CHECKS FAIL: inputs missing"
    exit 1
fi

# Flat timing in each mode and corner, skew in function
timing_failed=0
skew_failed=0
if [ "$check" != hold ]; then
    for corner in slow fast; do
        eval cell_lib=\$cell_lib_$corner
        eval lane_spef=\$lane_spef_$corner
        eval top_spef=\$top_spef_$corner
        for mode in $modes; do
            skew_script=
            [ "$mode" = func ] && skew_script=flow/signoff/partition_skew.tcl
            FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$out/timing FLAT_LIBS="$cell_lib $(lane_sram_libs $corner) $(top_sram_lib $corner)" \
            FLAT_LANE_NETLIST=$lane_netlist FLAT_TOP_NETLIST=$top_netlist FLAT_LANES="u_lane0 u_lane1 u_lane2 u_lane3" \
            FLAT_TOP_SPEF=$top_spef FLAT_LANE_SPEF=$lane_spef FLAT_UNANNOTATED_LIMIT=$unannotated_limit \
            FLAT_SDC_DIR=$sdc_dir FLAT_CLASSES_WITHIN=$classes_within FLAT_SKEW_SCRIPT=$skew_script FLAT_SKEW_CLOCK=clk FLAT_SKEW_LIMIT=$skew_limit \
                session flow/signoff/flat_timing.tcl "$out/timing/${mode}_$corner.log" || timing_failed=1
            grep -h "^FLAT FAIL\|^parasitics:\|^\[ERROR" "$out/timing/${mode}_$corner.log" | sed "s/^/${mode}_$corner: /"
        done
    done

    echo
    {
        printf 'mode\tcorner\tsetup_wns\tsetup_tns\thold_wns\thold_tns\tworst_setup_path\tworst_hold_path\n'
        for corner in slow fast; do
            for mode in $modes; do
                cat "$out/timing/${mode}_$corner.tsv" 2>/dev/null || printf '%s\t%s\tnot timed\n' "$mode" "$corner"
            done
        done
    } > "$out/timing.tsv"
    column -t -s $'\t' "$out/timing.tsv"
    echo
    {
        printf 'mode\tcorner\tendpoints_in\tsetup_wns\thold_wns\n'
        for corner in slow fast; do
            for mode in $modes; do
                cat "$out/timing/${mode}_$corner.partitions.tsv" 2>/dev/null
            done
        done
    } > "$out/partitions.tsv"
    column -t -s $'\t' "$out/partitions.tsv"
    echo

    for corner in slow fast; do
        if ! grep -q "^verdict	pass" "$out/timing/skew.$corner.tsv" 2>/dev/null; then
            skew_failed=1
        fi
        grep -h "^skew " "$out/timing/func_$corner.log" || echo "skew $corner: not measured, see $out/timing/func_$corner.log"
    done
fi

# Hold-buffer share of each level
hold_failed=0
if [ "$check" = hold ] || [ "$check" = all ]; then
    HOLD_LEVEL=acl_lane HOLD_NETLIST=$lane_netlist HOLD_DESIGN=acl_lane \
    HOLD_CELL_LIB=$cell_lib_slow HOLD_MACRO_LIBS="$(lane_sram_libs slow)" \
    HOLD_PATTERN=$hold_pattern HOLD_LIMIT_PCT=$hold_limit HOLD_OUT=$out/hold.acl_lane.tsv \
        session flow/signoff/hold_share.tcl "$out/hold.acl_lane.log" || hold_failed=1
    HOLD_LEVEL=acl_top HOLD_NETLIST=$top_netlist HOLD_DESIGN=acl_top \
    HOLD_CELL_LIB=$cell_lib_slow HOLD_MACRO_LIBS="$(top_sram_lib slow) $lane_views/acl_lane_slow.lib" \
    HOLD_PATTERN=$hold_pattern HOLD_LIMIT_PCT=$hold_limit HOLD_OUT=$out/hold.acl_top.tsv \
        session flow/signoff/hold_share.tcl "$out/hold.acl_top.log" || hold_failed=1
    grep -h "^hold \|^HOLD FAIL\|^\[ERROR" "$out/hold.acl_lane.log" "$out/hold.acl_top.log"
fi

# Verdicts
verdict() {
    local name=$1 failed=$2
    if [ "$failed" = 1 ]; then
        echo "$name FAIL"
        status=1
    elif [ -n "$estimate" ] && [ "$name" != "HOLD SHARE" ]; then
        echo "$name ESTIMATE: the top's parasitics are an estimate, so this is no pass"
        [ $status = 0 ] && status=3
    else
        echo "$name PASS"
    fi
}
echo
case $check in
    timing) verdict "FLAT TIMING" $timing_failed ;;
    skew) verdict "PARTITION SKEW" $skew_failed ;;
    hold) verdict "HOLD SHARE" $hold_failed ;;
    all)
        verdict "FLAT TIMING" $timing_failed
        verdict "PARTITION SKEW" $skew_failed
        verdict "HOLD SHARE" $hold_failed
        ;;
esac
exit $status
