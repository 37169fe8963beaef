#!/usr/bin/env bash
# Top-level testbench runs
#
# Usage: tests/run_bench.sh [test ...]     (default: every run)
# AFC_STUB=FILE builds the bench against that file and the package alone.
# AFC_PLUSARGS adds plusargs to every run (for diagnosis, such as +x_align=16).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${AFC_BUILD:-/var/cache/afc/bench}
period=0.943
runs=(workload fit_rate latency shapes config axi lanes reset_core reset_both bist bist_reset review)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Start reset_both from random register and memory contents.
declare -A extra=([reset_both]="+verilator+rand+reset+2 +verilator+seed+11")
cd "$root"

# Collect the design, package first, with the kit cell models
sources=(rtl/afc_pkg.sv)
if [ -n "${AFC_STUB:-}" ]; then
  sources+=("$AFC_STUB")
else
  for file in rtl/*.sv; do
    [ "$file" = rtl/afc_pkg.sv ] || sources+=("$file")
  done
fi
for model in fakeram_256x128 ICGx1_ASAP7_75t_R AO22x1_ASAP7_75t_R INVx1_ASAP7_75t_R; do
  if [ -f "tb/models/$model.v" ]; then
    sources+=("tb/models/$model.v")
  else
    echo "bench: tb/models/$model.v is missing"
    exit 1
  fi
done

# Build
mkdir -p "$build"
echo "bench: building in $build/obj"
start=$(date +%s)
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module afc_tb --Mdir "$build/obj" \
    -f tb/bench.f "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "bench: build failed, see $build/build.log"
  exit 1
fi
echo "bench: built in $(( $(date +%s) - start )) s"

# Run each test and judge it by its log
failed=0
total=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  timeout 300 "$build/obj/Vafc_tb" "+test=$run" ${extra[$run]:-} ${AFC_PLUSARGS:-} "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
     ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    printf 'PASS  %-11s %6.1f s  %s\n' "$run" "$seconds" "$figures"
  else
    printf 'FAIL  %-11s %6.1f s  %s\n' "$run" "$seconds" "$figures"
    grep -E 'MISS|CHECK|watchdog|%Error|Assertion' "$log" | head -5 | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done
printf 'bench: %d of %d runs failed, %.1f s of simulation\n' "$failed" "${#runs[@]}" "$total"
[ $failed -eq 0 ]
