#!/bin/bash
# Lanes rate over stimulus seeds and start states in Poppy

# Usage: tools/lanes_sweep.sh SOURCE_ROOT OUT_DIR
set -euo pipefail
root=$1
out=$2
here=$(dirname "$(readlink -f "$0")")
mkdir -p "$out"

# Vary the stimulus seed from a zero start
for seed in 1 2 3 4 5 6 7 8; do
  "$here/lanes_poppy.sh" "$root" "$out/zero.seed$seed.log" "$seed" zero
done | tee "$out/stimulus.txt"

# Vary the start state at fixed stimulus seeds
for seed in 1 2 3; do
  for draw in 1 2 3 4 5 6 7 8; do
    "$here/lanes_poppy.sh" "$root" "$out/random$draw.seed$seed.log" "$seed" "random:$draw"
  done
done | tee "$out/start.txt"
