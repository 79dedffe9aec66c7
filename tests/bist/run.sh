#!/bin/sh
# Usage: tests/bist/run.sh [--rtl DIR] [--lane NETLIST --top NETLIST] [--model FILE] [--name NAME] [--case CASE]
#   (output in build/tests/bist/NAME, exit 1 on any failure)
# Seen to fail: --rtl on a copy of rtl/ whose top/acl_bist_engine_2p.sv has LAST_BACKGROUND = 3'd5 (no 0xFFFF_FFFF
# background) gave counter_a31_sa0 and token_b31_sa1 FAIL: BIST passed, and the fault never changed a read.

set -u

fail() {
  echo "BIST ERROR $*"
  exit 1
}

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

rtl=""
model=""
lane=""
top=""
name=""
only=""
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "option $1 needs a value"
  case $1 in
    --rtl) rtl=$(absolute "$2") ;;
    --model) model=$(absolute "$2") ;;
    --lane) lane=$(absolute "$2") ;;
    --top) top=$(absolute "$2") ;;
    --name) name=$2 ;;
    --case) only=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done

cd "$(dirname "$0")/../.." || fail "no repository"
export LC_ALL=C

if [ -n "$lane$top" ]; then
  [ -n "$lane" ] && [ -n "$top" ] || fail "a netlist run needs both --lane and --top"
  netlist=1
else
  netlist=0
fi
if [ -z "$name" ]; then
  if [ "$netlist" -eq 1 ]; then
    name=netlist_$(basename "$top" .v)
  elif [ -n "$rtl" ]; then
    name=$(basename "$rtl")
  else
    name=rtl
  fi
fi
rtl=${rtl:-$PWD/rtl}
model=${model:-$PWD/model/acl_model_pkg.sv}

out=build/tests/bist/$name
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

if [ "$netlist" -eq 1 ]; then
  for file in "$lane" "$top"; do
    [ -s "$file" ] || fail "netlist $file missing"
  done
  cp "$lane" "$out/lane_netlist.v" && cp "$top" "$out/top_netlist.v" || fail "cannot copy the netlists"
fi

# Cases: name, start, then for each fault the macro (0 to 18), port, bit, address and
# stuck value. Lane macro 4L + 0 is rule way 0, 4L + 1 rule way 1, 4L + 2 descriptor,
# 4L + 3 state; 16 counters, 17 token levels, 18 policer configuration. Port A bit 31
# stuck at 0 and port B bit 31 stuck at 1 are found only with the 0xFFFF_FFFF background.
cases=$out/cases.txt
cat > "$cases" <<'EOF'
pass_ahb         ahb
pass_tap         tap
lane0_rule0_sa0  ahb 0  A 40 255 0
lane1_rule1_sa1  tap 5  A 63 200 1
lane2_desc_sa0   ahb 10 A 17 45  0
lane3_state_sa1  tap 15 A 0  0   1
counter_a31_sa0  ahb 16 A 31 77  0
counter_a31_sa1  tap 16 A 31 130 1
token_b31_sa1    ahb 17 B 31 3   1
polcfg_b12_sa0   tap 18 B 12 254 0
two_faults       ahb 18 A 7  9   1 13 A 50 60 0
EOF
if [ -n "$only" ]; then
  grep -q "^$only " "$cases" || fail "no case $only"
fi

# Instance path of a macro, in the RTL's hierarchy or in the netlists' flat names.
# An escaped name ends in a space, which the paths below keep before each dot.
macro_path() {
  number=$1
  if [ "$number" -ge 16 ]; then
    memory=$(printf '%s\n' "counter token polcfg" | cut -d' ' -f$((number - 15)))
    if [ "$netlist" -eq 1 ]; then
      printf '%s\n' "dut.\\u_update.u_$memory.u_macro "
    else
      printf '%s\n' "dut.u_update.u_$memory.u_macro"
    fi
  else
    memory=$(printf '%s\n' "rule0 rule1 desc state" | cut -d' ' -f$((number % 4 + 1)))
    if [ "$netlist" -eq 1 ]; then
      printf '%s\n' "dut.u_lane$((number / 4)).\\u_$memory.u_macro "
    else
      printf '%s\n' "dut.u_lane$((number / 4)).u_$memory.u_macro"
    fi
  fi
}

