#!/usr/bin/env bash
# Base layers of a changed GDS against the base release's, by XOR.
#
# Usage: flow/metal/base_xor.sh BASE_GDS CHANGED_GDS TOPCELL OUTDIR
# THREADS (default 2) sets the XOR's threads and BASE_XOR_TIMEOUT (default
# 1800 s) its limit. Writes OUTDIR/summary.txt, OUTDIR/layers.txt (the class
# of every layer of the kit) and OUTDIR/base_xor.log, and exits 0 only when
# klayout ends cleanly and the summary's last line is 'base_xor: PASS'.
set -euo pipefail
if [ $# -ne 4 ]; then
    echo "usage: $0 BASE_GDS CHANGED_GDS TOPCELL OUTDIR"
    exit 1
fi
base=$(realpath -e "$1") || { echo "base_xor: FAIL no base GDS $1"; exit 1; }
changed=$(realpath -e "$2") || { echo "base_xor: FAIL no changed GDS $2"; exit 1; }
top=$3
mkdir -p "$4"
out=$(realpath "$4")
: "${PDK_ROOT:?PDK_ROOT is not set}"
layers=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
test -f "$layers" || { echo "base_xor: FAIL no layer properties at $layers"; exit 1; }
rm -f "$out/summary.txt" "$out/layers.txt"

status=0
timeout -k 10 "${BASE_XOR_TIMEOUT:-1800}" klayout -b -rd base="$base" -rd changed="$changed" -rd top="$top" \
    -rd layers="$layers" -rd threads="${THREADS:-2}" -rd summary="$out/summary.txt" -rd classes="$out/layers.txt" \
    -r "$(dirname "$0")/base_xor.py" > "$out/base_xor.log" 2>&1 || status=$?

if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "base_xor: FAIL timed out after ${BASE_XOR_TIMEOUT:-1800} s"
    exit 1
fi
verdict=$(tail -1 "$out/summary.txt" 2>/dev/null || true)
if [ -s "$out/summary.txt" ]; then
    cat "$out/summary.txt"
else
    tail -20 "$out/base_xor.log"
fi
if [ "$status" -eq 0 ] && [ "$verdict" = "base_xor: PASS" ]; then
    exit 0
fi
case $verdict in
    "base_xor: FAIL"*) ;;
    *) echo "base_xor: FAIL klayout exited with $status and no verdict" ;;
esac
exit 1
