#!/bin/sh
# Usage: tests/throughput/run.sh [--seeds N] [--floor RATE] [--name NAME]  (output in build/tests/throughput/NAME, exit 1 on any failure)
# Seen to fail: --seeds 1 --floor 0.170, above the 0.1667 that two- and three-pass lanes reach at most, failed all 12 two- and three-pass cases of 60 with "below the floor" and exit 1.

set -u

fail() {
  echo "THROUGHPUT ERROR $*"
  exit 1
}

seeds=20
name=rtl

# Lowest sustained rate of two- and three-pass frames, in results per cycle
floor=0.140
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "option $1 needs a value"
  case $1 in
    --seeds) seeds=$2 ;;
    --floor) floor=$2 ;;
    --name) name=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done
case $seeds in
  ''|*[!0-9]*) fail "--seeds takes a number" ;;
esac
case $floor in
  0.[0-9]*) ;;
  *) fail "--floor takes a rate under 1, such as 0.140" ;;
esac

cd "$(dirname "$0")/../.." || fail "no repository"
export LC_ALL=C

out=build/tests/throughput/$name
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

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
  echo "$PWD/rtl/lane/acl_lane_pkg.sv"
  for file in "$PWD"/rtl/top/*pkg.sv "$PWD"/rtl/common/*.sv; do
    echo "$file"
  done
  for file in "$PWD"/rtl/lane/*.sv "$PWD"/rtl/top/*.sv; do
    case $file in *pkg.sv) ;; *) echo "$file" ;; esac
  done
  echo "$PWD/tests/throughput/acl_throughput_tb.sv"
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

# Cases: passes, configuration traffic, the latest lane start in cycles and the
# seed. Frames of two and three passes take every seed at each stagger; the
# others are checked against their exact rate on fewer.
cases=$out/cases.txt
: > "$cases"
for passes in 1 2 3 4 5 8; do
  count=2
  case $passes in 2|3) count=$seeds ;; esac
  for load in 0 1; do
    for stagger in 0 16 64; do
      seed=1
      while [ "$seed" -le "$count" ]; do
        echo "$passes $load $stagger $seed" >> "$cases"
        seed=$((seed + 1))
      done
    done
  done
done
echo "THROUGHPUT $name: $(grep -c . "$cases") cases, clk $period ns"

# Window of the sustained rate, in cycles from the first descriptor offered
from=8000
to=14000


summary=$out/summary.tsv
echo "passes	ahb_load	stagger	seed	lane	rate	mpps	empty_low	window_low" > "$summary"
cache=$out/cache
status=0
while read -r passes load stagger seed; do
  run=$out/p${passes}_l${load}_t${stagger}_s${seed}
  what="passes $passes load $load stagger $stagger seed $seed"
  code=0
  timeout 600 make -s -f tools/throughput.mk throughput-sim THROUGHPUT_FILES="$list" THROUGHPUT_LOG="$run.log" \
    THROUGHPUT_CACHE="$cache" \
    THROUGHPUT_ARGUMENTS="period_ns=$period passes=$passes ahb_load=$load stagger=$stagger seed=$seed cycles=$to window_from=$from window_to=$to" \
    < /dev/null > "$run.make.log" 2>&1 || code=$?
  line=$(grep '^THROUGHPUT RUN ' "$run.log" 2>/dev/null)
  if [ "$code" -ne 0 ] || [ -z "$line" ]; then
    echo "THROUGHPUT FAIL $what: simulator exit $code, see $run.log"
    status=1
    continue
  fi
  grep '^THROUGHPUT ERROR' "$run.log" && status=1

  # per lane: rate against the exact figure or the floor
  case $passes in
    1|2|3) slots=3 ;;
    *) slots=$passes ;;
  esac
  expected=$(( (to - from) / (2 * slots) ))
  grep '^THROUGHPUT LANE ' "$run.log" | while read -r _ _ lane _ rate _ mpps _ _ _ _ _ _ _ empty _ _ _ late; do
    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$passes" "$load" "$stagger" "$seed" "$lane" "$rate" "$mpps" "$empty" "$late" >> "$summary"
  done
  verdict=$(grep '^THROUGHPUT LANE ' "$run.log" | awk -v passes="$passes" -v expected="$expected" -v floor="$floor" '
    {
      low = expected - 1
      high = expected + 1
      if ($9 > high) bad = bad " lane " $3 " above the limit (" $9 " of " expected ")"
      if ((passes == 2 || passes == 3) && $5 + 0 < floor + 0) bad = bad " lane " $3 " below the floor (" $5 ")"
      if (passes != 2 && passes != 3 && $9 < low) bad = bad " lane " $3 " below its rate (" $9 " of " expected ")"
    }
    END { print bad }')
  if [ -n "$verdict" ]; then
    echo "THROUGHPUT FAIL $what:$verdict"
    status=1
  fi
done < "$cases"

# Table: lowest and highest over the lanes and seeds of each case
echo "THROUGHPUT passes load   sustained (per cycle)   Mpps            lowest 1,000-cycle window from empty"
awk -F '\t' 'NR > 1 {
  key = $1 " " $2
  if (!(key in low) || $6 < low[key]) low[key] = $6
  if (!(key in high) || $6 > high[key]) high[key] = $6
  if (!(key in mlow) || $7 < mlow[key]) mlow[key] = $7
  if (!(key in mhigh) || $7 > mhigh[key]) mhigh[key] = $7
  if (!(key in elow) || $8 < elow[key]) elow[key] = $8
  if (!(key in ehigh) || $8 > ehigh[key]) ehigh[key] = $8
  if (!(key in seen)) order[++n] = key
  seen[key] = 1
}
END {
  for (i = 1; i <= n; i++) {
    key = order[i]
    split(key, part, " ")
    printf "THROUGHPUT %6s %4s   %.4f to %.4f        %.2f to %.2f   %d to %d\n", part[1], part[2], low[key], high[key], mlow[key], mhigh[key], elow[key], ehigh[key]
  }
}' "$summary"

[ "$status" -eq 0 ] || { echo "THROUGHPUT $name FAIL"; exit 1; }
echo "THROUGHPUT $name PASS"