# Defines of one fault: the macro model's clock, enables, address and read
# register of that port, and the data output bit that is forced
fault_defines() {
  prefix=$1
  number=$2
  port=$3
  bit=$4
  address=$5
  value=$6
  case $number in
    ''|*[!0-9]*) fail "macro $number is not a number" ;;
  esac
  [ "$number" -le 18 ] || fail "macro $number is over 18"
  path=$(macro_path "$number")
  if [ "$number" -ge 16 ]; then
    core="${path}.i_SRAM_2P_behavioral_bm_bist"
    signal=${port}_
    data=dr_$(printf '%s\n' "$port" | tr AB ab)_r
  else
    [ "$port" = A ] || fail "single-port macro $number has no port $port"
    core="${path}.i_SRAM_1P_behavioral_bm_bist"
    signal=""
    data=dr_r
  fi
  printf '%s\n' "\`define ${prefix}_CLOCK $core.${signal}CLK_MUX"
  printf '%s\n' "\`define ${prefix}_MEN $core.${signal}MEN_MUX"
  printf '%s\n' "\`define ${prefix}_REN $core.${signal}REN_MUX"
  printf '%s\n' "\`define ${prefix}_ADDR $core.${signal}ADDR_MUX"
  printf '%s\n' "\`define ${prefix}_DATA $core.$data[$bit]"
  printf '%s\n' "\`define ${prefix}_OUTPUT ${path}.${port}_DOUT[$bit]"
  printf '%s\n' "\`define ${prefix}_ADDRESS $address"
  printf '%s\n' "\`define ${prefix}_VALUE $value"
}

# Sources shared by every case
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$pdk/sg13g2_sram/verilog
cells=$pdk/sg13g2_stdcell/verilog
[ -f "$cells/sg13g2_stdcell.v" ] || fail "cell models missing in $cells"
cell_models=$cells/sg13g2_stdcell.v

# A netlist gets cell models with 0.1 ns on every flop and latch output, so that
# a flop or macro behind more clock buffers than the flop that feeds it still
# takes that flop's old value, in whatever order the simulator takes zero-delay events.
if [ "$netlist" -eq 1 ]; then
  mkdir -p "$out/models" || fail "cannot make $out/models"
  cell_models=$out/models/sg13g2_stdcell.v
  sed -E 's/^([[:space:]]*)buf[[:space:]]*\((Q|Q_N),/\1buf #0.1 (\2,/' "$cells/sg13g2_stdcell.v" > "$cell_models" \
    || fail "cannot copy the cell models"
  delayed=$(grep -c -E '^[[:space:]]*buf #0\.1 \((Q|Q_N),' "$cell_models")
  [ "$delayed" -ge 20 ] || fail "only $delayed flop and latch outputs delayed in the cell models"
