#!/bin/bash
# Patched source copies made by several runs of make at once
#
# make signoff starts its layouts side by side, and each run of make asks for
# the patched copies of the sources (release 1.1, the 900 MHz grade and the
# spare base) that its level reads. This test makes the three copies once in
# one run of make, then, from empty folders, in four runs of make at once,
# three times over. It passes when every run exits 0 and every copy made side
# by side holds the same files, with the same text, as the copy made alone.
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/tests/sources}
rounds=3

copies() {
    echo "ECO_TOP_SRC=$1/eco/src GRADE_900_SRC=$1/grade_900/src SPARES_900_SRC=$1/spares_900/src"
}

rm -rf "$work"
mkdir -p "$work"
# shellcheck disable=SC2046
if ! make --no-print-directory $(copies "$work/alone") spares_900-sources > "$work/alone.log" 2>&1; then
    echo "sources side by side: FAILED, the copies made alone did not build (log in $work/alone.log)"
    exit 1
fi

failed=0
for round in $(seq 1 $rounds); do
    dir=$work/round$round
    pids=()
    for target in spares_900-sources grade_900-sources attn_top_eco-sources spares_900-sources; do
        n=${#pids[@]}
        # shellcheck disable=SC2046
        make --no-print-directory $(copies "$dir") "$target" > "$dir.$n.log" 2>&1 &
        pids+=($!)
    done
    for n in "${!pids[@]}"; do
        if ! wait "${pids[$n]}"; then
            echo "sources side by side: round $round, run $n FAILED:"
            grep -h FAILED "$dir.$n.log" | head -n 3
            failed=$((failed + 1))
        fi
    done
    for copy in eco grade_900 spares_900; do
        if ! diff -r -q --exclude=.patched --exclude=.sources "$work/alone/$copy/src" "$dir/$copy/src" > "$dir.$copy.diff" 2>&1; then
            echo "sources side by side: round $round, the $copy copy differs from the copy made alone:"
            head -n 3 "$dir.$copy.diff"
            failed=$((failed + 1))
        fi
    done
done

files=$(find "$work/alone" -path "*/src/*" -type f | wc -l)
if [ "$failed" -ne 0 ]; then
    echo "sources side by side: FAILED, $failed misses in $rounds rounds of four runs"
    exit 1
fi
echo "sources side by side: passed, $rounds rounds of four runs, each copy equal to the copy made alone ($files files)"
