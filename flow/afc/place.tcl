# Top placement

source flow/lib/views.tcl
source flow/lib/scan.tcl
source flow/lib/stage.tcl
source flow/afc/setup.tcl
source flow/afc/fences.tcl
set afc_results $::env(AFC_RESULTS)
file mkdir $afc_results/reports
set_thread_count 8

afc_read_views
read_lef $::env(AFC_SLICE_LEF)
read_liberty $::env(AFC_SLICE_LIB)
read_db $afc_results/1_floorplan.odb
read_sdc constraints/afc.sdc
afc_set_wire_estimates

# Place once for locations, then stitch the top's own chains by them. Both ends
# of every chain must lie in the top logic beside the scan ports on the west
# edge, because the scan flops' data inputs and the chain outputs keep their
# half-period budgets in modes func and bist. A chain that ended in stage 3
# missed by 549 ps (run top-route-10), and one that began there by 838 ps (run
# top-route-11). So the first chain leaves the top logic for stages 0 and 1 and
# comes back, the second does the same for stages 2 and 3, and each long way
# back is a hop between two flops with the whole period.
global_placement -density $afc_place_density -random_seed $afc_seed
set walks [dict create]
foreach flop [afc_scan_flops] {
  set group [[lindex $flop 0] getGroup]
  dict lappend walks [expr {$group eq "NULL" ? "none" : [$group getName]}] $flop
}
dict for {group flops} $walks {
  dict set walks $group [afc_scan_walk $flops $afc_scan_band]
  puts "scan: group $group has [llength $flops] flops"
}
set logic [dict get $walks u_logic]
set trips [list [concat [dict get $walks u_stage0] [dict get $walks u_stage1]] \
  [concat [dict get $walks u_stage2] [dict get $walks u_stage3]]]
set count [expr {[llength $logic] + [llength [lindex $trips 0]] + [llength [lindex $trips 1]]}]
if {[dict exists $walks none]} {
  error "scan: [llength [dict get $walks none]] scan flops stand in no fence"
}

# Cut the flops into equal chains, the trips each in the middle of its chain
set chains {}
set taken 0
for {set chain 0} {$chain < $afc_scan_chains} {incr chain} {
  set size [expr {($chain + 1) * $count / $afc_scan_chains - $chain * $count / $afc_scan_chains}]
  set order {}
  if {$chain < [llength $trips]} {
    set trip [lindex $trips $chain]
    set lead [expr {($size - [llength $trip]) / 2}]
    if {$lead < 0} {
      error "scan: the stages' trip of [llength $trip] flops is longer than a chain of $size"
    }
    set order [concat [lrange $logic $taken [expr {$taken + $lead - 1}]] $trip \
      [lrange $logic [expr {$taken + $lead}] [expr {$taken + $size - [llength $trip] - 1}]]]
    incr taken [expr {$size - [llength $trip]}]
  } else {
    set order [lrange $logic $taken [expr {$taken + $size - 1}]]
    incr taken $size
  }
  lappend chains $order
}
set channel [open $afc_results/reports/scan_chains.txt w]
set chain 0
foreach order $chains {
  set length [afc_scan_connect $order [expr {$afc_scan_first + $chain}] scan_in scan_out $channel]
  puts [format "scan: chain %d has %d flops over %.0f um" $chain [llength $order] $length]
  incr chain
}
close $channel
afc_save_stage $afc_results 2_1_scan

# Place for timing from there, with the clock tree's latency foreseen. The
# placer's own buffering is left out, because its buffers would join no fence
# and could stand only in the corridor.
global_placement -timing_driven -virtual_cts -skip_initial_place -keep_resize_below_overflow 0 \
  -density $afc_place_density -random_seed $afc_seed
estimate_parasitics -placement
afc_report_stage $afc_results 2_2_global

# Buffer the command valid input at its pin. The port's driver alone drove the
# wire to every accept cone at 109 ps of slew, and those paths have only what
# the command port's 500 ps budget leaves of the cycle.
set valid_box [[lindex [[[ord::get_db_block] findBTerm cmd_valid] getBPins] 0] getBBox]
set valid_y [expr {([$valid_box yMin] + [$valid_box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
insert_buffer -net cmd_valid -buffer_cell BUFx6f_ASAP7_75t_L -location [list [expr {$afc_core_space + 0.5}] $valid_y] \
  -buffer_name cmd_valid_buffer -net_name cmd_valid_buffered

# Repair slew, load and fanout, and legalize. Each new cell first joins the
# fence that it stands in, since a cell of no group cannot be legalized there.
repair_design
puts "place: [afc_join_fences] new cells joined their fences"
detailed_placement
estimate_parasitics -placement
afc_report_stage $afc_results 2_3_legal

# Repair setup, and go on to the ends within reach where some cannot close
set_opt_config -close_reachable 1
# Size, swap thresholds and rebuild logic first, which keeps every cell in its
# fence, then buffer and move cells. A repair that ends worse when timed in full
# is taken back whole, and that took back all the sizing of top-place-9.
repair_timing -setup -skip_last_gasp -skip_buffering -skip_cell_moves
repair_timing -setup -skip_last_gasp
puts "place: [afc_join_fences] new cells joined their fences"
detailed_placement
check_placement
estimate_parasitics -placement
afc_report_stage $afc_results 2_place
check_routability -report_file $afc_results/reports/2_place.congestion.rpt
report_failing_paths -max_count 50 -file $afc_results/reports/2_place.failing.json
afc_save_stage $afc_results 2_place
write_verilog $afc_results/2_place.v
