#!/bin/bash
# Testbench runs in the four-state simulator

# Usage: tools/bench_sim.sh DESIGN_JSON BUILD_FOLDER
# Runs every plusargs entry of the design's bench in Poppy, with the kit's
# clock-gate model read in place and the team's SRAM model, and fails unless
# each run ends with BENCH PASS.
set -u

design=$1
build=$2
mkdir -p "$build"
kit_cells=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Write the file list from the design description
python3 - "$design" "$kit_cells" > "$build/files.f" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
for folder in design.get("inc", []) + bench.get("inc", []):
    print(f"-I {folder}")
print(sys.argv[2])
if "fakeram_256x128" in design.get("macros", []):
    print("tb/models/fakeram_256x128.v")
for name in design["files"] + bench["files"]:
    print(name)
PYTHON
top=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['bench']['top'])" "$design")
period=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")

passed=0
failed=0
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -c 'a-zA-Z0-9=\n' '_')
    log="$build/$name.log"
    echo "simulating $top $plusargs"
    start=$(date +%s)
    poppy sim -f "$build/files.f" --top "$top" --seed 1 $plusargs +period_ns=$period > "$log" 2>&1
    status=$?
    last=$(grep -v '^\s*$' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
        echo "  passed in $(( $(date +%s) - start )) s"
        passed=$((passed + 1))
    else
        echo "  FAILED (exit $status, last line: $last), log in $log"
        failed=$((failed + 1))
    fi
done < <(python3 -c "import json,sys; [print(p) for p in json.load(open(sys.argv[1]))['bench']['plusargs']]" "$design")

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
