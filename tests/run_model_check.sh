#!/usr/bin/env bash
# Reference model arithmetic against hand-computed cases
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${AFC_BUILD:-/var/cache/afc/bench}/model_check
mkdir -p "$build"

# Write the check module into the build folder
cat > "$build/afc_model_check.sv" <<'EOF'
module afc_model_check;
  import afc_model_pkg::*;

  int failures = 0;

  task automatic expect_int(string what, longint got, longint want);
    if (got !== want) begin
      $display("MODEL CHECK MISS %s: got %0d, want %0d", what, got, want);
      failures++;
    end else begin
      $display("ok   %s = %0d", what, got);
    end
  endtask

  initial begin
    unit_t u;
    field_t f;
    window_t w;
    config_t c;
    expected_row_t rows[$];
    logic [127:0] beat;

    // rounding of positive and negative fields
    expect_int("round(63)", mv_round(63), 0);
    expect_int("round(64)", mv_round(64), 1);
    expect_int("round(-63)", mv_round(-63), 0);
    expect_int("round(-64)", mv_round(-64), -1);
    expect_int("round(-191)", mv_round(-191), -1);
    expect_int("round(-192)", mv_round(-192), -2);
    expect_int("round(-320)", mv_round(-320), -3);
    expect_int("round(2^31-1) clipped", mv_round(64'sd2147483647), 131071);
    expect_int("round(-2^30) clipped", mv_round(-64'sd1073741824), -131072);

    // uniprediction threshold, four-parameter 128 wide, dHorX 0
    expect_int("uni product dVerX 2047", fallback_product_hor(0, 2047), 156);
    expect_int("uni fallback dVerX 2047", fallback_test(0, 2047, -2047, 0, 0), 0);
    expect_int("uni product dVerX 2048", fallback_product_hor(0, 2048), 169);
    expect_int("uni fallback dVerX 2048", fallback_test(0, 2048, -2048, 0, 0), 1);

    // biprediction threshold, same shape
    expect_int("bi product dVerX 1535", fallback_product_bi(0, 1535, -1535, 0), 225);
    expect_int("bi fallback dVerX 1535", fallback_test(0, 1535, -1535, 0, 1), 0);
    expect_int("bi product dVerX 1536", fallback_product_bi(0, 1536, -1536, 0), 256);
    expect_int("bi fallback dVerX 1536", fallback_test(0, 1536, -1536, 0, 1), 1);
    expect_int("uni fallback dVerX 1536", fallback_test(0, 1536, -1536, 0, 0), 0);

    // six-parameter widest uniprediction spread and one step past it
    expect_int("six uni 2047/1023", fallback_test(2047, 1023, 1023, 2047, 0), 0);
    expect_int("six uni 2048/1023", fallback_test(2048, 1023, 1023, 2047, 0), 1);

    // division by 24
    expect_int("beat of column 23", 23 / PIXELS_PER_BEAT, 0);
    expect_int("beat of column 24", 24 / PIXELS_PER_BEAT, 1);
    expect_int("beat of column 4000", 4000 / PIXELS_PER_BEAT, 166);
    expect_int("offset of column 4000", 4000 % PIXELS_PER_BEAT, 16);
    expect_int("beat of column 8191", 8191 / PIXELS_PER_BEAT, 341);
    expect_int("offset of column 8191", 8191 % PIXELS_PER_BEAT, 7);

    // four-parameter 32x32 at (1152, 256), mv0 (80, 0), mv1 (80, -64)
    u = '0;
    u.x = 1152;
    u.y = 256;
    u.lw = 5;
    u.lh = 5;
    u.mv0x = 80;
    u.mv1x = 80;
    u.mv1y = -64;
    beat = unit_encode_first(u);
    u = unit_decode(beat, '0);
    f = unit_field(u);
    expect_int("rotation dVerX", f.dver_x, -256);
    expect_int("rotation dHorY", f.dhor_y, 256);
    expect_int("rotation fallback", f.fallback, 0);
    expect_int("rotation base_x", f.base_x, 10752);
    expect_int("rotation base_y", f.base_y, -512);
    expect_int("rotation col_y", f.col_y, -1024);
    expect_int("rotation row_x", f.row_x, 1024);
    w = subblock_window(u, f, 0, 0);
    expect_int("sub(0,0) vx", w.vx, 84);
    expect_int("sub(0,0) vy", w.vy, -4);
    expect_int("sub(0,0) fx", w.fx, 4);
    expect_int("sub(0,0) fy", w.fy, 12);
    expect_int("sub(0,0) ox", w.ox, 1155);
    expect_int("sub(0,0) oy", w.oy, 253);
    w = subblock_window(u, f, 7, 7);
    expect_int("sub(7,7) vx", w.vx, 140);
    expect_int("sub(7,7) vy", w.vy, -60);
    expect_int("sub(7,7) ox", w.ox, 1186);
    expect_int("sub(7,7) oy", w.oy, 284 - 4 - 2);
    expect_int("slice of column 1168", subblock_slice(u, 4), 1);

    // six-parameter fallback uses the centre vector
    u = '0;
    u.six = 1;
    u.lw = 4;
    u.lh = 4;
    u.mv1x = 1000;
    f = unit_field(u);
    expect_int("fallback product", fallback_product_hor(f.dhor_x, f.dver_x), 252);
    expect_int("fallback taken", f.fallback, 1);
    expect_int("fallback base_x", f.base_x, 64000);
    expect_int("fallback col_x", f.col_x, 0);
    w = subblock_window(u, f, 3, 3);
    expect_int("fallback vx", w.vx, 500);

    // clamped window at the top left corner
    c = config_reset();
    c = config_write(c, config_encode(17, (4319 << 16) | 7679));
    expect_int("width_m1", c.width_m1, 7679);
    expect_int("height_m1", c.height_m1, 4319);
    c = config_write(c, config_encode(16, 11007));
    expect_int("stride ignores low bits", c.stride, 10976);
    c = config_write(c, config_encode(3, 40'h12_3456_789F));
    expect_int("base ignores low bits", c.base[3], 40'h12_3456_7880);
    u = '0;
    u.lw = 3;
    u.lh = 3;
    u.refidx = 3;
    u.mv0x = -40;
    u.mv1x = -40;
    u.mv0y = -17;
    u.mv1y = -17;
    unit_lane_rows(c, u, 0, 0, rows);
    expect_int("rows of an 8x8 unit in slice 0", rows.size(), 36);
    expect_int("first bit", rows[0].data[103], 1);
    expect_int("last bit", rows[35].data[102], 1);
    expect_int("clamped pixel", rows[0].data[9:0], picture_pixel(c, 3, 0, 0));
    expect_int("fy of -17", rows[0].data[97:94], 15);
    expect_int("address of row 2 beat 1", beat_address(c, 3, 2, 1), 40'h12_3456_7880 + 2 * 10976 + 32);

    if (failures == 0) $display("MODEL CHECK PASS");
    else $display("MODEL CHECK FAIL (%0d misses)", failures);
    $finish;
  end
endmodule
EOF

# Build and run
echo "model check: building in $build"
verilator --binary -j 2 -Wno-fatal -Wno-lint --top-module afc_model_check \
  --Mdir "$build/obj" "$root/model/afc_model_pkg.sv" "$build/afc_model_check.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "model check: build failed"
  exit 1
}
"$build/obj/Vafc_model_check" | tee "$build/run.log"
grep -q '^MODEL CHECK PASS$' "$build/run.log"
