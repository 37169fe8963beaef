#!/usr/bin/env bash
# Gradient, fallback and pass plan unit tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/top}/units
mkdir -p "$out"

# build the testbench
echo "building afc_top_units_tb in $out"
if ! verilator --binary --timing -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -j 2 --Mdir "$out/obj" \
    -I"$root/rtl" "$root/rtl/afc_pkg.sv" "$root/rtl/afc_gradient.sv" "$root/rtl/afc_fallback.sv" \
    "$root/rtl/afc_pass_plan.sv" "$root/tests/unit/afc_top_units_tb.sv" \
    --top-module afc_top_units_tb > "$out/build.log" 2>&1; then
  echo "FAIL build, see $out/build.log"
  exit 1
fi

misses=()

# run one case and compare its verdict with the expected one
run_case() {
  local name=$1
  local expect=$2
  shift 2
  local log="$out/$name.log"
  echo "running $name ($*)"
  "$out/obj/Vafc_top_units_tb" "$@" > "$log" 2>&1
  local verdict=none
  if grep -q "^PASS afc_top_units_tb" "$log"; then
    verdict=pass
  elif grep -q "FAIL afc_top_units_tb" "$log"; then
    verdict=fail
  fi
  grep "^units " "$log" | sed 's/^/  /'
  if [ "$verdict" = "$expect" ]; then
    echo "  ok: $name gave $verdict as expected"
  else
    echo "  MISS: $name gave $verdict, expected $expect (log $log)"
    misses+=("$name")
  fi
}

# arithmetic against the reference over sweeps and random units
run_case arith_seed1 pass +test=arith +seed=1
run_case arith_seed2 pass +test=arith +seed=2
run_case arith_seed3 pass +test=arith +seed=3

# the checker must catch a wrong control point on one unit
run_case inject_wrong_vector fail +test=arith +seed=4 +inject=5000

# layout guarantee for units that start inside a stripe
run_case split pass +test=split

if [ ${#misses[@]} -eq 0 ]; then
  echo "PASS run_top_units"
  exit 0
fi
echo "FAIL run_top_units: ${misses[*]}"
exit 1
