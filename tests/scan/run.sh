#!/bin/sh
# Usage: tests/scan/run.sh --lane NETLIST [--lane-order TSV] [--top NETLIST [--top-order TSV]] [--name NAME] [--margin CYCLES] [--seed N]
#   (order files default to scan_chains.tsv beside each netlist; output in build/tests/scan/NAME, with the traced chains
#   as the hand-off file scan_chains.tsv there when every chain traces; exit 1 on any failure)
# Seen to fail: copies of build/acl_lane/4_place.v with the SCD pin of one flop on chain 1 tied to 1'b0 (chain 1 FAIL,
# broken in the trace and no delay in the simulation), with the SCE pin of one flop on chain 2 tied to 1'b0 (chain 2
# FAIL in the simulation alone), and with two neighbouring flops of chain 0 swapped (chain 0 FAIL, order differs).

set -u

fail() {
  echo "SCAN ERROR $*"
  exit 1
}

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

lane=""
lane_order=""
top=""
top_order=""
name=""
margin=200
seed=1
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "option $1 needs a value"
  case $1 in
    --lane) lane=$(absolute "$2") ;;
    --lane-order) lane_order=$(absolute "$2") ;;
    --top) top=$(absolute "$2") ;;
    --top-order) top_order=$(absolute "$2") ;;
    --name) name=$2 ;;
    --margin) margin=$2 ;;
    --seed) seed=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done

cd "$(dirname "$0")/../.." || fail "no repository"
export LC_ALL=C

[ -n "$lane" ] || fail "--lane is needed, at both levels"
[ -n "$lane_order" ] || lane_order=$(dirname "$lane")/scan_chains.tsv
if [ -n "$top" ]; then
  [ -n "$top_order" ] || top_order=$(dirname "$top")/scan_chains.tsv
  level=top
else
  [ -z "$top_order" ] || fail "--top-order without --top"
  level=lane
fi
[ -n "$name" ] || name=${level}_$(basename "$lane" .v)
case $margin in
  ''|*[!0-9]*) fail "margin $margin is not a number" ;;
esac
[ "$margin" -ge 64 ] || fail "margin $margin is under the 64 cycles that a match needs"

out=build/tests/scan/$name
rm -rf "$out"
mkdir -p "$out/models" || fail "cannot make $out"

# Inputs are copied, so a flow run that rewrites them meanwhile does not matter
for file in "$lane" "$lane_order" ${top:+"$top"} ${top_order:+"$top_order"}; do
  [ -s "$file" ] || fail "input $file missing"
done
cp "$lane" "$out/lane.v" && cp "$lane_order" "$out/lane_order.tsv" || fail "cannot copy the lane's files"
if [ -n "$top" ]; then
  cp "$top" "$out/top.v" && cp "$top_order" "$out/top_order.tsv" || fail "cannot copy the top's files"
fi

# Cell models with 0.1 ns on every flop and latch output, so that a flop behind
# more clock buffers than its neighbour still takes the neighbour's old value,
# in whatever order the simulator takes zero-delay events.
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$pdk/sg13g2_stdcell/verilog
sram=$pdk/sg13g2_sram/verilog
[ -f "$cells/sg13g2_stdcell.v" ] || fail "cell models missing in $cells"
sed -E 's/^([[:space:]]*)buf[[:space:]]*\((Q|Q_N),/\1buf #0.1 (\2,/' "$cells/sg13g2_stdcell.v" > "$out/models/sg13g2_stdcell.v" \
  || fail "cannot copy the cell models"
delayed=$(grep -c -E '^[[:space:]]*buf #0\.1 \((Q|Q_N),' "$out/models/sg13g2_stdcell.v")
[ "$delayed" -ge 20 ] || fail "only $delayed flop and latch outputs delayed in the cell models"

# Chains traced in the netlist against the order files
models="$out/models/sg13g2_stdcell.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
if [ "$level" = top ]; then
  python3 tests/scan/chains.py --lane "$out/lane.v" --lane-order "$out/lane_order.tsv" \
    --top "$out/top.v" --top-order "$out/top_order.tsv" --models $models --handoff "$out/scan_chains.tsv" > "$out/trace.log" 2>&1
else
  python3 tests/scan/chains.py --lane "$out/lane.v" --lane-order "$out/lane_order.tsv" --models $models \
    --handoff "$out/scan_chains.tsv" > "$out/trace.log" 2>&1
fi
trace_status=$?
grep -q '^SCAN TRACE ERROR' "$out/trace.log" && { cat "$out/trace.log"; fail "netlist not traced"; }
chains=$(grep -c '^SCAN TRACE ' "$out/trace.log")
[ "$level" = top ] && expected_chains=16 || expected_chains=4
[ "$chains" -eq "$expected_chains" ] || { cat "$out/trace.log"; fail "$chains chains traced, $expected_chains expected"; }
[ "$(grep -c -v '^SCAN TRACE ' "$out/trace.log")" -eq 0 ] || { cat "$out/trace.log"; fail "unparsed lines from the trace"; }

