#!/bin/sh
# Dot-product unit bench

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/dot}
count=${COUNT:-5000}
seed=${SEED:-1}
jobs=${JOBS:-4}
mkdir -p "$build"

# Use the configured lane count, or LANES from the environment on a copy of the configuration
include="$root/rtl"
if [ -n "$LANES" ]; then
    mkdir -p "$build/config"
    sed "s/localparam integer LANES = [0-9]*;/localparam integer LANES = $LANES;/" \
        "$root/rtl/attn_config.vh" > "$build/config/attn_config.vh"
    include="$build/config"
    echo "dot: lanes set to $LANES"
fi

# Build the harness
echo "dot: building in $build"
if ! verilator --cc --exe --build -j "$jobs" -O2 -Wno-fatal -Wno-UNUSEDPARAM -Wno-LATCH \
    -I"$include" -I"$root/rtl" --top-module dot_unit_top -Mdir "$build/obj" -o dot_unit \
    "$root/tests/unit/dot/dot_unit_top.sv" "$root/tests/unit/dot/ICGx1_ASAP7_75t_R.v" \
    "$root/rtl/attn_dot.v" "$root/rtl/attn_fp_add.v" "$root/rtl/attn_bf16_mul.v" \
    "$root/rtl/attn_clock_gate.v" \
    "$root/tests/unit/dot/dot_unit_main.cpp" > "$build/build.log" 2>&1; then
    echo "dot: build failed, see $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# Generate the model's vectors
vectors="$build/dot.vec"
if [ ! -s "$vectors" ] || [ "$(wc -l < "$vectors")" -ne "$count" ]; then
    echo "dot: generating $count vectors"
    if ! python3 "$root/model/gen_unit_vectors.py" dot "$count" "$seed" > "$vectors.tmp"; then
        echo "dot: vector generation failed"
        echo "0 passed, 1 failed"
        exit 1
    fi
    mv "$vectors.tmp" "$vectors"
fi

# Run back to back and with gaps
passed=0
failed=0
for mode in back_to_back gaps; do
    echo "dot: running $mode"
    "$build/obj/dot_unit" "$mode" "$vectors" "$seed" > "$build/$mode.log" 2>&1 || true
    grep -e FAIL -e latency -e "marker delay" "$build/$mode.log" | head -n 12 || true
    result=$(grep -E "^dot $mode: [0-9]+ passed, [0-9]+ failed$" "$build/$mode.log" || true)
    if [ -z "$result" ]; then
        echo "dot: $mode gave no result line"
        failed=$((failed + 1))
        continue
    fi
    echo "$result"
    mode_passed=$(echo "$result" | sed 's/.*: \([0-9]*\) passed.*/\1/')
    mode_failed=$(echo "$result" | sed 's/.*, \([0-9]*\) failed/\1/')
    if [ "$mode_passed" -ne "$count" ] && [ "$mode_failed" -eq 0 ]; then
        mode_failed=1
    fi
    passed=$((passed + mode_passed))
    failed=$((failed + mode_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
