#!/usr/bin/env bash
# Slice read side: lint, unit tests, failure checks and a synthesizability check
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/afc/slice_read}
mkdir -p "$build"
cd "$root"

rtl_files=(
  rtl/afc_pkg.sv
  rtl/afc_slice_read.sv
  rtl/afc_win_reader.sv
  rtl/afc_buf_ctrl.sv
  rtl/afc_read_align.sv
  rtl/afc_pix_select.sv
  rtl/afc_lane_out.sv
  rtl/afc_sram.sv
  rtl/afc_clock_gate.sv
  rtl/afc_mv_round.sv
  rtl/afc_window_origin.sv
  rtl/afc_clamp.sv
  rtl/afc_div24.sv
)
own_files=(
  rtl/afc_slice_read.sv
  rtl/afc_win_reader.sv
  rtl/afc_buf_ctrl.sv
  rtl/afc_read_align.sv
  rtl/afc_pix_select.sv
  rtl/afc_lane_out.sv
)
sram_model=tb/models/fakeram_256x128.v
gate_model=tb/models/ICGx1_ASAP7_75t_R.v
failures=0

# Stop on a missing input rather than pass without it
for file in "${rtl_files[@]}" "$sram_model" "$gate_model" tests/unit/afc_slice_read_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

# Lint against a latch model of the clock gate cell, because the simulation
# model's sensitivity list makes every gate enable read as an asynchronous signal
mkdir -p "$build/lint"
cat > "$build/lint/ICGx1_ASAP7_75t_R.v" <<'VERILOG'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
VERILOG

# Lint with every warning; only the read side's own files must be clean
echo "== lint"
verilator --lint-only -Wall -Wno-fatal --top-module afc_slice_read "${rtl_files[@]}" "$sram_model" \
  "$build/lint/ICGx1_ASAP7_75t_R.v" > "$build/lint.log" 2>&1
own_warnings=0
for file in "${own_files[@]}"; do
  count=$(grep -c "^%[A-Za-z-]*: $file:" "$build/lint.log")
  own_warnings=$((own_warnings + count))
done
if [ "$own_warnings" -ne 0 ]; then
  grep -E "^%[A-Za-z-]*: rtl/afc_(slice_read|win_reader|buf_ctrl|read_align|pix_select|lane_out)\.sv" "$build/lint.log"
  echo "FAIL lint: $own_warnings warnings in the read side"
  failures=$((failures + 1))
else
  echo "PASS lint"
fi

# Build the testbench
echo "== build"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
     --timescale 1ns/1ps --top-module afc_slice_read_tb -Mdir "$build/obj" -o sim \
     "${rtl_files[@]}" "$sram_model" "$gate_model" tests/unit/afc_slice_read_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL build"
  exit 1
fi
echo "PASS build"

# Run one test; want is pass, or the log line that a failing run must show
run_test() {
  local want=$1
  local name=$2
  shift 2
  local log="$build/$name.log"
  "$build/obj/sim" "$@" > "$log" 2>&1
  local status=$?
  local got=pass
  if [ $status -ne 0 ] || ! grep -q "^PASS" "$log"; then
    got=fail
  fi
  grep -E "^(test |stream:|rows |gap |windows )" "$log" | head -20 | sed "s/^/  /"
  if [ "$want" = pass ] && [ "$got" = pass ]; then
    echo "PASS $name"
  elif [ "$want" != pass ] && [ "$got" = fail ] && grep -q -E "$want" "$log"; then
    grep -m 1 -E "$want" "$log" | sed "s/^/  /"
    echo "PASS $name (failed as it must)"
  else
    grep -m 5 -E "ERROR|Assertion|FAIL|%Error" "$log" | sed "s/^/  /"
    echo "FAIL $name (wanted $want, got $got)"
    failures=$((failures + 1))
  fi
}

echo "== tests"
run_test pass stream_1 +test=stream +seed=1
run_test pass stream_2 +test=stream +seed=2
run_test pass stream_short_1 +test=stream +seed=1 +short_passes
run_test pass stream_short_2 +test=stream +seed=2 +short_passes
run_test pass stall_1 +test=stall +seed=1
run_test pass stall_2 +test=stall +seed=2 +credit=20
run_test pass edges_1 +test=edges +seed=1
run_test pass edges_2 +test=edges +seed=2 +credit=70
for seed in 1 2 3 4 5 6; do
  run_test pass "random_$seed" +test=random +seed=$seed
done
run_test pass late_fill_1 +test=stream +seed=3 +filled_delay=40
run_test pass late_fill_2 +test=random +seed=7 +filled_delay=25

# Each check must be seen to fail on a bad input
echo "== failure checks"
run_test "row 0: got" bad_pixel +test=stream +seed=1 +bad_pixel
run_test "afc_win_reader.sv:[0-9]+: Assertion failed" bad_layout +test=stream +seed=1 +bad_layout
run_test "lane row sent without a credit" bad_credit +test=stall +seed=1 +bad_credit
run_test "afc_win_reader.sv:[0-9]+: Assertion failed" bad_offer +test=stream +seed=1 +bad_offer

# Synthesizability with the SRAM and the clock gate cell as black boxes
echo "== synthesis check"
cat > "$build/fakeram_256x128_box.v" <<'VERILOG'
(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
VERILOG
TMPDIR=/tmp yosys -q -l "$build/yosys.log" -p "
  read_verilog $build/fakeram_256x128_box.v
  read_slang --ignore-assertions --top afc_slice_read ${rtl_files[*]}
  synth -top afc_slice_read -flatten
  tee -o $build/yosys_stat.txt stat
" > /dev/null 2>&1
if [ $? -eq 0 ] && grep -q -E "^ +[0-9]+ +cells$" "$build/yosys_stat.txt"; then
  grep -E "^ +[0-9]+ +cells$|fakeram|DFF" "$build/yosys_stat.txt" | sed "s/^/  /"
  echo "PASS synthesis check"
else
  tail -20 "$build/yosys.log"
  echo "FAIL synthesis check"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "slice read: $failures failures"
  exit 1
fi
echo "slice read: all checks passed"
