#!/bin/sh
# Build and run the coalescer unit testbench, then show that a broken check fails.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/afc/coalescer/tb}
mkdir -p "$build"

echo "lint"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module afc_coalescer \
  "$root"/rtl/afc_pkg.sv "$root"/rtl/afc_coal_*.sv "$root"/rtl/afc_return_router.sv \
  "$root"/rtl/afc_coalescer.sv || exit 1

echo "build"
verilator --binary --timing --timescale 1ns/1ps --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module afc_coalescer_tb -Mdir "$build/obj" -o tb \
  "$root"/rtl/afc_pkg.sv "$root"/rtl/afc_coal_*.sv "$root"/rtl/afc_return_router.sv \
  "$root"/rtl/afc_coalescer.sv "$root"/tests/unit/afc_coalescer_tb.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

seed=${SEED:-1}
echo "run, seed $seed"
"$build/obj/tb" +verilator+seed+"$seed" | tee "$build/run.log"
status=$?
grep -q '^PASS' "$build/run.log" || status=1

echo "run with a corrupted expected value, which must fail"
"$build/obj/tb" +verilator+seed+"$seed" +break > "$build/break.log" 2>&1
if grep -q '^PASS' "$build/break.log"; then
  echo "broken check passed"
  status=1
else
  grep -m 1 'ERROR' "$build/break.log"
  echo "broken check failed as it should"
fi

if [ "$status" -eq 0 ]; then
  echo "coalescer unit test passed"
else
  echo "coalescer unit test FAILED"
fi
exit "$status"
