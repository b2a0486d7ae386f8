#!/bin/sh
# FP primitive unit bench

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/fp}
count=${COUNT:-200000}
seed=${SEED:-1}
jobs=${JOBS:-4}
mkdir -p "$build"

# Build the harness
echo "fp: building in $build"
if ! verilator --cc --exe --build -j "$jobs" -O2 -Wno-fatal -Wno-UNUSEDPARAM \
    -I"$root/rtl" --top-module fp_unit_top -Mdir "$build/obj" -o fp_unit \
    "$root/tests/unit/fp/fp_unit_top.sv" \
    "$root/rtl/attn_fp_add.v" "$root/rtl/attn_fp_mul.v" "$root/rtl/attn_bf16_mul.v" \
    "$root/rtl/attn_scale8.v" "$root/rtl/attn_bf16_round.v" \
    "$root/tests/unit/fp/fp_unit_main.cpp" > "$build/build.log" 2>&1; then
    echo "fp: build failed, see $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run every operation against the model's vectors
passed=0
failed=0
for op in fadd fadd2 fadd4 fadd8 fmul bmul scale8 bf16; do
    case $op in
        fadd*) model_op=fadd ;;
        *) model_op=$op ;;
    esac
    vectors="$build/$model_op.vec"
    if [ ! -s "$vectors" ] || [ "$(wc -l < "$vectors")" -ne "$count" ]; then
        echo "fp: generating $count $model_op vectors"
        if ! python3 "$root/model/gen_unit_vectors.py" "$model_op" "$count" "$seed" > "$vectors.tmp"; then
            echo "fp: $model_op vector generation failed"
            failed=$((failed + 1))
            continue
        fi
        mv "$vectors.tmp" "$vectors"
    fi
    echo "fp: running $op"
    "$build/obj/fp_unit" "$op" "$vectors" > "$build/$op.log" 2>&1 || true
    grep FAIL "$build/$op.log" | head -n 5 || true

    # Count vectors from the result line; a missing line counts as one failure
    result=$(grep -E "^$op: [0-9]+ passed, [0-9]+ failed$" "$build/$op.log" || true)
    if [ -z "$result" ]; then
        echo "fp: $op gave no result line"
        failed=$((failed + 1))
        continue
    fi
    echo "$result"
    op_passed=$(echo "$result" | sed 's/.*: \([0-9]*\) passed.*/\1/')
    op_failed=$(echo "$result" | sed 's/.*, \([0-9]*\) failed/\1/')
    if [ "$op_passed" -ne "$count" ] && [ "$op_failed" -eq 0 ]; then
        op_failed=1
    fi
    passed=$((passed + op_passed))
    failed=$((failed + op_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
