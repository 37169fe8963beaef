#!/bin/bash
# One lanes run in Poppy

# Usage: tools/lanes_poppy.sh SOURCE_ROOT LOG SEED START [SCOPE...]
# SEED seeds the bench's random stream. START is zero, or random:N for a
# random two-state start of the design, of the named SCOPEs alone if given
# (instance paths, such as afc_tb.dut.u_coalescer). PLUSARGS in the
# environment adds plusargs.
set -euo pipefail
root=$(readlink -f "$1")
log=$(readlink -f -m "$2")
seed=$3
start=$4
shift 4
mkdir -p "$(dirname "$log")"

# List the design, cell models and bench
python3 - "$root" > "$log.f" <<'PY'
import json, sys, glob
root = sys.argv[1]
design = json.load(open(f"{root}/designs/afc.json"))
files = design["files"] + design["bench"]["files"] + sorted(glob.glob(f"{root}/tb/models/*.v"))
print("\n".join(path if path.startswith("/") else f"{root}/{path}" for path in dict.fromkeys(files)))
PY

# Choose the start state
options=()
if [ "$start" = zero ]; then
  options+=(--x-initial 0)
elif [ $# -eq 0 ]; then
  options+=("--two-state=$start" --two-state-module afc)
else
  # Rest outside the scopes at 0
  options+=(--x-initial 0 "--two-state=$start")
  for scope in "$@"; do options+=(--two-state-scope "$scope"); done
fi

# Run the lanes test alone, two threads
cd "$root"
status=0
poppy sim -f "$log.f" --top afc_tb --timescale 1ns/1ps --threads 2 --build-threads 2 --seed "$seed" \
  "${options[@]}" ${PLUSARGS:-} +test=lanes +period_ns=0.943 > "$log" 2>&1 || status=$?
rate=$(sed -n 's/^FIGURE small_bi_subblocks_per_kcycle //p' "$log")
bounds=$(sed -n 's/^small bi: [0-9]* subblocks, lane bound [0-9]* cycles, beat bound \([0-9]*\), AR bound \([0-9]*\).*/\1 \2/p' "$log")
verdict=$(grep -o -E 'BENCH (PASS|FAIL)' "$log" | tail -1 || true)
echo "seed=$seed ${PLUSARGS:+plusargs=$PLUSARGS }start=$start scopes=${*:-all} rate=${rate:-none} beat_ar_bounds=${bounds:-none} verdict=${verdict:-none} exit=$status"
