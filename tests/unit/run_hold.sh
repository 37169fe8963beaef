#!/usr/bin/env bash
# Early pass hold testbench: the arming of a pass's entries and the hold of a
# trimmed request's bursts, on the RTL or on another RTL folder.
#
# Usage: tests/unit/run_hold.sh [RTL_FOLDER]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit_hold}
mkdir -p "$build"

# Build the descriptor table and the coalescer with the kit's gate model
echo "hold: building from $rtl"
if ! verilator --binary --timing --timescale 1ns/1ps --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module afc_hold_tb -Mdir "$build/obj" -o tb \
    "$rtl"/afc_pkg.sv "$rtl"/afc_clock_gate.sv "$root"/tb/models/ICGx1_ASAP7_75t_R.v \
    "$rtl"/afc_desc_table.sv "$rtl"/afc_coal_*.sv "$rtl"/afc_return_router.sv "$rtl"/afc_coalescer.sv \
    "$root"/tests/unit/afc_hold_tb.sv > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "hold: build failed, see $build/build.log"
  exit 1
fi

# Run and judge by the last line
echo "hold: running"
"$build/obj/tb" > "$build/run.log" 2>&1
grep -E '^(arming|trim hold|ERROR)' "$build/run.log" | head -20
last=$(grep -E '^(PASS|FAIL)' "$build/run.log" | tail -n 1)
echo "hold: ${last:-no verdict}"
[ "$last" = "PASS" ]
