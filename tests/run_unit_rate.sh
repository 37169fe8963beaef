#!/usr/bin/env bash
# Lane rate across unit boundaries
#
# Usage: tests/run_unit_rate.sh
# Builds the RTL with the patched bench of build/eco/src and runs
# +test=unit_rate, with tests/unit_rate/unit_events.sv writing the events of
# its unit boundaries, from which tests/unit_rate/unit_boundary.py gives the
# fill phases of the 128x32 units and the rate that their fills allow, and
# tests/unit_rate/pass_boundary.py the phases of the 128x128 stream's passes
# (whole table in pass_boundary.txt beside the log). Exits 1 when either
# figure is below the goal of 888 subblocks per 1000 cycles, or when the
# events can't be read.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${AFC_BUILD:-$root/build/unit_rate}
goal=888
period=0.943
cd "$root"

# Patch a copy of the bench and model
make --no-print-directory eco-src || exit 1
src=build/eco/src

# Collect the design, package first, with the kit cell models
sources=(rtl/afc_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/afc_pkg.sv ] || sources+=("$file")
done
sources+=("$src"/tb/models/*.v)
sources+=(tests/unit_rate/unit_events.sv)

# Build without optimization. The bench's main process takes some 20 minutes
# to compile at the default level, against 2 minutes here, and the run is short.
mkdir -p "$build"
echo "unit_rate: building in $build/obj"
start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    --top-module afc_tb --Mdir "$build/obj" \
    "${sources[@]}" "$src/model/afc_model_pkg.sv" "$src/tb/afc_tb_axi.sv" "$src/tb/afc_tb_lane.sv" \
    "$src/tb/afc_tb_tap.sv" "$src/tb/afc_tb.sv" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "unit_rate: build failed, see $build/build.log"
  exit 1
fi
echo "unit_rate: built in $(( $(date +%s) - start )) s"

# Run with the sign-off's seed
log="$build/unit_rate.log"
echo "unit_rate: running, log in $log"
events="$build/unit_events.txt"
rm -f "$events"
timeout 600 "$build/obj/Vafc_tb" +test=unit_rate +verilator+seed+1 "+period_ns=$period" "+unit_events=$events" > "$log" 2>&1
status=$?
grep -E '^unit_rate' "$log"
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  grep -E 'MISS|CHECK|watchdog|%Error|Assertion' "$log" | head -5
  echo "unit_rate: the run failed ($last)"
  exit 1
fi

# The fill phases of the 128x32 units, and the rate that their fills allow
failed=0
python3 tests/unit_rate/unit_boundary.py "$events" > "$build/unit_boundary.txt"
status=$?
cat "$build/unit_boundary.txt"
if [ $status -ne 0 ]; then
  echo "unit_rate: the unit boundary figures failed"
  failed=1
fi

# The phases of the 128x128 stream's passes in each slice
python3 tests/unit_rate/pass_boundary.py "$events" > "$build/pass_boundary.txt"
status=$?
sed -n '/^requests while a pass fills/,$p' "$build/pass_boundary.txt"
if [ $status -ne 0 ]; then
  echo "unit_rate: the pass boundary figures failed"
  failed=1
fi

# Judge both figures against the goal
for shape in 128x32 128x128; do
  rate=$(sed -n "s/^FIGURE unit_rate_${shape}_subblocks_per_kcycle //p" "$log")
  if [ -z "$rate" ]; then
    echo "unit_rate: no figure for the $shape units"
    failed=1
  elif awk -v rate="$rate" -v goal=$goal 'BEGIN { exit !(rate < goal) }'; then
    echo "FAIL  $shape units: $rate subblocks per 1000 cycles, goal $goal"
    failed=1
  else
    echo "PASS  $shape units: $rate subblocks per 1000 cycles, goal $goal"
  fi
done
exit $failed
