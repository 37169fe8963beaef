# Stage results and reports

# Write the database and a DEF of a finished stage.
proc afc_save_stage {results stage} {
  write_db $results/$stage.odb
  write_def $results/$stage.def
  puts "stage: wrote $results/$stage.odb and .def"
}

# Report the design's area, thresholds and timing at the end of a stage, to the
# log and to reports/STAGE.rpt.
proc afc_report_stage {results stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  # Count cells, taps and macros
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set cells 0
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr flavours $vt
      }
    }
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set slvt [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 0.0}]

  set lines {}
  lappend lines [format "stage %s" $stage]
  lappend lines [format "core_um2 %.1f cells %d cell_um2 %.1f tap_um2 %.1f macro_um2 %.1f utilization_pct %.2f" \
    $core_area $cells $cell_area $tap_area $macro_area $utilization]
  lappend lines [format "threshold R %d L %d SL %d slvt_pct %.1f" \
    [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] $slvt]
  lappend lines [format "setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  set channel [open $results/reports/$stage.rpt w]
  foreach line $lines {
    puts "stage: $line"
    puts $channel $line
  }
  close $channel
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/reports/$stage.paths.rpt
}
