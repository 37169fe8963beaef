#!/usr/bin/env bash
# The unit_rate run's figures over stimulus draws
#
# Usage: tests/unit_rate/seed_sweep.sh FIRST LAST [JOBS]
# Runs the bench that tests/run_unit_rate.sh built (build/unit_rate/obj) with
# +test=unit_rate at each simulator seed from FIRST to LAST, JOBS at a time
# (default 4), each on one thread. The seed draws the 40 random 128x32 units;
# the 128x128 units come from the unit list. Prints, for each seed, both
# streams' rates and the floor of the 128x32 units' fills
# (tests/unit_rate/unit_boundary.py), then the least, mean and greatest of
# each. Exits 1 when the bench is missing, a run fails or a figure is missing.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${AFC_BUILD:-$root/build/unit_rate}
period=0.943
bench="$build/obj/Vafc_tb"

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 FIRST LAST [JOBS]"
  exit 1
fi
first=$1
last=$2
jobs=${3:-4}
for value in "$first" "$last" "$jobs"; do
  case $value in
    ''|*[!0-9]*) echo "seed_sweep: not a number: $value"; exit 1 ;;
  esac
done
if [ "$first" -lt 1 ] || [ "$last" -lt "$first" ] || [ "$jobs" -lt 1 ]; then
  echo "seed_sweep: need 1 <= FIRST <= LAST and JOBS >= 1"
  exit 1
fi
if [ ! -x "$bench" ]; then
  echo "seed_sweep: no bench at $bench; run tests/run_unit_rate.sh first"
  exit 1
fi

# The bench reads its unit list relative to the repository.
cd "$root"
out="$build/sweep"
mkdir -p "$out"

run_seed() {
  local seed=$1 dir="$out/seed$1"
  mkdir -p "$dir"
  rm -f "$dir/unit_events.txt"
  timeout 900 "$bench" +test=unit_rate "+verilator+seed+$seed" "+period_ns=$period" \
    "+unit_events=$dir/unit_events.txt" > "$dir/unit_rate.log" 2>&1
  echo $? > "$dir/status"
  python3 tests/unit_rate/unit_boundary.py "$dir/unit_events.txt" > "$dir/unit_boundary.txt" 2>&1
  echo $? > "$dir/boundary_status"
}

running=0
for seed in $(seq "$first" "$last"); do
  run_seed "$seed" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

failed=0
table="$out/table.txt"
: > "$table"
printf '%-6s %-10s %-10s %-10s\n' seed 128x32 128x128 floor
for seed in $(seq "$first" "$last"); do
  dir="$out/seed$seed"
  last_line=$(grep -v '^- ' "$dir/unit_rate.log" | tail -n 1)
  narrow=$(sed -n 's/^FIGURE unit_rate_128x32_subblocks_per_kcycle //p' "$dir/unit_rate.log")
  wide=$(sed -n 's/^FIGURE unit_rate_128x128_subblocks_per_kcycle //p' "$dir/unit_rate.log")
  floor=$(sed -n 's/^FIGURE unit_boundary_128x32_floor_subblocks_per_kcycle //p' "$dir/unit_boundary.txt")
  if [ "$(cat "$dir/status")" != 0 ] || [ "$last_line" != "BENCH PASS" ]; then
    echo "seed_sweep: seed $seed: the run failed ($last_line), see $dir/unit_rate.log"
    failed=1
    continue
  fi
  if [ "$(cat "$dir/boundary_status")" != 0 ]; then
    echo "seed_sweep: seed $seed: the unit boundary figures failed, see $dir/unit_boundary.txt"
    failed=1
    continue
  fi
  if [ -z "$narrow" ] || [ -z "$wide" ] || [ -z "$floor" ]; then
    echo "seed_sweep: seed $seed: a figure is missing"
    failed=1
    continue
  fi
  printf '%-6s %-10s %-10s %-10s\n' "$seed" "$narrow" "$wide" "$floor"
  echo "$seed $narrow $wide $floor" >> "$table"
done

if [ $failed -ne 0 ]; then
  echo "seed_sweep: some seeds failed"
  exit 1
fi
awk '
  { for (i = 2; i <= 4; i++) { v = $i + 0; s[i] += v; if (NR == 1 || v < lo[i]) lo[i] = v; if (NR == 1 || v > hi[i]) hi[i] = v } }
  END {
    split("x 128x32 128x128 floor", name, " ")
    for (i = 2; i <= 4; i++)
      printf "%-8s least %.1f, mean %.1f, greatest %.1f over %d seeds\n", name[i], lo[i], s[i] / NR, hi[i], NR
  }' "$table"
