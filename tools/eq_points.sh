#!/bin/bash
# Register by register proof of the rtl check's undecided points
set -euo pipefail

# Take the level, the build folder that holds its netlist and sign-off points, the
# work folder and, for a trial, another netlist in place of the synthesized one
level=$1
build=$(realpath "$2")
work=$3
case $level in
  slice) top=afc_slice; synth=$build/afc_slice/synth; design=designs/afc_slice.json; boxes=() ;;
  top) top=afc; synth=$build/afc/synth; design=designs/afc_eco.json; boxes=(--blackbox afc_slice) ;;
  *) echo "eq_points: the level is slice or top"; exit 1 ;;
esac
netlist=${4:-$synth/$top.v}
points=$build/signoff/$top/rtl/points.txt
for file in "$netlist" "$synth/registers.tsv" "$points"; do
  [ -f "$file" ] || { echo "eq_points: $file is missing"; exit 1; }
done
libraries=($AFC_LIBERTY $AFC_SRAM_LIBERTY)
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
  | sed "s#^build/#$build/#")
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Write the reference without scan_out, which scan insertion rewires
echo "eq_points: reference of $top"
lib_options=()
for lib in "${libraries[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_options[@]}" "${boxes[@]}" --remove-port scan_out --threads 3 \
  --findings "$work/findings.txt" -o "$work/reference.v" $sources > "$work/reference.log" 2>&1 \
  || { tail "$work/reference.log"; exit 1; }

# Copy the netlist with scan_out turned into an inner wire
python3 - "$netlist" "$work/netlist.v" <<'END'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+\w+\s*\(([^;]*?)\)\s*;", text)
ports = [port.strip() for port in head.group(1).split(",")]
text = text[:head.start(1)] + ", ".join(port for port in ports if port != "scan_out") + text[head.end(1):]
text, count = re.subn(r"^(\s*)output(\s.*?\bscan_out\s*;)", r"\1wire\2", text, flags=re.M)
if "scan_out" not in ports or count != 1:
    sys.exit("eq_points: scan_out not found in the netlist's ports")
open(sys.argv[2], "w").write(text)
END

# Read both designs with the cells and boxes as black boxes
echo "eq_points: reading the reference and $netlist"
read_cells=""
for lib in "${libraries[@]}"; do
  read_cells+="read_liberty -lib $lib; "
done
for side in reference netlist; do
  yosys -q -l "$work/$side.read.log" -p "$read_cells read_verilog $work/reference.v.boxes; \
    read_verilog $work/$side.v; hierarchy -top $top; write_json $work/$side.json" > /dev/null
done

# Cut every paired register into ports and choose the listed ones
echo "eq_points: cutting the registers"
scripts/cut_registers --top "$top" --reference "$work/reference.json" --netlist "$work/netlist.json" \
  --registers "$synth/registers.tsv" --points "$points" --out "$work"

# Build one miter output for each compare point, with the registers as cut points.
# An x of the RTL is read as 0, one of the values that it allows.
echo "eq_points: building the miter"
read_functions=""
for lib in $AFC_LIBERTY; do
  [[ $lib == *SEQ* ]] || read_functions+="read_liberty -ignore_miss_func $lib; "
done
cat > "$work/miter.ys" <<END
read_json $work/reference_cut.json
rename $top reference
$read_functions
read_json $work/netlist_cut.json
rename $top netlist
read_verilog $work/miter.v
hierarchy -check -top miter
flatten -noscopeinfo
check -assert
techmap
opt_clean
setundef -zero
aigmap
write_aiger -map $work/miter.map $work/miter.aig
END
yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1 || { tail "$work/miter.log"; exit 1; }

# Sweep the whole miter once, which proves most outputs constant, then prove each
# output that it leaves on its own cone, some at a time, under a time limit
outputs=$(grep -c '^output' "$work/miter.map")
limit=${EQ_POINTS_SECONDS:-20}
jobs=${EQ_POINTS_JOBS:-3}
echo "eq_points: sweeping $outputs compare points"
TERM=xterm TMPDIR=/tmp yosys-abc -c "read_aiger $work/miter.aig; strash; fraig; write_aiger -s $work/swept.aig" \
  > "$work/sweep.log" 2>&1 || { tail "$work/sweep.log"; exit 1; }
python3 -c 'import sys; lines = open(sys.argv[1], "rb").read().split(b"\n"); count = int(lines[0].split()[4])
print("\n".join(str(index) for index in range(count) if lines[1 + index] != b"0"))' "$work/swept.aig" > "$work/open.txt"
echo "eq_points: proving $(wc -l < "$work/open.txt") of them each on its own cone, $limit s at most each, $jobs at a time"
mkdir -p "$work/cones"
xargs -P "$jobs" -I {} sh -c "TERM=xterm TMPDIR=/tmp timeout $limit yosys-abc -c \
  'read_aiger $work/miter.aig; strash; cone -O {}; iprove' > $work/cones/{}.log 2>&1 || true" < "$work/open.txt"

# Judge each listed register
echo "eq_points: judging the listed registers ($((SECONDS - start)) s so far)"
status=0
scripts/judge_points "$work" || status=$?
echo "eq_points: $level done in $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
  echo "eq_points: $level not proved"
  exit 1
fi
echo "eq_points: $level proved"
