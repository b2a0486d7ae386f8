#!/bin/bash
# Build a C++ harness around RTL in the simulator

# Usage: build_harness.sh FOLDER TOP FILE... builds the harness in FOLDER from
# Verilog, SystemVerilog and C++ files and prints the program's path. The
# simulator's own build files stay in FOLDER, which is never committed.
set -euo pipefail

folder=$1
top=$2
shift 2
mkdir -p "$folder"

if ! poppy verilate --cc --exe --build -j "${THREADS:-4}" -O3 -CFLAGS -O2 -Wno-fatal \
        --top-module "$top" --Mdir "$folder" "$@" > "$folder/build.log" 2>&1; then
    tail -n 20 "$folder/build.log"
    echo "harness $top did not build, log in $folder/build.log"
    exit 1
fi
echo "$folder/V$top"
