#!/usr/bin/env bash
# First AXI requests of units for all eight slices under load
#
# Usage: tests/run_first_ar.sh
# Runs +test=first_ar on the bench that tests/run_unit_rate.sh built, and
# fails when the run does, as it does while some unit's first AR leaves more
# than 20 cycles after its acceptance.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${AFC_BUILD:-$root/build/unit_rate}
cd "$root"

if [ ! -x "$build/obj/Vafc_tb" ]; then
  echo "first_ar: no bench in $build/obj, run tests/run_unit_rate.sh first"
  exit 1
fi

# Run with the sign-off's seed and judge the run by its last line
log="$build/first_ar.log"
echo "first_ar: running, log in $log"
timeout 600 "$build/obj/Vafc_tb" +test=first_ar +verilator+seed+1 +period_ns=0.943 > "$log" 2>&1
status=$?
grep -E 'MISS' "$log" | head -10
last=$(grep -v '^- ' "$log" | tail -n 1)
echo "first_ar: $last"
[ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]
