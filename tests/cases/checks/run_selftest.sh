#!/bin/bash
# Own checks on good and bad inputs

set -uo pipefail
cd "$(dirname "$0")/../../.."

usage() {
  echo "usage: tests/cases/checks/run_selftest.sh CHECK WORK_DIR INPUT.."
  echo "  slvt NETLIST                the placed slice's netlist"
  echo "  scan NETLIST                the placed slice's netlist"
  echo "  reset NETLIST SLICE_NETLIST the synthesized top and slice"
  echo "  reset-final NETLIST SLICE_NETLIST the final top and slice"
  echo "  floorplan DEF               the placed slice"
  echo "  floorplan-top DEF SLICE_LEF a top and its slice's abstract"
  echo "  eco-size PATCH DEF BASE_DEF the top's patch, its ECO'd and its released layout"
  echo "  spares DEF                  the routed slice, without spares"
  exit 2
}
[ $# -ge 2 ] || usage
check=$1
out=$2
shift 2
rm -rf "$out"
mkdir -p "$out" || exit 1
passed=0
failed=0

# Run one case and compare its end with the expected one. $1 name, $2 pass or
# fail, $3 text that the log must hold, $4 pattern of the lines to show, and
# the rest is the command. The log goes to $out/NAME.log.
run_case() {
  local name=$1 expected=$2 text=$3 shown=$4 result=pass
  shift 4
  echo "selftest: $check $name: $*"
  "$@" > "$out/$name.log" 2>&1 || result=fail
  grep -E -- "$shown" "$out/$name.log" | head -8 | sed 's/^/  /'
  if [ "$result" = "$expected" ] && grep -qF -- "$text" "$out/$name.log"; then
    echo "selftest: $check $name: ${result}ed as expected"
    passed=$((passed + 1))
  else
    echo "selftest: $check $name: ${result}ed, expected to $expected with '$text'"
    [ "$result" = "$expected" ] || tail -5 "$out/$name.log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

# Count a scripted edit that left its input unchanged as a failed case
edited() {
  local name=$1 original=$2 copy=$3
  if [ ! -s "$copy" ] || cmp -s "$original" "$copy"; then
    echo "selftest: $check $name: the edit of $original did not apply"
    failed=$((failed + 1))
    return 1
  fi
  echo "selftest: $check $name: $(diff "$original" "$copy" | grep -c '^[<>]') lines differ in a copy of $original"
  return 0
}

# Stop when an input cannot be read
need() {
  for file in "$@"; do
    if [ ! -r "$file" ]; then
      echo "selftest: $check: cannot read $file"
      echo "selftest: $check: FAIL"
      exit 1
    fi
  done
}

# Move a pin of a DEF to a new place. $1 DEF, $2 port, $3 x, $4 y (in DEF units).
move_pin() {
  awk -v port="$2" -v x="$3" -v y="$4" '
    $1 == "-" && $3 == "+" && $4 == "NET" { inside = ($2 == port) }
    inside && /\+ (FIXED|PLACED) \(/ {
      sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " x " " y " )")
      inside = 0
    }
    { print }' "$1"
}

# Shift a component of a DEF. $1 DEF, $2 instance, $3 dx, $4 dy (in DEF units).
move_component() {
  awk -v instance="$2" -v dx="$3" -v dy="$4" '
    $1 == "-" && $2 == instance && /\+ (FIXED|PLACED) \(/ {
      for (i = 1; i <= NF; i++) {
        if ($i == "(") { $(i + 1) += dx; $(i + 2) += dy; break }
      }
      $0 = "    " $0
    }
    { print }' "$1"
}

# Reconnect one pin of a netlist instance. $1 netlist, $2 instance as the
# trace names it, $3 pin, $4 new connection.
reconnect() {
  INSTANCE=$(sed 's/\\//g' <<< "$2") PIN=$3 CONNECTION=$4 awk '
    BEGIN { name = ENVIRON["INSTANCE"]; pin = "." ENVIRON["PIN"] "(" }
    $2 == name || $2 == "\\" name { inside = 1 }
    inside && index($0, pin) {
      start = index($0, pin) + length(pin)
      rest = substr($0, start)
      $0 = substr($0, 1, start - 1) ENVIRON["CONNECTION"] substr(rest, index(rest, ")"))
    }
    inside && /\);/ { inside = 0 }
    { print }' "$1"
}

# Return the net on one pin of a netlist instance. Arguments as for reconnect.
pin_net() {
  INSTANCE=$(sed 's/\\//g' <<< "$2") PIN=$3 awk '
    BEGIN { name = ENVIRON["INSTANCE"]; pin = "." ENVIRON["PIN"] "(" }
    $2 == name || $2 == "\\" name { inside = 1 }
    inside && index($0, pin) {
      rest = substr($0, index($0, pin) + length(pin))
      print substr(rest, 1, index(rest, ")") - 1)
      exit
    }
    inside && /\);/ { inside = 0 }' "$1"
}

# Add lines at the end of the last module of a netlist. $1 netlist, $2 lines.
add_lines() {
  local at
  at=$(grep -n '^endmodule' "$1" | tail -1 | cut -d: -f1)
  LINES=$2 awk -v at="${at:-0}" 'NR == at { print ENVIRON["LINES"] } { print }' "$1"
}

# Return the instance that synthesis made of one register bit, without the
# escape. $1 netlist, $2 register bit as the RTL names it.
flop_of() {
  REGISTER=$2 awk '
    BEGIN { prefix = "\\" ENVIRON["REGISTER"] "$" }
    index($2, prefix) == 1 { print substr($2, 2); exit }' "$1"
}

case $check in

  slvt)
    [ $# -eq 1 ] || usage
    good=$1
    need "$good"

    # Turn RVT cells into SLVT, one at a time in file order, up to the limit
    # and one past it, counting cells as the check does
    read -r slvt total <<< "$(awk '
      match($0, /^[ \t]*[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)[ \t]/) && $1 !~ /^(FILLER|DECAP|TAPCELL)/ {
        total++
        if ($1 ~ /_SL$/) slvt++
      }
      END { print slvt + 0, total + 0 }' "$good")"
    at_limit=$((32 * total / 100 - slvt))
    echo "selftest: slvt: $good holds $slvt SLVT of $total cells, $at_limit RVT cells more reach 32%"
    for case_name in at_limit over_limit; do
      count=$at_limit
      [ $case_name = over_limit ] && count=$((at_limit + 1))
      awk -v count=$count '
        count > 0 && /^[ \t]*[A-Za-z0-9_]+_ASAP7_75t_R[ \t]/ && $1 !~ /^(FILLER|DECAP|TAPCELL)/ {
          sub(/_ASAP7_75t_R/, "_ASAP7_75t_SL")
          count--
        }
        { print }' "$good" > "$out/$case_name.v"
    done
    sed -E 's/_ASAP7_75t_(R|L)\b/_ASAP7_75t_SL/g' "$good" > "$out/all_slvt.v"

    shown='^check_slvt:'
    run_case good pass "check_slvt: PASS" "$shown" scripts/check_slvt.tcl "$good"
    edited at_limit "$good" "$out/at_limit.v" &&
      run_case at_limit pass "check_slvt: PASS" "$shown" scripts/check_slvt.tcl "$out/at_limit.v"
    edited over_limit "$good" "$out/over_limit.v" &&
      run_case over_limit fail "check_slvt: FAIL" "$shown" scripts/check_slvt.tcl "$out/over_limit.v"
    edited all_slvt "$good" "$out/all_slvt.v" &&
      run_case all_slvt fail "check_slvt: FAIL" "$shown" scripts/check_slvt.tcl "$out/all_slvt.v"
    run_case one_bad fail "check_slvt: FAIL" "$shown" scripts/check_slvt.tcl "$good" "$out/all_slvt.v"
    run_case missing fail "cannot be read" "$shown" scripts/check_slvt.tcl "$out/missing.v"
    ;;

  scan)
    [ $# -eq 1 ] || usage
    good=$1
    need "$good"
    shown='^scan_shift: (FAIL|PASS|all|[0-9]+ of)|^scan_shift_tb: chain .* FAIL$'

    # The good netlist, whose trace names the flop at the end of each chain
    run_case good pass "scan_shift: PASS" "$shown" scripts/scan_shift afc_slice "$out/good" "$good"
    last=()
    for chain in 0 1 2; do
      last[$chain]=$(sed -nE "s/^scan_shift: chain $chain traced, .* last flop (.*)$/\1/p" "$out/good.log")
    done
    if [ -z "${last[0]}" ] || [ -z "${last[1]}" ] || [ -z "${last[2]}" ]; then
      echo "selftest: scan: the good trace names no last flop of chains 0 to 2"
      failed=$((failed + 1))
    else
      # Open the link into the last flop of chain 0
      reconnect "$good" "${last[0]}" SI "" > "$out/open_link.v"
      edited open_link "$good" "$out/open_link.v" &&
        run_case open_link fail "chain 0 is cut at an unconnected pin" "$shown" \
          scripts/scan_shift afc_slice "$out/open_link" "$out/open_link.v"

      # Cross the links into the last flops of chains 0 and 1
      net0=$(pin_net "$good" "${last[0]}" SI)
      net1=$(pin_net "$good" "${last[1]}" SI)
      reconnect "$good" "${last[0]}" SI "$net1" > "$out/crossed.tmp"
      reconnect "$out/crossed.tmp" "${last[1]}" SI "$net0" > "$out/crossed_links.v"
      edited crossed_links "$good" "$out/crossed_links.v" &&
        run_case crossed_links fail "chain 0 reaches port scan_in[1]" "$shown" \
          scripts/scan_shift afc_slice "$out/crossed_links" "$out/crossed_links.v"

      # Hold the scan enable of the last flop of chain 2 low. The trace
      # follows SI regardless, so only the shift can find this.
      reconnect "$good" "${last[2]}" SE "1'b0" > "$out/enable_low.v"
      edited enable_low "$good" "$out/enable_low.v" &&
        run_case enable_low fail "scan_shift: 1 of 4 chains failed" "$shown" \
          scripts/scan_shift afc_slice "$out/enable_low" "$out/enable_low.v"

      # Add a plain flop on the last flop's clock, a scan flop with tied
      # inputs, and the same scan flop named as a spare. Only the spare may
      # stay off the chains.
      clock=$(pin_net "$good" "${last[0]}" CLK)
      add_lines "$good" "  wire extra_low;
  TIELOx1_ASAP7_75t_R extra_tielo0 (.L(extra_low));
  DFFHQNx1_ASAP7_75t_R extra_flop (.CLK($clock), .D(extra_low), .QN());" > "$out/extra_flop.v"
      add_lines "$good" "  wire extra_low;
  TIELOx1_ASAP7_75t_R extra_tielo0 (.L(extra_low));
  SDFHx1_ASAP7_75t_R extra_scan_flop (.CLK(extra_low), .D(extra_low), .SE(extra_low), .SI(extra_low), .QN());" \
        > "$out/extra_scan_flop.v"
      add_lines "$good" "  wire spare_90_low;
  TIELOx1_ASAP7_75t_R spare_90_tielo0 (.L(spare_90_low));
  SDFHx1_ASAP7_75t_R spare_90_dff0 (.CLK(spare_90_low), .D(spare_90_low), .SE(spare_90_low), .SI(spare_90_low), .QN());" \
        > "$out/spare_flop.v"
      edited extra_flop "$good" "$out/extra_flop.v" &&
        run_case extra_flop fail "1 registers are on no chain and not kept out of scan: extra_flop" "$shown" \
          scripts/scan_shift afc_slice "$out/extra_flop" "$out/extra_flop.v"
      edited extra_scan_flop "$good" "$out/extra_scan_flop.v" &&
        run_case extra_scan_flop fail "1 registers are on no chain and not kept out of scan: extra_scan_flop" \
          "$shown" scripts/scan_shift afc_slice "$out/extra_scan_flop" "$out/extra_scan_flop.v"
      edited spare_flop "$good" "$out/spare_flop.v" &&
        run_case spare_flop pass "1 spare flops off the chains: spare_90_dff0" "$shown|spare flops" \
          scripts/scan_shift afc_slice "$out/spare_flop" "$out/spare_flop.v"
    fi
    ;;

  reset)
    [ $# -eq 2 ] || usage
    top_netlist=$1
    slice_netlist=$2
    need "$top_netlist" "$slice_netlist"
    shown='^reset_xcheck: |reset_xcheck_tb: .* is [xz01]+ (in the first cycle|in reset|after the TAP)'

    # Copy the RTL as it is, and once with no reset on the read address
    # queue's count, which drives m_axi_arvalid
    cp -r rtl "$out/rtl_good"
    cp -r rtl "$out/rtl_no_reset"
    sed -i "/^      count <= '0;$/d" "$out/rtl_no_reset/afc_coal_ar_queue.sv"

    # Feed the same count's flops in the top's netlist from their own QN, so
    # that they hold no value that reset gave them
    awk '
      FNR == 1 { pass++ }
      $2 ~ /^\\u_coalescer\.u_ar_queue\.count\[/ { flop = $2 }
      flop != "" && match($0, /\.QN\([^)]*\)/) { qn[flop] = substr($0, RSTART + 4, RLENGTH - 5) }
      pass == 2 && flop != "" && (flop in qn) { sub(/\.D\([^)]*\)/, ".D(" qn[flop] ")") }
      flop != "" && /\);/ { flop = "" }
      pass == 2 { print }' "$top_netlist" "$top_netlist" > "$out/afc_no_reset.v"

    run_case good pass "reset_xcheck: PASS" "$shown" \
      scripts/reset_xcheck "$out/good" --rtl "$out/rtl_good" --netlist "$top_netlist" "$slice_netlist"
    edited no_reset rtl/afc_coal_ar_queue.sv "$out/rtl_no_reset/afc_coal_ar_queue.sv" &&
      run_case no_reset fail "m_axi_arvalid is x" "$shown" scripts/reset_xcheck "$out/no_reset" --rtl "$out/rtl_no_reset"
    edited netlist_no_reset "$top_netlist" "$out/afc_no_reset.v" &&
      run_case netlist_no_reset fail "reset_xcheck: netlist FAIL" "$shown" \
        scripts/reset_xcheck "$out/netlist_no_reset" --netlist "$out/afc_no_reset.v" "$slice_netlist"
    ;;

  reset-final)
    [ $# -eq 2 ] || usage
    top_netlist=$1
    slice_netlist=$2
    need "$top_netlist" "$slice_netlist"
    shown='^reset_xcheck: |reset_xcheck_tb: .* is [xz01]+ (in the first cycle|in reset|after the TAP)'

    # Feed one bit of the read address queue's count, which drives
    # m_axi_arvalid, from its own QN, so that its synchronous reset no longer
    # reaches it
    count=$(flop_of "$top_netlist" "u_coalescer.u_ar_queue.count[0]")
    reconnect "$top_netlist" "$count" D "$(pin_net "$top_netlist" "$count" QN)" > "$out/count_no_reset.v"

    # Tie off the asynchronous reset of the core reset synchronizer's second
    # stage. A TAP register would not show a cut reset, because the TAP loads
    # its registers on every tck in Test-Logic-Reset, where trst_n holds it.
    stage=$(flop_of "$top_netlist" "u_reset_sync.stage2")
    reconnect "$top_netlist" "$stage" RESETN "1'b1" > "$out/sync_no_reset.v"

    # Feed the slice's lane valid flop from its own QN
    valid=$(flop_of "$slice_netlist" "u_read.u_lane.lane_valid_o")
    reconnect "$slice_netlist" "$valid" D "$(pin_net "$slice_netlist" "$valid" QN)" > "$out/valid_no_reset.v"

    run_case good pass "reset_xcheck: PASS" "$shown" \
      scripts/reset_xcheck "$out/good" --netlist "$top_netlist" "$slice_netlist"
    edited count_no_reset "$top_netlist" "$out/count_no_reset.v" &&
      run_case count_no_reset fail "m_axi_arvalid is x" "$shown" \
        scripts/reset_xcheck "$out/count_no_reset" --netlist "$out/count_no_reset.v" "$slice_netlist"
    edited sync_no_reset "$top_netlist" "$out/sync_no_reset.v" &&
      run_case sync_no_reset fail "cmd_ready is x in reset" "$shown" \
        scripts/reset_xcheck "$out/sync_no_reset" --netlist "$out/sync_no_reset.v" "$slice_netlist"
    edited valid_no_reset "$slice_netlist" "$out/valid_no_reset.v" &&
      run_case valid_no_reset fail "lane0_valid is x" "$shown" \
        scripts/reset_xcheck "$out/valid_no_reset" --netlist "$top_netlist" "$out/valid_no_reset.v"
    ;;

  floorplan)
    [ $# -eq 1 ] || usage
    good=$1
    need "$good"
    shown='^check_floorplan: (FAIL|PASSED|FAILED)'
    read -r die_x die_y <<< "$(sed -nE 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;/\1 \2/p' "$good")"

    # Lift a lane pin from the south edge into the middle of the die
    x=$(awk '$1 == "-" && $2 == "lane_data[0]" && $3 == "+" { inside = 1 }
      inside && /\+ (FIXED|PLACED) \(/ { print $(NF - 4); exit }' "$good")
    move_pin "$good" "lane_data[0]" "${x:-0}" $((die_y / 2)) > "$out/pin_inside.def"

    # Widen the pin channel between the first two SRAMs by 4 um
    move_component "$good" u_read.u_buf.u_sram1.u_mem 4000 0 > "$out/wide_channel.def"

    run_case good pass "check_floorplan: PASSED" "$shown" env AFC_LEVEL=afc_slice AFC_DEF="$good" scripts/check_floorplan
    edited pin_inside "$good" "$out/pin_inside.def" &&
      run_case pin_inside fail "port lane_data[0] is on the inside side, not south" "$shown" \
        env AFC_LEVEL=afc_slice AFC_DEF="$out/pin_inside.def" scripts/check_floorplan
    edited wide_channel "$good" "$out/wide_channel.def" &&
      run_case wide_channel fail "half 0 has a pin channel of" "$shown" \
        env AFC_LEVEL=afc_slice AFC_DEF="$out/wide_channel.def" scripts/check_floorplan
    ;;

  floorplan-top)
    [ $# -eq 2 ] || usage
    good=$1
    slice_lef=$2
    need "$good" "$slice_lef"
    shown='^check_floorplan: (FAIL|PASSED|FAILED)'
    read -r die_x die_y <<< "$(sed -nE 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;/\1 \2/p' "$good")"

    # Lift slice 3 out of the row by 1.08 um
    move_component "$good" u_slice3 0 1080 > "$out/slice_lifted.def"

    # Mirror cmd_valid from the west edge to the east edge
    read -r x y <<< "$(awk '$1 == "-" && $2 == "cmd_valid" && $3 == "+" { inside = 1 }
      inside && /\+ (FIXED|PLACED) \(/ { print $(NF - 4), $(NF - 3); exit }' "$good")"
    move_pin "$good" cmd_valid $((die_x - ${x:-0})) "${y:-0}" > "$out/pin_east.def"

    # Move the clock pin from the north edge to the west edge
    move_pin "$good" clk 12 13000 > "$out/clock_west.def"

    # Move lane 3's valid pin one slice east, beneath slice 4
    read -r x y <<< "$(awk '$1 == "-" && $2 == "lane3_valid" && $3 == "+" { inside = 1 }
      inside && /\+ (FIXED|PLACED) \(/ { print $(NF - 4), $(NF - 3); exit }' "$good")"
    pitch=$(awk '$1 == "-" && $2 ~ /^u_slice[34]$/ { for (i = 1; i < NF; i++) if ($i == "(") x[$2] = $(i + 1) }
      END { print x["u_slice4"] - x["u_slice3"] }' "$good")
    move_pin "$good" lane3_valid $((${x:-0} + pitch)) "${y:-0}" > "$out/lane_shifted.def"

    top="env AFC_LEVEL=afc AFC_EXTRA_LEF=$slice_lef"
    run_case good pass "check_floorplan: PASSED" "$shown" $top AFC_DEF="$good" scripts/check_floorplan
    edited slice_lifted "$good" "$out/slice_lifted.def" &&
      run_case slice_lifted fail "slice 3 is out of the row or turned" "$shown" \
        $top AFC_DEF="$out/slice_lifted.def" scripts/check_floorplan
    edited pin_east "$good" "$out/pin_east.def" &&
      run_case pin_east fail "port cmd_valid is on the east side, not west" "$shown" \
        $top AFC_DEF="$out/pin_east.def" scripts/check_floorplan
    edited clock_west "$good" "$out/clock_west.def" &&
      run_case clock_west fail "port clk is on the west side, not north" "$shown" \
        $top AFC_DEF="$out/clock_west.def" scripts/check_floorplan
    edited lane_shifted "$good" "$out/lane_shifted.def" &&
      run_case lane_shifted fail "lane3_valid is not beneath slice 3" "$shown" \
        $top AFC_DEF="$out/lane_shifted.def" scripts/check_floorplan
    ;;

  spares)
    [ $# -eq 1 ] || usage
    base=$1
    lef_dir=${FLOW_HOME:-/nonexistent}/platforms/asap7/lef
    kit=("$lef_dir/asap7_tech_1x_201209.lef" "$lef_dir"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
      "$lef_dir/fakeram_256x128.lef")
    need "$base" "${kit[@]}"
    spare_check=(scripts/check_spares $(printf -- '--lef %s ' "${kit[@]}"))
    shown='^check_spares: ([0-9]+ clusters|worst|[0-9]+ cells|cannot|FAIL|PASS)'

    # Add clusters to copies of the slice, whole and with one fault each
    add=tests/cases/spares/add_spares
    $add "$base" "$out/good.def"
    $add "$base" "$out/no_cluster.def" --without-cluster 04
    $add "$base" "$out/no_xor.def" --without-cell spare_04_xor20
    $add "$base" "$out/output_used.def" --connect-output spare_04_nand20

    run_case base fail "the layout holds no spare cells" "$shown" "${spare_check[@]}" --def "$base"
    run_case good pass "check_spares: PASS" "$shown" "${spare_check[@]}" --def "$out/good.def"
    edited no_cluster "$out/good.def" "$out/no_cluster.def" &&
      run_case no_cluster fail "cells are beyond 40 um of a cluster" "$shown" "${spare_check[@]}" --def "$out/no_cluster.def"
    edited no_xor "$out/good.def" "$out/no_xor.def" &&
      run_case no_xor fail "cluster 04 holds 0 xor2, needs 1" "$shown" "${spare_check[@]}" --def "$out/no_xor.def"
    edited output_used "$out/good.def" "$out/output_used.def" &&
      run_case output_used fail "output Y of spare spare_04_nand20 drives net" "$shown" \
        "${spare_check[@]}" --def "$out/output_used.def"
    run_case missing fail "cannot run" "$shown" "${spare_check[@]}" --def "$out/missing.def"
    ;;
  eco-size)
    [ $# -eq 3 ] || usage
    patch=$1
    layout=$2
    base=$3
    need "$patch" "$layout" "$base"
    shown='^check_eco_size: ([0-9]+ gates|[0-9]+ cells|the patch adds|FAIL|PASS)'

    # The ECO'd top, the same under a tight limit, and the released top, which
    # lacks the patch's cells
    run_case good pass "check_eco_size: PASS" "$shown" scripts/check_eco_size --patch "$patch" --def "$layout"
    run_case over fail "more than 100" "$shown" scripts/check_eco_size --patch "$patch" --def "$layout" --limit 100
    run_case base fail "cells of the patch are not in the layout" "$shown" \
      scripts/check_eco_size --patch "$patch" --def "$base"
    ;;

  *)
    usage
    ;;
esac

echo "selftest: $check: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "selftest: $check: FAIL"
  exit 1
fi
echo "selftest: $check: PASS"
