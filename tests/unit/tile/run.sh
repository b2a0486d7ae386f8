#!/bin/sh
# Tile unit bench

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/tile}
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
    echo "tile: lanes set to $LANES"
fi

# Build the harness; the tile's modules come from the RTL folders by name
echo "tile: building in $build"
if ! verilator --cc --exe --build -j "$jobs" -O2 -Wno-fatal -Wno-UNUSEDPARAM -Wno-LATCH \
    -I"$include" -I"$root/rtl" -I"$root/rtl/generated" \
    -y "$root/rtl" -y "$root/rtl/generated" -y "$root/tests/unit/dot" \
    --top-module tile_unit_top -Mdir "$build/obj" -o tile_unit \
    "$root/tests/unit/tile/tile_unit_top.sv" \
    "$root/tests/unit/tile/tile_unit_main.cpp" > "$build/build.log" 2>&1; then
    echo "tile: build failed, see $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run each case with the tight schedule and with random gaps, on different tiles
passed=0
failed=0
tile=0
for case in row_random0 row_random2 row_inf_key0 row_inf_key127 row_inf_all row_nan_q row_pos_inf row_subnormal \
        row_pos_inf_all row_nan_all row_nan_then_neg_inf row_neg_inf_then_pos_inf; do
    dots="$build/$case.dots"
    if ! python3 "$root/tests/unit/tile/expected_dots.py" "$root/tests/cases/$case.bus.hex" > "$dots"; then
        echo "tile: $case: expected dot products not generated"
        failed=$((failed + 1))
        continue
    fi
    for mode in rows gaps; do
        echo "tile: running $case, $mode, tile $tile"
        log="$build/$case.$mode.log"
        "$build/obj/tile_unit" "$mode" "$root/tests/cases/$case.bus.hex" "$root/tests/cases/$case.res.hex" \
            "$dots" "$seed" "$tile" > "$log" 2>&1 || true
        grep -e FAIL -e latency -e "end1 reaches" "$log" | head -n 8 || true
        result=$(grep -E "^tile $mode: [0-9]+ passed, [0-9]+ failed$" "$log" || true)
        if [ -z "$result" ]; then
            echo "tile: $case $mode gave no result line"
            failed=$((failed + 1))
            continue
        fi
        echo "$result"
        passed=$((passed + $(echo "$result" | sed 's/.*: \([0-9]*\) passed.*/\1/')))
        failed=$((failed + $(echo "$result" | sed 's/.*, \([0-9]*\) failed/\1/')))
        tile=$(( (tile + 5) % 16 ))
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
