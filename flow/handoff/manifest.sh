#!/bin/sh
# Manifest of a hand-off folder: flow/handoff/manifest.sh write|check FOLDER LEVEL FROM FILE...
# write lists each file with its SHA-256 and size under the commit that built
# it; check fails on a file missing, changed, unlisted or left over.

set -u
export LC_ALL=C

[ $# -ge 5 ] || { echo "usage: manifest.sh write|check FOLDER LEVEL FROM FILE..."; exit 2; }
action=$1
folder=$2
level=$3
from=$4
shift 4
manifest=$folder/manifest.tsv

fail() {
    echo "MANIFEST FAIL $level: $*"
    exit 1
}

for file in "$@"; do
    [ -s "$folder/$file" ] || fail "$folder/$file is missing or empty"
done

if [ "$action" = write ]; then
    commit=$(git rev-parse HEAD) || fail "no commit"
    if [ -z "$(git status --porcelain)" ]; then
        tree=clean
    else
        tree="with changes not committed"
    fi
    {
        echo "# Hand-off of $level, written by flow/handoff/manifest.sh from the databases in $(cd "$from" && pwd -P)"
        echo "# commit $commit, tree $tree"
        printf 'sha256\tbytes\tfile\n'
        for file in "$@"; do
            printf '%s\t%s\t%s\n' "$(sha256sum "$folder/$file" | cut -d' ' -f1)" "$(wc -c < "$folder/$file")" "$file"
        done
    } > "$manifest.tmp" || fail "cannot write $manifest"
    mv "$manifest.tmp" "$manifest"
    echo "manifest $level: $# files, commit $commit, tree $tree"
    exit 0
fi
[ "$action" = check ] || { echo "usage: manifest.sh write|check FOLDER LEVEL FROM FILE..."; exit 2; }

# Check: the listed files are exactly the expected ones and the folder's own
[ -f "$manifest" ] || fail "no manifest in $folder"
head -2 "$manifest" | grep -q '^# commit [0-9a-f]\{40\}, tree ' || fail "no commit line in $manifest"
listed=$(grep -v '^#' "$manifest" | tail -n +2 | cut -f3 | sort)
expected=$(printf '%s\n' "$@" | sort)
present=$(cd "$folder" && ls -A | grep -v '^manifest.tsv$' | sort)
[ "$listed" = "$expected" ] || fail "the manifest lists $(echo "$listed" | wc -l) files, $# are expected: $(printf '%s\n' "$listed" "$expected" | sort | uniq -u | head -3 | tr '\n' ' ')"
[ "$present" = "$expected" ] || fail "the folder holds other files than expected: $(printf '%s\n' "$present" "$expected" | sort | uniq -u | head -3 | tr '\n' ' ')"
status=0
grep -v '^#' "$manifest" | tail -n +2 | while IFS="$(printf '\t')" read -r hash bytes file; do
    actual=$(sha256sum "$folder/$file" | cut -d' ' -f1)
    [ "$actual" = "$hash" ] || { echo "MANIFEST FAIL $level: $file differs from its hash"; exit 1; }
done || status=1
[ $status -eq 0 ] || exit 1
echo "MANIFEST PASS $level: $# files as listed, $(sed -n 2p "$manifest" | cut -c3-)"
