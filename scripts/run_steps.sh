#!/bin/bash
# Check steps in sequence

# Each argument is NAME=COMMAND. Every step runs even after a failure, so one
# run shows all that is broken; the last line counts the steps.
set -u

passed=0
failed=0
failed_names=""
mkdir -p build/steps

for step in "$@"; do
    name=${step%%=*}
    command=${step#*=}
    log=build/steps/$name.log
    echo "=== $name: $command"
    start=$(date +%s)
    bash -o pipefail -c "$command" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
    if [ "$status" -eq 0 ]; then
        echo "=== $name passed in $(( $(date +%s) - start )) s"
        passed=$((passed + 1))
    else
        echo "=== $name FAILED with exit $status in $(( $(date +%s) - start )) s (log in $log)"
        failed=$((failed + 1))
        failed_names="$failed_names $name"
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
