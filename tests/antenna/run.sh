#!/usr/bin/env bash
# Strict antenna check of a merged GDS.
#
# The kit's antenna deck counts a gate as protected when any diode joins its
# net, even one that only a higher metal reaches, so the lower metals'
# charge is never counted against the gate. This run derives, at run time and
# into the build folder, a stricter deck from the kit's: the diode counts only
# from the layer at which it is joined, and each layer's ratio is compared
# with the limit without a diode. Nothing of the kit is copied into the
# project.
#
# Usage: tests/antenna/run.sh GDS TOPCELL OUTDIR
# Writes OUTDIR/strict.drc, OUTDIR/antenna.lyrdb, OUTDIR/antenna.log and
# OUTDIR/summary.txt; exits 1 on any marker, on a missing report or on a
# klayout failure. Paths are made absolute, since the deck writes its report
# relative to the GDS.
set -euo pipefail
gds=$(realpath -e "$1") || { echo "antenna: no GDS $1"; exit 1; }
top=$2
mkdir -p "$3"
out=$(realpath "$3")
: "${PDK_ROOT:?PDK_ROOT is not set}"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$decks/antenna.drc" || { echo "antenna: no kit deck at $decks/antenna.drc"; exit 1; }
rm -f "$out/antenna.lyrdb" "$out/summary.txt"

# The three edits; each must take, or the deck is not the strict one
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    grep -qF "$pattern" "$out/strict.drc" || { echo "antenna: the kit's deck changed, edit not applied: $pattern"; exit 1; }
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    > "$out/antenna.log" 2>&1 || { tail -20 "$out/antenna.log"; echo "antenna: klayout failed"; exit 1; }
"${PYTHON:-python3}" "$(dirname "$0")/summary.py" "$out/antenna.lyrdb" | tee "$out/summary.txt"
