# Top floorplan

source flow/lib/views.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/stage.tcl
source flow/afc/setup.tcl
source flow/afc/fences.tcl
set afc_results $::env(AFC_RESULTS)
file mkdir $afc_results/reports
set_thread_count 8

# Read the netlist with the slice's abstract and slow timing view
afc_read_views
read_lef $::env(AFC_SLICE_LEF)
read_liberty $::env(AFC_SLICE_LIB)
read_verilog $::env(AFC_NETLIST)
link_design $afc_design
read_sdc constraints/afc.sdc
afc_set_wire_estimates

# Sum the top logic's placed area, scan flops in place of plain ones. The stages
# in the channels between slices are left out, since they have room of their own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^u_stage[1-3]\.} [$inst getName]]} {
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the die: the top logic at the west end, then the eight slices in a row
# with their channels, the lane buffer rows beneath them and the corridor above
set slice_master [[ord::get_db] findMaster afc_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set lane_band [expr {$afc_lane_rows * 0.27 + $afc_macro_halo}]
set core_height [expr {$slice_height + $afc_corridor + $lane_band}]
set rows [expr {int(ceil($core_height / 0.27))}]
set core_height [expr {$rows * 0.27}]
set logic_width [expr {$logic_area * (1.0 + $afc_repair_growth) / $afc_logic_utilization / $core_height}]
# Leave one channel east of slice 7 as well, for the tie cells of its east bus
# inputs, which have no slice beyond them.
set core_width [expr {$logic_width + 8 * ($afc_channel + $slice_width) + $afc_channel}]
set sites [expr {int(ceil($core_width / 0.054))}]
puts [format "floorplan: top logic %.1f um2 in %.1f um, core %d rows of %d sites" $logic_area $logic_width $rows $sites]
initialize_floorplan -rows $rows -sites $sites -core_space $afc_core_space -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal $afc_signal_layers -clock $afc_clock_layers

# Place the slices and block the corridor and the empty channels
source flow/afc/macros.tcl
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $afc_macro_halo -halo_width_y $afc_macro_halo

# Build the power grid and place the pins clear of it
source flow/afc/pdn.tcl
source flow/afc/pins.tcl

# Swap the flops for scan flops, except the test clock's and the reset
# synchronizer's, which are not scanned
set skip {}
foreach cell [all_registers -clock tck -cells] {
  lappend skip [[sta::sta_to_db_inst $cell] getName]
}
set swapped [afc_scan_swap scan_en $skip]
puts "floorplan: $swapped flops swapped for scan flops, [llength $skip] test clock flops kept"

# Sort the movable cells by stage. Synthesis names only a stage's flops after it,
# so its input muxes, reset gates and output inverters are found by their nets: a
# gate that touches the flops of one stage, or the slice pins that face it, and no
# top logic flop or port, belongs to that stage. A gate that touches two stages,
# such as the inverter after one stage's reset flop that drives the next stage,
# goes with the stage that drives it. Gates given to a stage do not pull further
# gates in, so that the coalescer's cones stay west. Nets of ports and tie cells
# are left out.
set members [dict create u_stage0 {} u_stage1 {} u_stage2 {} u_stage3 {} u_logic {}]
set stage_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  if {[regexp {^(u_stage[0-3])\.} [$inst getName] -> stage]} {
    dict set stage_of [$inst getName] $stage
  }
}
set facing {u_slice0 {west u_stage0} u_slice1 {east u_stage1} u_slice2 {west u_stage1} u_slice3 {east u_stage2}
  u_slice4 {west u_stage2} u_slice5 {east u_stage3} u_slice6 {west u_stage3}}
