#!/usr/bin/env bash
# The TAP's BIST start window of the interface on the top's final netlist, at the slow and fast corners.
# "tap_window.sh selftest" sees it fail with a margin of 0.3 ns, which the layout's delays exceed.

set -u
cd "$(dirname "$0")/../.."

margin=1.25
out=build/tap_window
lane=build/acl_lane
top=build/acl_top
if [ "${1:-}" = selftest ]; then
    if "$0" --margin 0.3 --out build/tap_window_selftest > build/tap_window_selftest.log 2>&1; then
        echo "tap window selftest: a margin of 0.3 ns passed, but must fail"
        exit 1
    fi
    if ! grep -q "^TAP WINDOW FAIL" build/tap_window_selftest/*.log; then
        echo "tap window selftest: no failing check in build/tap_window_selftest"
        exit 1
    fi
    echo "tap window selftest: a margin of 0.3 ns fails as it must"
    grep -h "^TAP WINDOW FAIL" build/tap_window_selftest/*.log | sed 's/^/    /'
    exit 0
fi
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || { echo "usage: flow/signoff/tap_window.sh [selftest] [--margin NS] [--lane DIR] [--top DIR] [--out DIR]"; exit 2; }
    case $1 in
        --margin) margin=$2 ;;
        --lane) lane=$2 ;;
        --top) top=$2 ;;
        --out) out=$2 ;;
        *) echo "tap window: unknown option $1"; exit 2 ;;
    esac
    shift 2
done
netlist=$top/final.v
spef_stem=$top/final

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
kit_srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs_slow="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit_srams/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $lane/acl_lane_slow.lib"
libs_fast="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit_srams/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $lane/acl_lane_fast.lib"

rm -rf "$out"
mkdir -p "$out"
status=0
for corner in slow fast; do
    eval libs=\$libs_$corner
    for file in $netlist $spef_stem.$corner.spef $libs constraints/core_clock.sdc; do
        [ -f "$file" ] || { echo "TAP WINDOW FAIL: missing $file"; exit 1; }
    done
    TAP_HOOKS=tools/tap_window_checks.tcl TAP_CORE_CLOCK=constraints/core_clock.sdc TAP_CORNER=$corner TAP_MARGIN=$margin TAP_LIBS="$libs" TAP_NETLIST=$netlist TAP_SPEF=$spef_stem.$corner.spef \
        make -s -f tools/signoff_checks.mk check-session CHECK_SCRIPT=flow/signoff/tap_window.tcl CHECK_LOG=$out/$corner.log \
        || status=1
    lines=$(grep -c "^TAP WINDOW \(PASS\|FAIL\) $corner" $out/$corner.log 2>/dev/null)
    if [ "${lines:-0}" -ne 4 ]; then
        echo "TAP WINDOW FAIL: $corner gave ${lines:-0} of 4 checks, see $out/$corner.log"
        grep -h "FAIL\|ERROR" $out/$corner.log | head -5
        status=1
    fi
    grep -h "^TAP WINDOW" $out/$corner.log
done
if [ $status -eq 0 ]; then
    echo "TAP WINDOW PASS: margin $margin ns at both corners"
else
    echo "TAP WINDOW FAIL"
fi
exit $status
