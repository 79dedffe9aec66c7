#!/bin/sh
# Own test of the hand-off read-back: flow/handoff/self_test.sh HANDOFF FLAT OUT [MAKE_VARIABLES...]
# Each case copies the hand-off or the flat timing with one fault, runs the
# step of 'make handoff-check' that must catch it, and expects that step to
# fail with its own message: a timing view or abstract without the pin tdo,
# an abstract with tdo moved along its edge, a constraint file that sources
# the flow's helper, a file missing from the folder, and a flat slack lowered
# by 30 ps on the AHB-Lite output that meets the limit with the most margin.
# The abstract comparison must first pass on the unchanged copy.

set -u
export LC_ALL=C

[ $# -ge 3 ] || { echo "usage: self_test.sh HANDOFF FLAT OUT [MAKE_VARIABLES...]"; exit 2; }
handoff=$1
flat=$2
out=$3
shift 3

for file in "$handoff/acl_top/acl_top_func_slow.lib" "$handoff/acl_top/acl_top.lef" "$flat/timing/func_slow.ports.tsv"; do
    [ -s "$file" ] || { echo "self-test: $file is missing; run make handoff and flat timing first"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# A hand-off copy of linked files, in which a changed file is written anew
copy_handoff() {
    mkdir -p "$out/$1"
    cp -al "$handoff/acl_lane" "$handoff/acl_top" "$out/$1/" || exit 1
}
replace() {
    "$@" > "$target.new" && mv "$target.new" "$target" || { echo "self-test: cannot write $target"; exit 1; }
}
# The top's manifest written again, so that only the fault itself is wrong
rewrite_manifest() {
    files=$(grep -v '^#' "$out/$1/acl_top/manifest.tsv" | tail -n +2 | cut -f3)
    from=$(sed -n '1s/.* from the databases in //p' "$out/$1/acl_top/manifest.tsv")
    rm "$out/$1/acl_top/manifest.tsv"
    flow/handoff/manifest.sh write "$out/$1/acl_top" acl_top "$from" $files > /dev/null || exit 1
}

status=0
expect() {
    name=$1
    message=$2
    shift 2
    if make --no-print-directory "$@" > "$out/$name.log" 2>&1; then
        echo "self-test $name: passed, but must fail"
        status=1
    elif grep -q -- "$message" "$out/$name.log"; then
        echo "self-test $name: fails as it must"
        grep -h -- "$message" "$out/$name.log" | head -1 | sed 's/^/    /'
    else
        echo "self-test $name: fails without the message '$message', see $out/$name.log"
        status=1
    fi
}

expect_pass() {
    name=$1
    shift
    if make --no-print-directory "$@" > "$out/$name.log" 2>&1; then
        echo "self-test $name: passes as it must"
    else
        echo "self-test $name: fails, but must pass, see $out/$name.log"
        status=1
    fi
}

# Liberty view without the pin tdo
copy_handoff liberty_pin
target=$out/liberty_pin/acl_top/acl_top_func_slow.lib
replace awk '/^ *pin\("tdo"\) \{/ { skip = 1 } skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' "$handoff/acl_top/acl_top_func_slow.lib"
rewrite_manifest liberty_pin
expect liberty_pin "has no pin tdo in its Liberty view" "$@" HANDOFF=$out/liberty_pin HANDOFF_CHECK=$out/liberty_pin/check \
    HANDOFF_FLAT=$flat $out/liberty_pin/check/acl_top/views_func_slow.tsv

# Abstract without the pin tdo
copy_handoff lef_pin
target=$out/lef_pin/acl_top/acl_top.lef
replace awk '/^  PIN tdo$/ { skip = 1 } skip { if ($0 ~ /^  END tdo$/) skip = 0; next } { print }' "$handoff/acl_top/acl_top.lef"
rewrite_manifest lef_pin
expect lef_pin "has no pin tdo in its abstract view" "$@" HANDOFF=$out/lef_pin HANDOFF_CHECK=$out/lef_pin/check \
    HANDOFF_FLAT=$flat $out/lef_pin/check/acl_top/views_func_slow.tsv

# Abstract as handed off, then with tdo moved east by its own width
copy_handoff lef_moved
expect_pass lef_unchanged "$@" HANDOFF=$out/lef_moved HANDOFF_CHECK=$out/lef_unchanged/check \
    $out/lef_unchanged/check/abstract.txt
target=$out/lef_moved/acl_top/acl_top.lef
replace awk '/^  PIN tdo$/ { inside = 1 } inside && $1 == "RECT" { width = $4 - $2; $0 = sprintf("        RECT  %g %s %g %s ;", $2 + width, $3, $4 + width, $5) }
    /^  END tdo$/ { inside = 0 } { print }' "$handoff/acl_top/acl_top.lef"
rewrite_manifest lef_moved
expect lef_moved "new  *acl_top pin tdo shape" "$@" HANDOFF=$out/lef_moved HANDOFF_CHECK=$out/lef_moved/check \
    $out/lef_moved/check/abstract.txt

# Constraints that source the budget helper
copy_handoff sdc_source
target=$out/sdc_source/acl_top/acl_top_func_slow.sdc
replace sed '/^set_propagated_clock \[get_clocks {clk}\]$/a source /opt/signoff/sdc.tcl' "$handoff/acl_top/acl_top_func_slow.sdc"
rewrite_manifest sdc_source
expect sdc_source "invalid command name \"source\"" "$@" HANDOFF=$out/sdc_source HANDOFF_CHECK=$out/sdc_source/check \
    $out/sdc_source/check/constraints.txt

# A constraint file missing from the top's folder
copy_handoff missing_file
rm "$out/missing_file/acl_top/acl_top_tap_fast.sdc"
expect missing_file "acl_top_tap_fast.sdc is missing" "$@" HANDOFF=$out/missing_file HANDOFF_CHECK=$out/missing_file/check \
    $out/missing_file/check/files.txt

# Flat slack lowered by 30 ps on the worst AHB-Lite output, whose row passes
mkdir -p "$out/flat_slack/flat"
cp -al "$flat/timing" "$out/flat_slack/flat/" || exit 1
target=$out/flat_slack/flat/timing/func_slow.ports.tsv
port=$(awk -F'\t' '$1 ~ /^(hreadyout|hrdata\[|hresp)/ && $3 != "-" { print $3 "\t" $1 }' "$flat/timing/func_slow.ports.tsv" | sort -g | head -1 | cut -f2)
[ -n "$port" ] || { echo "self-test: no timed AHB-Lite output in $flat/timing/func_slow.ports.tsv"; exit 1; }
replace awk -F'\t' -v OFS='\t' -v port="$port" '$1 == port { $3 = sprintf("%.6f", $3 - 0.030) } { print }' "$flat/timing/func_slow.ports.tsv"
echo "self-test flat_slack: setup slack of $port lowered by 0.030 ns"
expect flat_slack "func slow  *ahb out .* FAIL" "$@" HANDOFF=$handoff HANDOFF_CHECK=$out/flat_slack/check \
    HANDOFF_FLAT=$out/flat_slack/flat $out/flat_slack/check/acl_top/views_func_slow.tsv

exit $status
