#!/bin/bash
# Crossing of the block's figures with Poppy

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
    echo "crossing: FAILED, the simulator is not installed"
    exit 1
fi
if [ ! -f "$file_list" ]; then
    echo "crossing: FAILED, missing $file_list"
    exit 1
fi

# Run the bench to its summary
# Poppy exits 1 on $error, and the bench's last line must also say
# CROSSING PASS. The time-out ends a run that hangs past the bench's watchdog.
echo "crossing: simulating $top with seed $seed"
start=$(date +%s)
timeout 300 poppy sim -f "$file_list" --timescale 1ns/1ps --top "$top" --seed "$seed" --threads 2 --build-threads 2 > "$log" 2>&1
status=$?
grep -E "^ERROR" "$log" | head -n 5
grep -E "^crossing:|^CROSSING" "$log" | tail -n 20
echo "crossing: simulation took $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ] || [ "$(grep -E '^CROSSING (PASS|FAIL)' "$log" | tail -n 1)" != "CROSSING PASS" ]; then
    echo "crossing: FAILED (exit $status), log in $log"
    exit 1
fi
echo "crossing: passed"
