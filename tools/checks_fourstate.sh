#!/bin/bash
# Four-state simulation with Poppy

set -u

if [ $# -ne 4 ]; then
    echo "usage: $0 FILE_LIST TOP SEED LOG"
    exit 1
fi
file_list=$1
top=$2
seed=$3
log=$4

if ! command -v poppy > /dev/null; then
    echo "fourstate: FAILED, the simulator is not installed"
    exit 1
fi
if [ ! -f "$file_list" ]; then
    echo "fourstate: FAILED, missing $file_list"
    exit 1
fi

# Run from X in every register
# Poppy exits 1 on $error or a failed assertion, and the bench's last line
# must also say FOURSTATE PASS.
echo "fourstate: simulating $top with seed $seed"
start=$(date +%s)
poppy sim -f "$file_list" --timescale 1ns/1ps --top "$top" --seed "$seed" --threads 4 --build-threads 4 > "$log" 2>&1
status=$?
grep -iE "^fourstate:|FOURSTATE|error" "$log" | head -n 20
echo "fourstate: simulation took $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ] || [ "$(grep -E '^FOURSTATE (PASS|FAIL)' "$log" | tail -n 1)" != "FOURSTATE PASS" ]; then
    echo "fourstate: FAILED (exit $status), log in $log"
    exit 1
fi
echo "fourstate: passed"
