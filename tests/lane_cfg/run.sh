#!/bin/sh
# Usage: tests/lane_cfg/run.sh [--rtl DIR] [--name NAME]  (output in build/tests/lane_cfg/NAME, exit 1 on any failure)
# Seen to fail: rtl/ of 8b91ec8, whose configuration unit asserts cfg_req |-> !busy && !request and counts the
# clear's own rule writes in busy. The assertion failed 964 times, once at each request sent in an even cycle before
# cfg_ready_state rose, and the bench's own checks passed.

set -u

fail() {
  echo "LANE_CFG ERROR $*"
  exit 1
}

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

rtl=""
name=""
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "option $1 needs a value"
  case $1 in
    --rtl) rtl=$(absolute "$2") ;;
    --name) name=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done

cd "$(dirname "$0")/../.." || fail "no repository"
export LC_ALL=C

if [ -z "$name" ]; then
  if [ -n "$rtl" ]; then
    name=$(basename "$rtl")
  else
    name=rtl
  fi
fi
rtl=${rtl:-$PWD/rtl}
[ -d "$rtl/lane" ] || fail "no lane RTL in $rtl"

out=build/tests/lane_cfg/$name
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

# File list: kit models, packages, wrappers, lane, bench
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$pdk/sg13g2_sram/verilog
cells=$pdk/sg13g2_stdcell/verilog
list=$out/files.f
{
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$rtl/lane/acl_lane_pkg.sv"
  for file in "$rtl"/common/*.sv; do
    echo "$file"
  done
  for file in "$rtl"/lane/*.sv; do
    case $file in *pkg.sv) ;; *) echo "$file" ;; esac
  done
  echo "tests/lane_cfg/acl_lane_cfg_tb.sv"
} > "$list"

while read -r file; do
  [ -f "$file" ] || fail "source $file missing"
done < "$list"

# Core period, from the constraints' one definition
period=$(sed -n 's/^[[:space:]]*set[[:space:]]\{1,\}core_clock_ns[[:space:]]\{1,\}\([0-9.]\{1,\}\)[[:space:]]*$/\1/p' \
  constraints/core_clock.sdc 2>/dev/null)
case $period in
  ''|*[!0-9.]*) fail "no single core_clock_ns in constraints/core_clock.sdc" ;;
esac
echo "+period_ns=$period" >> "$list"
echo "LANE_CFG $name: lane RTL in $rtl, clk $period ns"

# Simulation
log=$out/sim.log
began=$(date +%s)
status=0
timeout 300 make -s -f tools/lane_cfg.mk lane-cfg-sim LANE_CFG_FILES="$list" LANE_CFG_LOG="$log" \
  < /dev/null > "$out/make.log" 2>&1 || status=$?
seconds=$(($(date +%s) - began))
[ -f "$log" ] || fail "the simulator wrote no log (exit $status), see $out/make.log"
grep '^LANE_CFG ' "$log"
[ "$status" -ne 124 ] || fail "time-out after 300 s, see $log"

# Verdict: the bench's own result and a clean end of the simulator, which
# reports each failed assertion of the design and exits 1. The first of the
# simulator's own lines are shown on any failure.
others=$(grep -c -v '^LANE_CFG ' "$log")
if ! grep -q '^LANE_CFG RESULT PASS ' "$log" || [ "$status" -ne 0 ]; then
  grep -q '^LANE_CFG RESULT ' "$log" || echo "LANE_CFG $name: no result line"
  if [ "$others" -gt 0 ]; then
    echo "LANE_CFG $name: $others lines of the simulator, the first:"
    grep -v '^LANE_CFG ' "$log" | head -n 6
  fi
  echo "LANE_CFG $name FAIL (exit $status) after $seconds s, see $log"
  exit 1
fi
echo "LANE_CFG $name PASS in $seconds s"
