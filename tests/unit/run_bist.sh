#!/usr/bin/env bash
# BIST unit test run
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/afc/bist}/unit
mkdir -p "$build"

sources=(
  "$root/rtl/afc_pkg.sv"
  "$root/rtl/afc_sync.sv"
  "$root/rtl/afc_sync_clear.sv"
  "$root/rtl/afc_sram.sv"
  "$root/rtl/afc_tap.sv"
  "$root/rtl/afc_bist_seq.sv"
  "$root/rtl/afc_bist_top.sv"
  "$root/rtl/afc_mbist.sv"
  "$root/tb/models/fakeram_256x128.v"
  "$root/tests/unit/afc_bist_tb.sv"
)

# build the bench, once with random initial values
echo "run_bist: building in $build"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    --top-module afc_bist_tb --Mdir "$build/obj" -o afc_bist_tb "${sources[@]}" \
    > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "run_bist: FAIL, the bench did not build"
  exit 1
fi

status=0

# run one case and compare its verdict with the expected one
run_case() {
  local name=$1
  local expect=$2
  shift 2
  echo "run_bist: running $name"
  (cd "$root" && "$build/obj/afc_bist_tb" "$@") > "$build/$name.log" 2>&1
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -1)
  grep -E 'MISS|record read|run [12]:|reset|trst' "$build/$name.log" | sed "s/^/  $name: /" | tail -40
  if [ "$expect" = pass ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "run_bist: $name passed"
  elif [ "$expect" = fail ] && [[ "$verdict" == "BENCH FAIL"* ]]; then
    echo "run_bist: $name failed as it must ($verdict)"
  else
    echo "run_bist: FAIL, $name gave '${verdict:-no verdict}' where $expect was expected"
    status=1
  fi
}

run_case normal pass
run_case random_start pass +verilator+rand+reset+2 +verilator+seed+7
run_case bad_check fail +bad_check

if [ $status -eq 0 ]; then
  echo "run_bist: PASS"
else
  echo "run_bist: FAIL"
fi
exit $status
