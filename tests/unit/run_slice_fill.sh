#!/usr/bin/env bash
# Slice fill side: lint, simulation with a reader stand-in and with the real reader, a failure check, synthesizability
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/afc/slice_fill}
mkdir -p "$build/stub"
cd "$root"

shared_files=(
  rtl/afc_pkg.sv
  rtl/afc_mv_round.sv
  rtl/afc_window_origin.sv
  rtl/afc_clamp.sv
  rtl/afc_div24.sv
  rtl/afc_sram.sv
  rtl/afc_clock_gate.sv
  rtl/afc_mbist.sv
)
own_files=(
  rtl/afc_fill_origin.sv
  rtl/afc_fill_layout.sv
  rtl/afc_fill_rowbox.sv
  rtl/afc_vec_row.sv
  rtl/afc_union.sv
  rtl/afc_desc_table.sv
  rtl/afc_req_out.sv
  rtl/afc_slice_unit.sv
  rtl/afc_slice.sv
)
reader_files=(
  rtl/afc_slice_read.sv
  rtl/afc_win_reader.sv
  rtl/afc_buf_ctrl.sv
  rtl/afc_read_align.sv
  rtl/afc_pix_select.sv
  rtl/afc_lane_out.sv
)
bench=tests/unit/afc_slice_fill_tb.sv
sram_model=tb/models/fakeram_256x128.v
gate_model=tb/models/ICGx1_ASAP7_75t_R.v
failures=0

# stop on a missing input rather than pass without it
for file in "${shared_files[@]}" "${own_files[@]}" "${reader_files[@]}" "$bench" "$sram_model" "$gate_model"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

# Lint against a latch model of the clock gate cell, because the simulation
# model's sensitivity list makes every gate enable read as an asynchronous signal.
mkdir -p "$build/lint"
cat > "$build/lint/ICGx1_ASAP7_75t_R.v" <<'GATE'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
GATE

# lint the whole slice, and fail on any warning in the fill side's files
echo "== lint"
verilator --lint-only -Wall --top-module afc_slice \
  "${shared_files[@]}" "${own_files[@]}" "${reader_files[@]}" "$sram_model" "$build/lint/ICGx1_ASAP7_75t_R.v" \
  > "$build/lint.log" 2>&1
own_pattern=$(printf '%s\\|' "${own_files[@]}")
if grep -E '^%(Warning|Error)' "$build/lint.log" | grep -q "${own_pattern%\\|}"; then
  grep -E '^%(Warning|Error)' "$build/lint.log" | grep "${own_pattern%\\|}"
  echo "FAIL lint"
  failures=$((failures + 1))
else
  echo "ok   lint (no warning in the fill side's files)"
fi

# write a reader stand-in that takes each filled pass, holds its half a while and releases it
cat > "$build/stub/afc_slice_read.sv" <<'STUB'
module afc_slice_read
  import afc_pkg::*;
(
  input  logic clk, input logic rst_n, input logic scan_en, input logic test_mode,
  input  logic pass_valid_i, input pass_t pass_i, input logic pass_filled_i,
  output logic pass_take_o, output logic half_release_o, output logic half_id_o,
  input  logic fill_we_i, input logic fill_half_i, input logic [7:0] fill_addr_i,
  input  logic [119:0] fill_data0_i, input logic [119:0] fill_data1_i,
  input  logic bist_sel_i, input logic [3:0] bist_ce_i, input logic [3:0] bist_we_i,
  input  logic [7:0] bist_addr_i, input logic [127:0] bist_wdata_i,
  output logic [4*128-1:0] bist_rdata_o,
  output logic [LANE_W-1:0] lane_data_o, output logic lane_valid_o, input logic lane_credit_i,
  output logic unit_done_o
);
  logic busy;
  logic half;
  logic last;
  int   left;
  assign bist_rdata_o = '0;
  assign lane_data_o = '0;
  assign lane_valid_o = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pass_take_o <= 1'b0;
      half_release_o <= 1'b0;
      unit_done_o <= 1'b0;
      half_id_o <= 1'b0;
    end else begin
      pass_take_o <= 1'b0;
      half_release_o <= 1'b0;
      unit_done_o <= 1'b0;
      if (!busy && pass_valid_i && pass_filled_i && !pass_take_o && $urandom_range(0, 2) == 0) begin
        pass_take_o <= 1'b1;
        busy <= 1'b1;
        half <= pass_i.half;
        last <= pass_i.unit_last;
        left <= 8 * int'(pass_i.row_count) + $urandom_range(0, 40);
      end else if (busy) begin
        if (left == 0) begin
          busy <= 1'b0;
          half_release_o <= 1'b1;
          half_id_o <= half;
          unit_done_o <= last;
        end else begin
          left <= left - 1;
        end
      end
    end
  end
