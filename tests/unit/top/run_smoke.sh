#!/bin/bash
# Top smoke tests

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/rtl_top/smoke}
SEED=${SEED:-1}
TESTS=${TESTS:-"block registers core_reset apb_reset writeback backpressure framing"}

# The clock gate wrapper instantiates the kit's cell, so its model is needed
KIT_CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$BUILD"
if [ ! -f "$KIT_CELLS" ]; then
    echo "smoke: FAIL, the kit's cell model $KIT_CELLS is missing"
    exit 1
fi

# Write a random block and the reference model's results
echo "smoke: writing block $SEED"
if ! python3 "$ROOT/tests/unit/top/make_block.py" "$SEED" "$BUILD/block.hex" "$BUILD/expected.hex"; then
    echo "smoke: FAIL, no block"
    exit 1
fi

# Build the bench with the whole RTL
echo "smoke: building"
if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -I"$ROOT/rtl" -I"$ROOT/rtl/generated" --top-module attn_top_smoke_tb -Mdir "$BUILD/obj" -o smoke \
        "$ROOT"/rtl/*.v "$ROOT"/rtl/generated/*.v "$ROOT/tb/models/fakeram_256x128.v" "$KIT_CELLS" \
        "$ROOT/tests/unit/top/attn_top_smoke_tb.sv" > "$BUILD/build.log" 2>&1; then
    echo "smoke: FAIL, the build stopped (see $BUILD/build.log)"
    exit 1
fi

# Run each test and read its last line
failed=0
for test in $TESTS; do
    log="$BUILD/$test.log"
    "$BUILD/obj/smoke" +test="$test" +beats="$BUILD/block.hex" +expect="$BUILD/expected.hex" > "$log" 2>&1
    grep "^FIGURE" "$log"
    if [ "$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
        echo "smoke: $test passed"
    else
        echo "smoke: $test FAILED (see $log)"
        failed=$((failed + 1))
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "smoke: $failed tests failed"
    exit 1
fi
echo "smoke: all tests passed"
