#!/bin/bash
# Equivalence of a netlist against the RTL
set -euo pipefail

# Take clocks and black boxes as comma-separated lists, Liberty from the environment
top=$1
netlist=$2
job=$3
stages=$4
clocks=$5
blackboxes=$6
shift 6

# Start afresh in the real folder, since the checker refuses symbolic links
rm -rf "$job"
mkdir -p "$job/in"
job=$(realpath "$job")
libraries=($AFC_LIBERTY $AFC_SRAM_LIBERTY)

# Write the reference without scan_out, which scan insertion rewires
echo "equiv: reference of $top"
lib_options=()
for lib in "${libraries[@]}"; do
  lib_options+=(--lib "$lib")
done
box_options=()
for box in ${blackboxes//,/ }; do
  box_options+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
  --findings "$job/findings.txt" -o "$job/in/reference.v" "$@" > "$job/reference.log" 2>&1 \
  || { tail "$job/reference.log"; exit 1; }

# Copy the netlist with scan_out turned into an inner wire
python3 - "$netlist" "$job/in/netlist.v" <<'END'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+\w+\s*\(([^;]*?)\)\s*;", text)
ports = [port.strip() for port in head.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:head.start(1)] + kept + text[head.end(1):]
text, count = re.subn(r"^(\s*)output(\s.*?\bscan_out\s*;)", r"\1wire\2", text, flags=re.M)
if len(ports) == len(kept.split(", ")) or count != 1:
    sys.exit("equiv: scan_out not found in the netlist's ports")
open(sys.argv[2], "w").write(text)
END
cp -r "$stages" "$job/in/stages"

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  # Let an x of the RTL take any value only where the reference has one
  if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$job/findings.txt"; then
    echo "golden_x: dont_care"
  else
    echo "golden_x: free"
  fi
  echo "coarse_cells: true"
  echo "clock: [$(echo "$clocks" | sed "s/[^,]\+/'&'/g; s/,/, /g")]"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  # With two clocks the guard against pulses cannot hold, so it is off and
  # glitches and crossings stay unchecked here.
  if [[ $clocks == *,* ]]; then
    echo "control_rule: off"
  fi
} > "$job/job.yaml"

# Run it; only exit 0 is a proof
echo "equiv: proving $netlist equal to the RTL of $top"
cd "$job"
status=0
eqcheck --config job.yaml > eq.log 2>&1 || status=$?
tail -5 eq.log
if [ $status -ne 0 ]; then
  echo "equiv: $top not proved (exit $status)"
  exit 1
fi
echo "equiv: $top proved"
