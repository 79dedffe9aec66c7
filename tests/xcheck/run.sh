#!/bin/sh
# Usage: tests/xcheck/run.sh [--rtl DIR] [--lane NETLIST] [--top NETLIST] [--name NAME]  (output in build/xcheck/NAME, exit 1 on any failure)
# Seen to fail: --rtl on a copy of rtl/ whose top/acl_result_fifo.sv lacks "ring_count <= '0;" in its reset branch gave res0_valid to res3_valid FAIL, and --lane on a copy of build/acl_lane/1_synth.v with the desc_ready flop's RESET_B tied to 1'b1 gave desc0_ready to desc3_ready FAIL.

set -u

fail() {
  echo "XCHECK ERROR $*"
  exit 1
}

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

rtl=""
lane=""
top=""
name=""
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "option $1 needs a value"
  case $1 in
    --rtl) rtl=$(absolute "$2") ;;
    --lane) lane=$(absolute "$2") ;;
    --top) top=$(absolute "$2") ;;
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
  [ -n "$lane" ] && name=${name}_lane_netlist
  [ -n "$top" ] && name=${name}_top_netlist
fi
rtl=${rtl:-$PWD/rtl}

out=build/xcheck/$name
mkdir -p "$out" || fail "cannot make $out"

# Netlists are copied, so a flow run that rewrites them meanwhile does not matter
for netlist in "$lane" "$top"; do
  [ -z "$netlist" ] || [ -s "$netlist" ] || fail "netlist $netlist missing"
done
if [ -n "$lane" ]; then
  cp "$lane" "$out/lane_netlist.v" || fail "cannot copy $lane"
fi
if [ -n "$top" ]; then
  cp "$top" "$out/top_netlist.v" || fail "cannot copy $top"
fi

# File list: kit models, packages, wrappers, lane, top, bench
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
  for file in "$rtl"/top/*pkg.sv "$rtl"/common/*.sv; do
    echo "$file"
  done
  if [ -n "$lane" ]; then
    echo "$out/lane_netlist.v"
  else
    for file in "$rtl"/lane/*.sv; do
      case $file in *pkg.sv) ;; *) echo "$file" ;; esac
    done
  fi
  if [ -n "$top" ]; then
    echo "$out/top_netlist.v"
  else
    for file in "$rtl"/top/*.sv; do
      case $file in *pkg.sv) ;; *) echo "$file" ;; esac
    done
  fi
  echo "tests/xcheck/acl_xcheck_tb.sv"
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
echo "XCHECK $name: clk $period ns"

# Simulation
log=$out/sim.log
rm -f "$log"
status=0
timeout 300 make -s -f tools/xcheck.mk xcheck-sim XCHECK_FILES="$list" XCHECK_LOG="$log" > "$out/make.log" 2>&1 || status=$?
[ -f "$log" ] || fail "the simulator wrote no log (exit $status), see $out/make.log"
grep '^XCHECK ' "$log"

# Verdict: every probe reported (seven a lane, hreadyout, hresp, tdo, tdo_en), all passed, and the simulator ended cleanly
expected=32
passed=$(grep -c '^XCHECK PASS ' "$log")
failed=$(grep -c '^XCHECK FAIL ' "$log")
lines=$(grep -c '^XCHECK ' "$log")
[ "$status" -ne 124 ] || fail "time-out after 300 s, see $log"
grep -q '^XCHECK RESULT ' "$log" || fail "no result line (exit $status), see $log"
[ "$lines" -eq $((passed + failed + 1)) ] || fail "unparsed result lines in $log"
[ "$failed" -eq 0 ] || { echo "XCHECK $name FAIL: $failed outputs, see $log"; exit 1; }
[ "$passed" -eq "$expected" ] || fail "$passed outputs reported, $expected expected"
grep -q "^XCHECK RESULT PASS $expected outputs" "$log" || fail "result line is not a pass"
[ "$status" -eq 0 ] || fail "the simulator exited with $status, see $log"
echo "XCHECK $name PASS"