# Chain lengths in flops from the order files: top segment k, then lane segment k mod 4
awk -F'\t' -v level="$level" '
  FILENAME ~ /lane_order/ && !/^#/ && $4 != "-" { lane[$1]++ }
  FILENAME ~ /top_order/ && !/^#/ && $4 != "-" { top[$1]++ }
  END {
    for (chain = 0; chain < (level == "top" ? 16 : 4); chain++) {
      length_flops = level == "top" ? top[chain] + lane[chain % 4] : lane[chain]
      print chain, length_flops + 0
    }
  }' "$out/lane_order.tsv" ${top:+"$out/top_order.tsv"} > "$out/lengths.txt" || fail "cannot read the order files"
longest=$(sort -k2 -n "$out/lengths.txt" | tail -1 | cut -d' ' -f2)
[ "$longest" -gt 0 ] || fail "order files give no flops"
cycles=$((longest + margin))

# File list: kit models, netlists, bench
list=$out/files.f
{
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$out/models/sg13g2_stdcell.v"
  echo "$out/lane.v"
  [ "$level" = top ] && echo "$out/top.v"
  echo "tests/scan/acl_scan_tb.sv"
} > "$list"
while read -r file; do
  [ -f "$file" ] || fail "source $file missing"
done < "$list"

# Simulation
log=$out/sim.log
defines=""
[ "$level" = top ] && defines=SCAN_TOP
status=0
timeout 1200 make -s -f tools/scan.mk scan-sim SCAN_FILES="$list" SCAN_LOG="$log" SCAN_DEFINES="$defines" \
  SCAN_ARGUMENTS="cycles=$cycles seed=$seed" > "$out/make.log" 2>&1 || status=$?
[ -f "$log" ] || fail "the simulator wrote no log (exit $status), see $out/make.log"
[ "$status" -ne 124 ] || fail "time-out after 1200 s, see $log"
grep -q '^SCAN CYCLES ' "$log" || fail "the simulation did not finish (exit $status), see $log"
[ "$status" -eq 0 ] || fail "the simulator exited with $status, see $log"

# Verdict per chain: trace, order and simulated delay all equal to the chain's length
echo "SCAN $name: $level, $chains chains, $cycles shift cycles at 40 ns"
printf '%-6s %7s %7s %8s %7s  %s\n' chain length traced latches delay result
failures=0
while read -r chain length_flops; do
  trace_line=$(grep "^SCAN TRACE [A-Z]* chain $chain " "$out/trace.log")
  sim_line=$(grep "^SCAN CHAIN $chain DELAY " "$log")
  [ -n "$sim_line" ] || fail "no result for chain $chain in $log"
  traced=$(echo "$trace_line" | sed -n 's/.* flops \([0-9]*\) .*/\1/p')
  latches=$(echo "$trace_line" | sed -n 's/.* latches \([0-9]*\) .*/\1/p')
  delay=$(echo "$sim_line" | cut -d' ' -f5)
  result=PASS
  detail=""
  case $trace_line in
    "SCAN TRACE PASS "*) ;;
    *) result=FAIL; detail="trace: ${trace_line#SCAN TRACE FAIL chain $chain }" ;;
  esac
  if [ "$delay" != "$length_flops" ]; then
    result=FAIL
    detail="$detail${detail:+; }simulation: delay $delay, ${sim_line#SCAN CHAIN $chain DELAY $delay }"
  fi
  printf '%-6s %7s %7s %8s %7s  %s %s\n' "$chain" "$length_flops" "${traced:--}" "${latches:--}" "$delay" "$result" "$detail"
  [ "$result" = PASS ] || failures=$((failures + 1))
done < "$out/lengths.txt"

# Balance: longest within 2% of the shortest
shortest=$(sort -k2 -n "$out/lengths.txt" | head -1 | cut -d' ' -f2)
spread=$(awk -v long="$longest" -v short="$shortest" 'BEGIN { printf "%.2f", 100 * (long - short) / short }')
if awk -v long="$longest" -v short="$shortest" 'BEGIN { exit !(long - short <= 0.02 * short) }'; then
  echo "SCAN balance PASS: longest $longest, shortest $shortest flops ($spread%)"
else
  echo "SCAN balance FAIL: longest $longest, shortest $shortest flops ($spread%, over 2%)"
  failures=$((failures + 1))
fi

gating=$(grep '^SCAN GATING ' "$log")
echo "$gating"
case $gating in
  "SCAN GATING PASS "*) ;;
  *) failures=$((failures + 1)) ;;
esac

[ "$trace_status" -eq 0 ] || [ "$failures" -gt 0 ] || fail "the trace exited with $trace_status but no chain failed"
if [ "$failures" -gt 0 ]; then
  echo "SCAN $name FAIL: $failures failures, see $out"
  exit 1
fi
echo "SCAN $name PASS"