fi
sources=$out/sources.f
{
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cell_models"
  if [ "$netlist" -eq 1 ]; then
    echo "$out/lane_netlist.v"
    echo "$out/top_netlist.v"
  else
    echo "$rtl/lane/acl_lane_pkg.sv"
    for file in "$rtl"/top/*pkg.sv "$rtl"/common/*.sv; do
      echo "$file"
    done
    for file in "$rtl"/lane/*.sv "$rtl"/top/*.sv; do
      case $file in *pkg.sv) ;; *) echo "$file" ;; esac
    done
  fi
  # IDCODE of the release, which a change in metal moves
  echo "$model"
} > "$sources"
while read -r file; do
  [ -f "$file" ] || fail "source $file missing"
done < "$sources"
[ -f tests/bist/acl_bist_tb.sv ] || fail "bench missing"

# Core period, from the constraints' one definition
period=$(sed -n 's/^[[:space:]]*set[[:space:]]\{1,\}core_clock_ns[[:space:]]\{1,\}\([0-9.]\{1,\}\)[[:space:]]*$/\1/p' \
  constraints/core_clock.sdc 2>/dev/null)
case $period in
  ''|*[!0-9.]*) fail "no single core_clock_ns in constraints/core_clock.sdc" ;;
esac

if [ -n "$only" ]; then
  echo "BIST $name: case $only, clk $period ns"
else
  echo "BIST $name: $(grep -c . "$cases") cases, clk $period ns"
fi
printf '%-16s %-5s %-6s %-6s %-6s %-8s %7s %11s  %s\n' case start expect got macro address cycles reads/flips result
failures=0
cases_run=0
largest=0
while read -r case start macro port bit address value macro2 port2 bit2 address2 value2; do
  [ -z "$only" ] || [ "$case" = "$only" ] || continue
  run=$out/$case
  mkdir -p "$run" || fail "cannot make $run"

  # Faults as defines ahead of the bench
  : > "$run/fault.svh"
  if [ -n "$macro" ]; then
    fault_defines FAULT "$macro" "$port" "$bit" "$address" "$value" >> "$run/fault.svh" || exit 1
  fi
  if [ -n "$macro2" ]; then
    fault_defines SECOND_FAULT "$macro2" "$port2" "$bit2" "$address2" "$value2" >> "$run/fault.svh" || exit 1
  fi
  { cat "$sources"; echo "$run/fault.svh"; echo tests/bist/acl_bist_tb.sv; } > "$run/files.f"

  status=0
  timeout 1800 make -s -f tools/bist.mk bist-sim BIST_FILES="$run/files.f" BIST_LOG="$run/sim.log" \
    BIST_ARGUMENTS="start=$start period_ns=$period" < /dev/null > "$run/make.log" 2>&1 || status=$?
  cases_run=$((cases_run + 1))
  [ -f "$run/sim.log" ] || fail "$case: the simulator wrote no log (exit $status), see $run/make.log"
  [ "$status" -ne 124 ] || fail "$case: time-out after 1800 s, see $run/sim.log"
  line=$(grep '^BIST RESULT ' "$run/sim.log")
  [ -n "$line" ] || fail "$case: no result (exit $status), see $run/sim.log"
  [ "$status" -eq 0 ] || fail "$case: the simulator exited with $status, see $run/sim.log"
  grep -q '^BIST ERROR' "$run/sim.log" && fail "$case: $(grep '^BIST ERROR' "$run/sim.log")"

  set -- $line
  [ $# -eq 20 ] && [ "$3" = start ] && [ "${11}" = status ] && [ "${13}" = cycles ] && [ "${15}" = fault_reads ] \
    || fail "$case: unparsed result line: $line"
  before=$(($6))
  ahb=$(($8))
  tap=$((${10}))
  top_status=$((${12}))
  cycles=${14}
  reads=${16}
  reads2=${17}
  flips=${19}
  flips2=${20}

  # Expected report: done, and fail with the lowest failing macro and its address,
  # or a pass with zero fields
  expect=pass
  expected_word=$((1 << 1))
  if [ -n "$macro" ]; then
    expect=fail
    first_macro=$macro
    first_address=$address
    if [ -n "$macro2" ] && [ "$macro2" -lt "$macro" ]; then
      first_macro=$macro2
      first_address=$address2
    fi
    expected_word=$(((1 << 1) | (1 << 2) | (first_macro << 8) | (first_address << 16)))
  fi
  got_fail=$(((ahb >> 2) & 1))
  got_macro=$(((ahb >> 8) & 31))
  got_address=$(((ahb >> 16) & 255))
  [ "$got_fail" -eq 1 ] && got=fail || got=pass

  problems=""
  [ "$ahb" -eq "$expected_word" ] || problems="$problems BIST_STATUS $(printf 0x%08x "$ahb") expected $(printf 0x%08x "$expected_word");"
  [ "$tap" -eq "$ahb" ] || problems="$problems TAP read $(printf 0x%08x "$tap");"
  [ "$before" -eq 0 ] || problems="$problems BIST_STATUS before start $(printf 0x%08x "$before");"
  [ $(((top_status >> 3) & 1)) -eq 1 ] && [ $(((top_status >> 4) & 1)) -eq "$got_fail" ] \
    || problems="$problems STATUS $(printf 0x%02x "$top_status");"
  [ "$cycles" -le 25000 ] || problems="$problems $cycles cycles over 25,000;"
  if [ -n "$macro" ] && [ "$flips" -eq 0 ]; then
    problems="$problems fault never changed a read ($reads reads of the address);"
  fi
  if [ -n "$macro2" ] && [ "$flips2" -eq 0 ]; then
    problems="$problems second fault never changed a read ($reads2 reads of the address);"
  fi
  [ "$cycles" -gt "$largest" ] && largest=$cycles

  if [ -z "$problems" ]; then
    result=PASS
  else
    result=FAIL
    [ "$expect" = fail ] && [ "$got" = pass ] && problems=" fault missed by BIST;$problems"
    failures=$((failures + 1))
  fi
  printf '%-16s %-5s %-6s %-6s %-6s %-8s %7s %11s  %s%s\n' "$case" "$start" "$expect" "$got" "$got_macro" \
    "$got_address" "$cycles" "$((reads + reads2))/$((flips + flips2))" "$result" "$problems"
done < "$cases"

[ "$cases_run" -gt 0 ] || fail "no case ran"
echo "FIGURE bist_cycles $largest"
if [ "$failures" -gt 0 ]; then
  echo "BIST $name FAIL: $failures of $cases_run cases, see $out"
  exit 1
fi
echo "BIST $name PASS: $cases_run cases"
