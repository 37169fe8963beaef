#!/usr/bin/env tclsh
# SLVT share of a netlist

set limit 32.0
if {[llength $argv] < 1} {
  puts "check_slvt: usage: check_slvt.tcl NETLIST.."
  exit 1
}

set status 0
foreach netlist $argv {
  if {![file readable $netlist]} {
    puts "check_slvt: FAIL $netlist cannot be read"
    set status 1
    continue
  }

  # Count standard cells by threshold, leaving out fill, decap and taps
  set counts [dict create R 0 L 0 SL 0]
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\w+)_ASAP7_75t_(R|L|SL)\s} $line -> cell vt]} {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} continue
      dict incr counts $vt
    }
  }
  close $channel

  # Compare the share with the limit
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$total == 0} {
    puts "check_slvt: FAIL $netlist holds no ASAP7 cells"
    set status 1
    continue
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  puts [format "check_slvt: %s %s SLVT %d of %d cells, %.1f%% (limit %.0f%%)" \
    $verdict $netlist [dict get $counts SL] $total $share $limit]
  if {$verdict eq "FAIL"} {
    set status 1
  }
}
exit $status