endmodule
STUB

# build both benches
build_bench() {
  local name=$1
  shift
  echo "== build $name"
  if ! verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
      --top-module afc_slice_fill_tb -Mdir "$build/obj_$name" -o sim \
      "$@" "$bench" > "$build/build_$name.log" 2>&1; then
    tail -20 "$build/build_$name.log"
    echo "FAIL build $name"
    failures=$((failures + 1))
    return 1
  fi
}

run_case() {
  local name=$1
  local expect=$2
  shift 2
  local log="$build/run_${name}_$(echo "$*" | tr -c 'a-z0-9=' '_').log"
  timeout 600 "$build/obj_$name/sim" "$@" > "$log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E '^units' "$log" | tail -1)
  if [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q '^PASS' "$log"; then
    echo "ok   $name $* : $summary"
  elif [ "$expect" = fail ] && [ $status -ne 0 ] && grep -q '^FAIL' "$log"; then
    echo "ok   $name $* failed as it must: $(grep -m1 '^FAIL' "$log")"
  else
    grep -m5 -E 'FAIL|Error' "$log"
    echo "FAIL $name $* (exit $status, expected $expect)"
    failures=$((failures + 1))
  fi
}

if build_bench stub "${shared_files[@]}" "${own_files[@]}" "$build/stub/afc_slice_read.sv" "$gate_model"; then
  echo "== fill side with the reader stand-in"
  for seed in 1 2 3 4 5 6 7 8; do
    run_case stub pass +seed=$seed +slice=$((seed % 8)) +units=60
  done
  echo "== corrupted return beat"
  run_case stub fail +seed=7 +slice=3 +units=60 +bad=1
  echo "== beats ahead of the request credits, start-ready checked against the credits"
  for seed in 11 12 13; do
    run_case stub pass +seed=$seed +slice=$((seed % 8)) +units=40 +early_beats=1
  done
fi

if build_bench real "${shared_files[@]}" "${own_files[@]}" "${reader_files[@]}" "$sram_model" "$gate_model"; then
  echo "== whole slice with the window reader, lane rows checked"
  for seed in 1 2 3 4; do
    run_case real pass +seed=$seed +slice=$(((seed + 4) % 8)) +units=40 +lane_check=1
  done
  echo "== BIST next to lane traffic, edge windows"
  run_case real pass +seed=1 +slice=2 +units=0 +lane_check=1 +directed=1
  run_case real pass +seed=2 +slice=7 +units=20 +lane_check=1 +directed=1
  echo "== BIST started while lane rows stream"
  run_case real fail +seed=1 +slice=2 +units=0 +lane_check=1 +directed=1 +bist_busy=1
fi

# synthesize with the SRAMs and the clock gate cell as black boxes
echo "== synthesis check"
cat > "$build/fakeram_box.sv" <<'BOX'
(* blackbox *)
module fakeram_256x128 (output logic [127:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                        input logic [127:0] wd_in, input logic clk, input logic ce_in);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
endmodule
BOX
{
  echo "read_slang --ignore-assertions --top afc_slice $build/fakeram_box.sv ${shared_files[*]} ${own_files[*]} ${reader_files[*]}"
  echo "hierarchy -top afc_slice"
  echo "synth -top afc_slice"
  echo "stat"
} > "$build/synth.ys"
if TMPDIR=/tmp yosys -q -l "$build/synth.log" -s "$build/synth.ys" > /dev/null 2>&1; then
  cells=$(grep -E '^ +[0-9]+ cells$' "$build/synth.log" | tail -1 | awk '{print $1}')
  macros=$(grep -E '^ +[0-9]+ +fakeram_256x128$' "$build/synth.log" | tail -1 | awk '{print $1}')
  echo "ok   synthesis: $cells generic cells including $macros SRAM black boxes"
else
  grep -iE 'error' "$build/synth.log" | head -5
  echo "FAIL synthesis"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures check(s) failed"
  exit 1
fi
echo "PASS"
