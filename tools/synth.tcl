# Synthesis of one level

set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
# Take the modules that other runs build, or "-" for none
set blackboxes [lindex $argv 3]
set sources [lrange $argv 4 end]
file mkdir $out

# Bar the platform's fractional drives, scan flops and clock gates, and DFFHQx4,
# which has no scan twin. The SRAM comes last, because the first library sets the units.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
read_liberty -dont_use $dont_use {*}$::env(AFC_LIBERTY)
read_liberty {*}$::env(AFC_SRAM_LIBERTY)

set_thread_count 4

# Keep registers as the RTL writes them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the sources
set rtl_options [list -top $top]
if {$blackboxes ne "-"} {
  foreach box $blackboxes {
    lappend rtl_options -blackbox $box
  }
}
read_rtl {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Keep every instantiated clock gate, the always-enabled ones too
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Keep the reset synchronizer's bypass mux as the RTL builds it from kit cells,
# so that the raw reset stays out of the core's reset logic in functional mode
set bypass [get_cells -hierarchical -quiet -filter "ref_name == AO22x1_ASAP7_75t_R || ref_name == INVx1_ASAP7_75t_R"]
puts "synth: [llength $bypass] instantiated bypass cells kept"
if {[llength $bypass]} {
  set_dont_touch $bypass
}

synthesize -stages $out/stages

# Write the netlist, the reference for equivalence and the reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
write_reference $out/reference.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# Count cells by threshold, macros aside
set counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  }
}
set total [expr [join [dict values $counts] +]]
set summary "cells $total RVT [dict get $counts R] LVT [dict get $counts L] SLVT [dict get $counts SL]"
puts "synth: $top $summary"
set channel [open $out/cells.txt w]
puts $channel $summary
close $channel
