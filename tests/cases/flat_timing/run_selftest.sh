#!/bin/bash
# Flat timing check on a two-level test design
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${1:-build/flat_timing/selftest}
here=tests/cases/flat_timing
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Set the test design, which each case may change
design() {
  export AFC_FLAT_TOP=tiny_top AFC_FLAT_BLOCK=tiny_block AFC_FLAT_BLOCKS=2
  export AFC_FLAT_TOP_NETLIST=$here/tiny_top.v AFC_FLAT_TOP_SPEF=$here/tiny_top.spef
  export AFC_FLAT_BLOCK_NETLIST=$here/tiny_block.v AFC_FLAT_BLOCK_SPEF=$here/tiny_block.spef
  export AFC_FLAT_SDC=$here/tiny.sdc AFC_FLAT_BLOCK_SDC=$here/tiny_block.sdc
  export AFC_FLAT_BUS="bus_*" AFC_FLAT_UNANNOTATED_MAX=0 AFC_FLAT_ALONE= AFC_MODE=func AFC_CORNER=typical
  unset AFC_TEST_PERIOD AFC_TEST_OPEN_OUTPUT
}

# Run one case. $1 name, $2 role, $3 expected end (pass or fail), $4 text
# that the log must hold.
check() {
  local name=$1 role=$2 expected=$3 text=$4 result=pass
  mkdir -p "$out/$name"
  AFC_FLAT_ROLE=$role AFC_FLAT_OUT=$out/$name $PNR -exit scripts/flat_timing.tcl > "$out/$name/run.log" 2>&1 || result=fail
  if [ "$result" = "$expected" ] && grep -qF -- "$text" "$out/$name/run.log"; then
    echo "selftest: $name: $result as expected"
    passed=$((passed + 1))
  else
    echo "selftest: $name: ended $result, expected $expected with '$text'"
    grep '^flat:' "$out/$name/run.log" | tail -5
    failed=$((failed + 1))
  fi
}

# Read one figure from a run's results
figure() {
  awk -v key="$2" '$1 == key { print $2 }' "$out/$1/results.txt"
}

# Time the block alone, then the good design in func and in shift
design
check alone alone pass "flat: pass"
export AFC_FLAT_ALONE=$out/alone/endpoints_min.txt
check good flat pass "hold inside"
AFC_FLAT_ALONE= AFC_MODE=shift check shift flat pass "flat: pass"

# Compare with the same design flattened by hand and read from one SPEF. The
# copies' parasitics must join the top's into the same networks.
design
AFC_FLAT_TOP_NETLIST=$here/tiny_flat.v AFC_FLAT_TOP_SPEF=$here/tiny_flat.spef AFC_FLAT_BLOCKS=0 \
  AFC_MODE=shift check reference flat pass "flat: pass"
for key in setup_wns setup_tns hold_wns hold_tns; do
  hier=$(figure shift $key)
  reference=$(figure reference $key)
  if [ -n "$hier" ] && [ "$hier" = "$reference" ]; then
    echo "selftest: $key $hier ps equals the flattened design's"
    passed=$((passed + 1))
  else
    echo "selftest: $key '$hier' ps differs from the flattened design's '$reference'"
    failed=$((failed + 1))
  fi
done

# Gather the good runs into a summary
mkdir -p "$out/summary/func/typical"
ln -s ../../../good "$out/summary/func/typical/flat"
ln -s ../../../alone "$out/summary/func/typical/alone"
if AFC_FLAT_ROLE=summary AFC_FLAT_OUT=$out/summary AFC_FLAT_SUMMARY=$out/summary/summary.txt \
    AFC_FLAT_RUNS="func typical" tclsh scripts/flat_timing.tcl > "$out/summary/run.log" 2>&1 \
    && grep -q "u_b1" "$out/summary/summary.txt"; then
  echo "selftest: summary passes and lists u_b1"
  passed=$((passed + 1))
else
  echo "selftest: summary failed"
  failed=$((failed + 1))
fi

# Bad inputs, each of which must fail the check
design
AFC_FLAT_BLOCK_NETLIST=$here/missing.v check missing_netlist flat fail "missing.v is missing"
AFC_FLAT_TOP_SPEF=$here/missing.spef check missing_spef flat fail "missing.spef is missing"
AFC_FLAT_BLOCK_SPEF=$here/tiny_top.spef check wrong_design flat fail "is of design 'tiny_top', not tiny_block"
sed 's/^\*DESIGN "tiny_top"/*DESIGN "tiny_block"/' $here/tiny_top.spef > "$out/renamed.spef"
AFC_FLAT_BLOCK_SPEF=$out/renamed.spef check renamed_design flat fail "FAIL read_spef"
sed 's/^\*D_NET /*D_NET other_/' $here/tiny_block.spef > "$out/other_nets.spef"
AFC_FLAT_BLOCK_SPEF=$out/other_nets.spef check other_nets flat fail "annotated no net of u_b0"
sed '/^\*D_NET/,$d' $here/tiny_block.spef > "$out/header.spef"
AFC_FLAT_BLOCK_SPEF=$out/header.spef check no_nets flat fail "holds no net"
sed '/^\*D_NET bus_o /,/^\*END/d' $here/tiny_block.spef > "$out/short.spef"
# A net missing from the block's SPEF shows alone as a driver without
# parasitics. Flat, the check sees it only where the net reaches into another
# block, as a driver with part of its net missing.
AFC_FLAT_BLOCK_SPEF=$out/short.spef check one_net_short_alone alone fail "1 loaded drivers without parasitics"
AFC_FLAT_BLOCK_SPEF=$out/short.spef check one_net_short flat fail "and 1 in part"
AFC_FLAT_BLOCKS=3 check instance_count flat fail "expected 3"
AFC_TEST_PERIOD=60 check negative_slack flat fail "negative setup slack"
AFC_TEST_OPEN_OUTPUT=1 check open_output flat fail "unconstrained endpoints (out_o)"
AFC_MODE=func AFC_FLAT_ALONE=$out/missing.txt check missing_alone flat fail "missing.txt is missing"

# A flop with a tied clock fails, unless it is a spare, whose open output and
# tied clock the check leaves out by name
sed 's#^endmodule#  DFFHQNx1_ASAP7_75t_R loose_flop (.CLK(1'"'"'b0), .D(1'"'"'b0), .QN());\nendmodule#' \
  $here/tiny_top.v > "$out/loose_flop.v"
AFC_FLAT_TOP_NETLIST=$out/loose_flop.v check loose_flop flat fail "1 register pins without a clock"
sed 's#^endmodule#  DFFHQNx1_ASAP7_75t_R spare_00_dff0 (.CLK(1'"'"'b0), .D(1'"'"'b0), .QN());\nendmodule#' \
  $here/tiny_top.v > "$out/spare_flop.v"
AFC_FLAT_TOP_NETLIST=$out/spare_flop.v check spare_flop flat pass "1 register pins of spare flops"

# Summary of a failed run
mkdir -p "$out/summary_fail/func/typical"
ln -s ../../../negative_slack "$out/summary_fail/func/typical/flat"
ln -s ../../../alone "$out/summary_fail/func/typical/alone"
if AFC_FLAT_ROLE=summary AFC_FLAT_OUT=$out/summary_fail AFC_FLAT_SUMMARY=$out/summary_fail/summary.txt \
    AFC_FLAT_RUNS="func typical" tclsh scripts/flat_timing.tcl > "$out/summary_fail/run.log" 2>&1; then
  echo "selftest: summary of a failed run passed"
  failed=$((failed + 1))
else
  echo "selftest: summary of a failed run fails as expected"
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