set flop_stage $stage_of
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master isSequential] || [dict exists $stage_of [$inst getName]]} {
    continue
  }
  set stages {}
  set drivers {}
  set anchored 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set peers {}
    foreach other [$net getITerms] {
      if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
        set peers {}
        break
      }
      if {[$other getInst] ne $inst} {
        lappend peers $other
      }
    }
    foreach other $peers {
      set peer [$other getInst]
      if {[[$peer getMaster] isBlock]} {
        if {[dict exists $facing [$peer getName]]} {
          lassign [dict get $facing [$peer getName]] side stage
          if {[string match "*_${side}_*" [[$other getMTerm] getName]]} {
            lappend stages $stage
          }
        }
      } elseif {[dict exists $flop_stage [$peer getName]]} {
        lappend stages [dict get $flop_stage [$peer getName]]
        if {[$iterm isInputSignal] && [$other isOutputSignal]} {
          lappend drivers [dict get $flop_stage [$peer getName]]
        }
      } elseif {[[$peer getMaster] isSequential]} {
        set anchored 1
      }
    }
  }
  set stages [lsort -unique $stages]
  set drivers [lsort -unique $drivers]
  if {[llength $stages] > 1 && [llength $drivers] == 1} {
    set stages $drivers
  }
  if {!$anchored && [llength $stages] == 1} {
    dict set stage_of [$inst getName] [lindex $stages 0]
    incr moved
  }
}
puts "floorplan: $moved gates given to the stages"

# Give each cluster of connected gates that is still unsorted to a stage when
# every cell around it belongs to that stage, such as the buffer between a
# stage's bus inverter and its input muxes. Left in the top logic, that buffer
# strung 580 um of repeaters out to the west end and back. A cluster that
# touches a top logic flop, a port, another stage or another slice pin stays west.
set visited [dict create]
set seen_nets [dict create]
set clustered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master isSequential] || [dict exists $stage_of [$inst getName]] ||
      [dict exists $visited [$inst getName]]} {
    continue
  }
  set cluster [list $inst]
  dict set visited [$inst getName] 1
  set stages {}
  set west 0
  for {set index 0} {$index < [llength $cluster]} {incr index} {
    set current [lindex $cluster $index]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen_nets [$net getId]]} {
        continue
      }
      dict set seen_nets [$net getId] 1
      if {[llength [$net getBTerms]]} {
        set west 1
        continue
      }
      set peers {}
      foreach other [$net getITerms] {
        if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
          set peers {}
          break
        }
        if {[$other getInst] ne $current} {
          lappend peers $other
        }
      }
      foreach other $peers {
        set peer [$other getInst]
        set name [$peer getName]
        if {[[$peer getMaster] isBlock]} {
          lassign [expr {[dict exists $facing $name] ? [dict get $facing $name] : {none none}}] side stage
          if {[string match "*_${side}_*" [[$other getMTerm] getName]]} {
            lappend stages $stage
          } else {
            set west 1
          }
        } elseif {[dict exists $stage_of $name]} {
          lappend stages [dict get $stage_of $name]
        } elseif {[[$peer getMaster] isSequential] || [$peer isFixed]} {
          set west 1
        } elseif {![dict exists $visited $name]} {
          dict set visited $name 1
          lappend cluster $peer
        }
      }
    }
  }
  set stages [lsort -unique $stages]
  if {!$west && [llength $stages] == 1} {
    foreach member $cluster {
      dict set stage_of [$member getName] [lindex $stages 0]
    }
    incr clustered [llength $cluster]
  }
}
puts "floorplan: $clustered gates in clusters given to the stages"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  if {[dict exists $stage_of [$inst getName]]} {
    dict lappend members [dict get $stage_of [$inst getName]] $inst
  } else {
    dict lappend members u_logic $inst
  }
}

# Fence stages 1 to 3 in the channels between slices 1|2, 3|4 and 5|6, for their
# own cells alone
foreach {stage west} {1 1 2 3 3 5} {
  set x0 [expr {[lindex $slice_boxes $west 1] + $afc_macro_halo}]
  set x1 [expr {[lindex $slice_boxes [expr {$west + 1}] 0] - $afc_macro_halo}]
  afc_fence u_stage$stage EXCLUSIVE [list $x0 $core_y $x1 $core_top] [dict get $members u_stage$stage]
}

# Fence stage 0 into a strip at the top logic's east edge, over the channel west
# of slice 0, and the rest of the top logic into the west end
set stage0_x1 [expr {[lindex $slice_boxes 0 0] - $afc_macro_halo}]
set stage0_x0 [expr {[lindex $slice_boxes 0 0] - $afc_channel - $afc_stage0_depth}]
afc_fence u_stage0 INCLUSIVE [list $stage0_x0 $core_y $stage0_x1 $core_top] [dict get $members u_stage0]
afc_fence u_logic INCLUSIVE [list $core_x $core_y $stage0_x0 $core_top] [dict get $members u_logic]

afc_report_stage $afc_results 1_floorplan
afc_save_stage $afc_results 1_floorplan
