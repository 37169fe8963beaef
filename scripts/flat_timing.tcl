# Flat timing across the hierarchy

# Read the settings from the environment
set role flat
if {[info exists ::env(AFC_FLAT_ROLE)]} {
  set role $::env(AFC_FLAT_ROLE)
}
set out $::env(AFC_FLAT_OUT)
file mkdir $out
set started [clock seconds]
set failures {}
set results [dict create role $role]

# Note a failed check. The run goes on, so that it lists every failure.
proc flat_fail {message} {
  global failures
  lappend failures $message
  puts "flat: FAIL $message"
}

# Write the results and leave, with 1 if any check failed
proc flat_finish {} {
  global out results failures started
  set status [open /proc/self/status r]
  regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
  close $status
  dict set results seconds [expr {[clock seconds] - $started}]
  dict set results memory_mb [expr {$peak_kb / 1024}]
  dict set results failures $failures
  dict set results status [expr {[llength $failures] ? "fail" : "pass"}]
  set channel [open $out/results.txt w]
  dict for {key value} $results {
    puts $channel [list $key $value]
  }
  close $channel
  puts "flat: [dict get $results status] after [dict get $results seconds] s,\
    [dict get $results memory_mb] MB, results in $out/results.txt"
  exit [expr {[llength $failures] ? 1 : 0}]
}

# Fail and stop at once, for a check that the rest depends on
proc flat_stop {message} {
  flat_fail $message
  flat_finish
}

# Run a command that reads an input, and stop with its message if it fails
proc flat_read {args} {
  if {[catch {uplevel 1 $args} message]} {
    flat_stop "[lindex $args 0] [lindex $args end]: $message"
  }
}

# Gather the runs of every mode and corner into one table. This part runs in
# tclsh, after the runs.
if {$role eq "summary"} {
  # Give a figure to one decimal, or - where the run has none
  proc flat_figure {result key} {
    if {![dict exists $result $key]} {
      return -
    }
    set value [lindex [dict get $result $key] 0]
    expr {[string is double -strict $value] && ![string is integer $value] ? [format %.1f $value] : $value}
  }
  set status 0
  set lines {}
  set details {}
  set columns "%-6s %-8s %-6s %8s %10s %8s %9s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %5s %6s"
  lappend lines [format $columns mode corner status setup "setup TNS" hold "hold TNS" "reg set" "reg hold" \
    "x setup" "x hold" "bus set" "bus hold" "in hold" "in loss" "ram set" "ram hold" s MB]
  foreach {mode corner} $::env(AFC_FLAT_RUNS) {
    set run $out/$mode/$corner
    set flat {}
    set alone {}
    foreach {name path} [list flat $run/flat/results.txt alone $run/alone/results.txt] {
      if {[file isfile $path]} {
        set channel [open $path r]
        set $name [concat {*}[split [string trim [read $channel]] "\n"]]
        close $channel
      }
    }
    if {![dict exists $flat status]} {
      dict set flat status "none"
      dict set flat failures [list "no results in $run/flat: the run stopped"]
    }
    if {![dict exists $alone status]} {
      dict set alone status "none"
      dict set alone failures [list "no results in $run/alone: the run stopped"]
    }
    if {[dict get $flat status] ne "pass" || [dict get $alone status] ne "pass"} {
      set status 1
    }

    # Take the worst hold inside any block and the largest loss against the
    # block alone at endpoints near a miss
    set inside ""
    set loss ""
    foreach name [expr {[dict exists $flat blocks] ? [dict get $flat blocks] : {}}] {
      if {[dict exists $flat hold_inside_$name]} {
        set slack [lindex [dict get $flat hold_inside_$name] 0]
        if {$inside eq "" || $slack < $inside} {
          set inside $slack
        }
        if {[dict exists $flat hold_near_$name]} {
          set shift [expr {-[lindex [dict get $flat hold_near_$name] 0]}]
          if {$loss eq "" || $shift > $loss} {
            set loss [format %.1f $shift]
          }
        }
      }
    }
    dict set flat inside [expr {$inside eq "" ? "-" : $inside}]
    dict set flat loss [expr {$loss eq "" ? "-" : $loss}]
    set figures {}
    foreach key {setup_wns setup_tns hold_wns hold_tns setup_register_wns hold_register_wns setup_crossing_wns
        hold_crossing_wns setup_bus_wns hold_bus_wns inside loss setup_sram_wns hold_sram_wns seconds memory_mb} {
      lappend figures [flat_figure $flat $key]
    }
    set line [format $columns $mode $corner \
      [expr {[dict get $flat status] eq "pass" && [dict get $alone status] ne "pass" ? "alone" : [dict get $flat status]}] \
      {*}$figures]
    lappend lines $line
    puts "flat-timing: $line"

    # Detail each block instance
    lappend details "" "Mode $mode, corner $corner"
    if {[dict exists $alone setup_wns]} {
      lappend details "  block alone: setup WNS [flat_figure $alone setup_wns] ps, hold WNS [flat_figure $alone hold_wns] ps"
    }
    foreach {kind text} {register "between registers" crossing "across an edge" bus "on the buses"
        sram "through an SRAM"} {
      foreach check {setup hold} {
        if {[dict exists $flat ${check}_${kind}_path]} {
          lappend details "  worst $check $text: [flat_figure $flat ${check}_${kind}_wns] ps,\
            [dict get $flat ${check}_${kind}_path]"
        }
      }
    }
    if {[dict exists $flat blocks]} {
      lappend details [format "  %-10s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s" instance "in set" "in hold" \
        "out set" "out hold" "thr set" "thr hold" "hold" "alone" "max loss" "near loss"]
      foreach name [dict get $flat blocks] {
        set row {}
        foreach key [list setup_into_$name hold_into_$name setup_out_$name hold_out_$name \
            setup_through_$name hold_through_$name] {
          lappend row [flat_figure $flat $key]
        }
        if {[dict exists $flat hold_inside_$name]} {
          lappend row {*}[lrange [dict get $flat hold_inside_$name] 0 1] \
            [format %.1f [expr {-[lindex [dict get $flat hold_shift_$name] 0]}]]
        } else {
          lappend row - - -
        }
        if {[dict exists $flat hold_near_$name]} {
          lappend row [format %.1f [expr {-[lindex [dict get $flat hold_near_$name] 0]}]]
        } else {
          lappend row -
        }
        lappend details [format "  %-10s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s" $name {*}$row]
      }
    }
    foreach {name result} [list flat $flat alone $alone] {
      foreach failure [dict get $result failures] {
        lappend details "  $name FAIL: $failure"
      }
    }
  }

  lappend lines "" \
    "Slacks in ps: worst of the design, between registers (reg), across a block edge (x), on the buses (bus)," \
    "worst hold at an endpoint inside a block (in hold), the largest hold loss against the block alone at an" \
    "endpoint under 50 ps of slack (in loss), and through an SRAM, an estimate from its typical view (ram)." \
    "Per instance, bus paths only: paths that end in it (in), start in it (out) or pass through it (thr)."

  # Name the inputs with their times, since each level is rebuilt on its own
  if {[info exists ::env(AFC_FLAT_INPUTS)]} {
    lappend lines "" "Inputs:"
    foreach path $::env(AFC_FLAT_INPUTS) {
      if {[file isfile $path]} {
        lappend lines "  $path, [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
      } else {
        lappend lines "  $path, missing"
      }
    }
  }
  set channel [open $::env(AFC_FLAT_SUMMARY) w]
  puts $channel [join [concat $lines $details] "\n"]
  close $channel
  puts "flat-timing: summary in $::env(AFC_FLAT_SUMMARY)"
  exit $status
}

# Corner and mode of this run
source flow/lib/corners.tcl
set corner $::env(AFC_CORNER)
set mode $::env(AFC_MODE)
dict set results corner $corner
dict set results mode $mode
set_thread_count 4

# Check a SPEF before it is read: it must exist, name the expected design and
# hold at least one net
proc flat_check_spef {path design} {
  if {![file isfile $path]} {
    flat_stop "SPEF $path is missing"
  }
  set channel [open $path r]
  set text [read $channel 4096]
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $text -> named]} {
    set named ""
  }
  while {[string first "*D_NET " $text] < 0 && ![eof $channel]} {
    set text [string range $text end-8 end][read $channel 1048576]
  }
  close $channel
  if {$named ne $design} {
    flat_stop "SPEF $path is of design '$named', not $design"
  }
  if {[string first "*D_NET " $text] < 0} {
    flat_stop "SPEF $path holds no net"
  }
}

# Count the drivers without parasitics and those with parts of their net missing
proc flat_annotation {} {
  with_output_to_variable text { report_parasitic_annotation }
  regexp {Found (\d+) unannotated} $text -> unannotated
  regexp {Found (\d+) partially} $text -> partial
  return [list $unannotated $partial]
}

# List the drivers without parasitics whose net reaches another pin. An unused
# output pin or an unused input port is left out, and so is every output of a
# spare cell, which is open by design. Past a thousand, all are listed behind a
# note.
proc flat_unannotated_loads {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set names {}
  set spares 0
  foreach name [lmap name [regexp -all -inline -line {^\s+\S+$} $text] {string trim $name}] {
    if {[regexp {(^|/)spare_[0-9]+_} $name]} {
      incr spares
    } else {
      lappend names $name
    }
  }
  puts "flat: $spares spare cell outputs without parasitics left out"
  if {[llength $names] > 1000} {
    return [concat [list "over 1000, unsorted:"] $names]
  }
  set loaded {}
  foreach name $names {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  return $loaded
}

# Check the annotation against the allowed count of gaps
proc flat_check_annotation {} {
  global results
  lassign [flat_annotation] unannotated partial
  set loaded [flat_unannotated_loads]
  set kind "loaded drivers"
  if {[lindex $loaded 0] eq "over 1000, unsorted:"} {
    set loaded [lrange $loaded 1 end]
    set kind "drivers, loaded or not,"
  }
  dict set results unannotated [llength $loaded]
  dict set results partial $partial
  puts "flat: [llength $loaded] $kind without parasitics, $partial with parts of their net missing"
  if {[llength $loaded] + $partial > $::env(AFC_FLAT_UNANNOTATED_MAX)} {
    flat_fail "[llength $loaded] $kind without parasitics ([lrange $loaded 0 4]) and $partial in part"
  }
}

# Check the constraints: no unconstrained endpoint and no register without a
# clock. An input port that drives nothing counts as an endpoint and is left out.
proc flat_check_setup {report} {
  global results
  with_output_to_variable text { check_setup -verbose }
  set channel [open $report w]
  puts $channel $text
  close $channel
  set kind ""
  set unconstrained {}
  set unclocked 0
  set spares 0
  foreach line [split $text "\n"] {
    if {[regexp {^Warning} $line]} {
      set kind [expr {[regexp {unconstrained endpoint} $line] ? "endpoint" : [regexp {unclocked} $line] ? "clock" : ""}]
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
      if {$kind eq "endpoint" && ![llength [get_ports -quiet -filter "direction == input" $name]]} {
        lappend unconstrained $name
      } elseif {$kind eq "clock" && [regexp {(^|/)spare_[0-9]+_} $name]} {
        incr spares
      } elseif {$kind eq "clock"} {
        incr unclocked
      }
    }
  }
  puts "flat: $spares register pins of spare flops, whose clock is tied, left out"
  dict set results unconstrained [llength $unconstrained]
  dict set results unclocked $unclocked
  if {[llength $unconstrained]} {
    flat_fail "[llength $unconstrained] unconstrained endpoints ([lrange $unconstrained 0 4])"
  }
  if {$unclocked} {
    flat_fail "$unclocked register pins without a clock (see $report)"
  }
}

# Report the worst slacks, in ps
proc flat_slacks {} {
  global results
  foreach {delay check} {max setup min hold} {
    dict set results ${check}_wns [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
    dict set results ${check}_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
    dict set results ${check}_violations [sta::endpoint_violation_count $delay]
  }
  puts "flat: setup WNS [dict get $results setup_wns] ps TNS [dict get $results setup_tns] ps,\
    hold WNS [dict get $results hold_wns] ps TNS [dict get $results hold_tns] ps"

  # Name the worst path of each check, wherever it lies
  foreach {delay check} {max setup min hold} {
    set worst [flat_worst -path_delay $delay]
    if {[llength $worst]} {
      dict set results ${check}_path [lindex $worst 1]
      puts "flat: worst $check [format %.2f [lindex $worst 0]] ps, [lindex $worst 1]"
    }
  }
}

# Name the part of the design that a pin lies in: a block instance or the top
proc flat_region {pin} {
  global block_names
  set name [get_full_name $pin]
  set slash [string first / $name]
  if {$slash > 0 && [set head [string range $name 0 $slash-1]] in $block_names} {
    return $head
  }
  return top
}

# Return the slack and the ends of the worst path that find_timing_paths
# gives for the arguments, or nothing
proc flat_worst {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack \
        "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"]
    }
  }
  return $worst
}

# Keep a worst path in the results as KEY_wns and KEY_path
proc flat_keep {key worst} {
  global results
  if {[llength $worst]} {
    dict set results ${key}_wns [format %.2f [lindex $worst 0]]
    dict set results ${key}_path [lindex $worst 1]
  }
}

# Block alone, with its own constraints. Its hold slacks serve the flat run.
if {$role eq "alone"} {
  set block $::env(AFC_FLAT_BLOCK)
  set block_names {}
  foreach path [list $::env(AFC_FLAT_BLOCK_NETLIST) $::env(AFC_FLAT_BLOCK_SDC)] {
    if {![file isfile $path]} {
      flat_stop "$path is missing"
    }
  }
  flat_check_spef $::env(AFC_FLAT_BLOCK_SPEF) $block

  puts "flat: reading $block alone at $corner in mode $mode"
  afc_read_corners [list $corner]
  flat_read read_verilog $::env(AFC_FLAT_BLOCK_NETLIST)
  flat_read link_design -hier $block
  flat_read read_spef $::env(AFC_FLAT_BLOCK_SPEF)
  set ::clock_tree_built 1
  flat_read read_sdc $::env(AFC_FLAT_BLOCK_SDC)
  set_propagated_clock [all_clocks]
  # Read the parasitics again, because loads set by the constraints are timed
  # wrongly until then
  flat_read read_spef $::env(AFC_FLAT_BLOCK_SPEF)

  flat_check_annotation
  flat_check_setup $out/check_setup.rpt
  flat_slacks

  # Write the worst hold path to each endpoint, with the kind of its start
  set channel [open $out/endpoints_min.txt w]
  foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    puts $channel [list [get_full_name [get_property $end endpoint]] [get_property $end slack] \
      [expr {[$start is_top_level_port] ? "port" : "register"}]]
  }
  close $channel
  flat_finish
}

# Top with every block instance
set top $::env(AFC_FLAT_TOP)
set block $::env(AFC_FLAT_BLOCK)
foreach path [list $::env(AFC_FLAT_TOP_NETLIST) $::env(AFC_FLAT_BLOCK_NETLIST) $::env(AFC_FLAT_SDC)] {
  if {![file isfile $path]} {
    flat_stop "$path is missing"
  }
}
flat_check_spef $::env(AFC_FLAT_TOP_SPEF) $top
flat_check_spef $::env(AFC_FLAT_BLOCK_SPEF) $block

# Link the netlists with their hierarchy kept, so that each block instance can
# take its own parasitics
puts "flat: reading $top and $block at $corner in mode $mode"
afc_read_corners [list $corner]
flat_read read_verilog $::env(AFC_FLAT_TOP_NETLIST)
flat_read read_verilog $::env(AFC_FLAT_BLOCK_NETLIST)
flat_read link_design -hier $top

# Find the block instances. Linking names each copy's module after the
# instance (afc_slice_u_slice1).
set block_names {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
  set cell_name [get_property $cell ref_name]
  if {$cell_name eq $block || [string match ${block}_* $cell_name]} {
    lappend block_names [get_full_name $cell]
  }
}
set block_names [lsort -dictionary $block_names]
dict set results blocks $block_names
if {[llength $block_names] != $::env(AFC_FLAT_BLOCKS)} {
  flat_stop "found [llength $block_names] instances of $block ($block_names), expected $::env(AFC_FLAT_BLOCKS)"
}
foreach name $block_names {
  if {![llength [get_cells -quiet $name/*]]} {
    flat_stop "$name holds no cell: its netlist was not linked"
  }
}

# Read the top's parasitics and each instance's, and see that every file
# annotated nets
lassign [flat_annotation] before
flat_read read_spef $::env(AFC_FLAT_TOP_SPEF)
lassign [flat_annotation] after
puts "flat: top parasitics annotated [expr {$before - $after}] drivers"
if {$after >= $before} {
  flat_fail "SPEF $::env(AFC_FLAT_TOP_SPEF) annotated no net of $top"
}
foreach name $block_names {
  set before $after
  flat_read read_spef -path $name $::env(AFC_FLAT_BLOCK_SPEF)
  lassign [flat_annotation] after
  puts "flat: $name parasitics annotated [expr {$before - $after}] drivers"
  if {$after >= $before} {
    flat_fail "SPEF $::env(AFC_FLAT_BLOCK_SPEF) annotated no net of $name"
  }
}

# Constrain the top in this mode, with the tree's latency
set ::clock_tree_built 1
flat_read read_sdc $::env(AFC_FLAT_SDC)
set_propagated_clock [all_clocks]
# Read the parasitics again, because loads set by the constraints are timed
# wrongly until then. Every file is read, since a tool may drop the others'
# parasitics when the top's are read.
flat_read read_spef $::env(AFC_FLAT_TOP_SPEF)
foreach name $block_names {
  flat_read read_spef -path $name $::env(AFC_FLAT_BLOCK_SPEF)
}

# Apply the block constraints that the top's leave out. The SRAMs have a
# typical view only, so their arcs and their setup and hold checks are
# derated by 10% as in the block's constraints.
set srams [get_lib_cells -quiet */fakeram_256x128]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
  set_timing_derate -early -cell_check 1.10 $srams
  set_timing_derate -late -cell_check 1.10 $srams
}
# Hold each block's BIST select register at 0 in func and at 1 in bist, as the
# block's constraints do. A flop with only QN holds the value inverted at its pin.
set select_value [dict get {func 0 bist 1 shift {} flow {}} $mode]
set select_pins 0
if {$select_value ne ""} {
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match *bist_sel* $name] && [lindex [split $name /] 0] in $block_names} {
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set_case_analysis [expr {$select_value ^ [string match *N [get_name $pin]]}] $pin
        incr select_pins
      }
    }
  }
  if {$select_pins == 0} {
    flat_fail "no BIST select register found in the blocks"
  }
}
dict set results select_pins $select_pins
puts "flat: $select_pins BIST select pins held"

# Leave out setup at the scan flops' scan inputs where scan_en is held at 0.
# The cells' setup arcs on SI hold only while SE is high, which the sign-off
# timer reads from Liberty and this timer does not, so without this it would
# time every chain's first flop from its far port at the core period.
if {$mode in {func bist}} {
  set scan_inputs {}
  foreach cell [all_registers -cells] {
    lappend scan_inputs {*}[get_pins -quiet [get_full_name $cell]/SI]
  }
  if {[llength $scan_inputs] == 0} {
    if {[llength [get_ports -quiet scan_en]]} {
      flat_fail "the design has a scan_en port but no scan flop"
    }
  } else {
    set_false_path -setup -to $scan_inputs
  }
  dict set results scan_inputs [llength $scan_inputs]
  puts "flat: setup left out at [llength $scan_inputs] scan inputs, since scan_en is held at 0"
}

# Check annotation and constraints
flat_check_annotation
flat_check_setup $out/check_setup.rpt

# Compare the port reference with the top's own. Port budgets count from the
# mean clock arrival over the registers, which here takes in the blocks'
# registers and in the top's own layout only the top's.
foreach clock [get_clocks -quiet *] {
  set clock_name [get_name $clock]
  set arrivals [dict create]
  if {[info commands ::clock_arrival::sinks] ne ""} {
    set arrivals [::clock_arrival::sinks $clock_name]
  }
  dict for {scene pins} $arrivals {
    set all {}
    set own {}
    dict for {pin time} $pins {
      lappend all $time
      if {[flat_region $pin] eq "top"} {
        lappend own $time
      }
    }
    if {![llength $own]} {
      continue
    }
    set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set mean_own [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    dict set results reference_$clock_name [list [format %.2f $mean_all] [format %.2f $mean_own] \
      [format %.2f [expr {$mean_all - $mean_own}]] [llength $all] [llength $own]]
    puts [format "flat: %s mean arrival %.2f ps over %d registers, %.2f ps over the top's %d, %+.2f ps" \
      $clock_name $mean_all [llength $all] $mean_own [llength $own] [expr {$mean_all - $mean_own}]]
  }
}

# Report the worst paths to and from the ports
with_output_to_variable text {
  report_checks -path_delay min -to [all_outputs] -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -to [all_outputs] -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -from [all_inputs] -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -from [all_inputs] -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -to [all_outputs] -format full_clock_expanded -fields {input_pin slew cap}
}
set channel [open $out/ports.rpt w]
puts $channel $text
close $channel

# Report the worst slacks of the whole design
flat_slacks
if {[dict get $results setup_wns] < 0} {
  flat_fail "negative setup slack [dict get $results setup_wns] ps"
}
if {[dict get $results hold_wns] < 0} {
  flat_fail "negative hold slack [dict get $results hold_wns] ps"
}

# Find the worst paths between registers and SRAMs, which leave out the die's
# ports. Port budgets count from the mean clock arrival at the registers, and
# here that mean takes in the slices' registers, which the top's own sign-off
# leaves out. Port paths are judged there.
set registers [all_registers]
set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeram_256x128" *]]
foreach {delay check} {max setup min hold} {
  flat_keep ${check}_register [flat_worst -from $registers -to $registers -path_delay $delay]
  # Note the worst path through an SRAM, which rests on its derated typical view
  if {[llength $sram_pins]} {
    flat_keep ${check}_sram [flat_worst -through $sram_pins -path_delay $delay]
  }
}

# Collect the pins of every block edge, and those of the buses that pass
# through the blocks, whose budgets the specification sets
set edge_pins {}
set bus_pins {}
set block_bus {}
foreach name $block_names {
  lappend edge_pins {*}[get_pins $name/*]
  foreach pattern $::env(AFC_FLAT_BUS) {
    dict lappend block_bus $name {*}[get_pins -quiet $name/$pattern]
  }
  lappend bus_pins {*}[dict get $block_bus $name]
}
if {[llength $block_names] && ![llength $bus_pins]} {
  flat_fail "no block pin matches the bus names $::env(AFC_FLAT_BUS)"
}

foreach {delay check} [expr {[llength $bus_pins] ? {max setup min hold} : {}}] {
  # Find the worst path across any block edge
  flat_keep ${check}_crossing [flat_worst -through $edge_pins -path_delay $delay]
  puts "flat: worst $check across an edge [dict get $results ${check}_crossing_wns] ps,\
    [dict get $results ${check}_crossing_path]"
  report_checks -through $edge_pins -path_delay $delay -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/crossing_$check.rpt

  # Sort the worst bus path to each endpoint by the block that it starts in
  # and the block that it ends in. A path that starts and ends in the same
  # block has left it and come back.
  set crossing {}
  set paths 0
  foreach end [find_timing_paths -through $bus_pins -path_delay $delay -group_path_count 10000000 \
      -endpoint_path_count 1] {
    incr paths
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    set endpoint [get_property $end endpoint]
    set label "[get_full_name $start] -> [get_full_name $endpoint]"
    foreach kind [list all [list into [flat_region $endpoint]] [list out [flat_region $start]]] {
      if {![dict exists $crossing $kind] || $slack < [lindex [dict get $crossing $kind] 0]} {
        dict set crossing $kind [list $slack $label]
      }
    }
  }
  dict set results ${check}_bus_paths $paths
  report_checks -through $bus_pins -path_delay $delay -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/bus_$check.rpt

  # Find the worst bus path through each block, in by an input pin and out by
  # an output pin
  foreach name $block_names {
    set inputs [get_pins -quiet -filter "direction == input" [dict get $block_bus $name]]
    set outputs [get_pins -quiet -filter "direction == output" [dict get $block_bus $name]]
    if {![llength $inputs] || ![llength $outputs]} {
      continue
    }
    set worst [flat_worst -through $inputs -through $outputs -path_delay $delay]
    if {[llength $worst]} {
      dict set crossing [list through $name] $worst
    }
  }

  if {[dict exists $crossing all]} {
    lassign [dict get $crossing all] slack label
    dict set results ${check}_bus_wns [format %.2f $slack]
    dict set results ${check}_bus_path $label
    puts "flat: $paths $check paths on the buses, worst [format %.2f $slack] ps, $label"
  }
  foreach name $block_names {
    foreach kind {into out through} {
      if {[dict exists $crossing [list $kind $name]]} {
        lassign [dict get $crossing [list $kind $name]] slack label
        dict set results ${check}_${kind}_$name [list [format %.2f $slack] $label]
      }
    }
  }
}

# Compare hold inside each block with the block alone, endpoint by endpoint,
# where the worst path starts and ends inside the same instance
if {[info exists ::env(AFC_FLAT_ALONE)] && $::env(AFC_FLAT_ALONE) ne ""} {
  if {![file isfile $::env(AFC_FLAT_ALONE)]} {
    flat_stop "$::env(AFC_FLAT_ALONE) is missing"
  }
  set alone {}
  set channel [open $::env(AFC_FLAT_ALONE) r]
  while {[gets $channel line] >= 0} {
    lassign $line name slack kind
    if {$kind eq "register"} {
      dict set alone $name $slack
    }
  }
  close $channel
  # Also note the largest loss among the endpoints that come within 50 ps of
  # a hold miss, where a loss matters
  set near 50.0
  set compared {}
  foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    set region [flat_region $endpoint]
    if {$region eq "top" || [flat_region [get_property $end startpoint]] ne $region} {
      continue
    }
    set name [string range [get_full_name $endpoint] [string length $region/] end]
    if {![dict exists $alone $name]} {
      continue
    }
    set slack [get_property $end slack]
    set shift [expr {$slack - [dict get $alone $name]}]
    dict incr compared $region
    if {![dict exists $results hold_inside_$region] || $slack < [lindex [dict get $results hold_inside_$region] 0]} {
      dict set results hold_inside_$region [list [format %.1f $slack] [format %.1f [dict get $alone $name]] $name]
    }
    if {![dict exists $results hold_shift_$region] || $shift < [lindex [dict get $results hold_shift_$region] 0]} {
      dict set results hold_shift_$region [list [format %.1f $shift] [format %.1f $slack] $name]
    }
    if {$slack < $near && (![dict exists $results hold_near_$region]
        || $shift < [lindex [dict get $results hold_near_$region] 0])} {
      dict set results hold_near_$region [list [format %.1f $shift] [format %.1f $slack] $name]
    }
  }
  foreach name $block_names {
    if {![dict exists $compared $name]} {
      flat_fail "no hold endpoint of $name could be compared with the block alone"
      continue
    }
    dict set results hold_compared_$name [dict get $compared $name]
    lassign [dict get $results hold_inside_$name] slack alone_slack endpoint
    lassign [dict get $results hold_shift_$name] shift
    set near_shift -
    if {[dict exists $results hold_near_$name]} {
      set near_shift [expr {-[lindex [dict get $results hold_near_$name] 0]}]
    }
    puts "flat: $name hold inside $slack ps (alone $alone_slack ps at $endpoint), largest loss [expr {-$shift}] ps,\
      $near_shift ps under $near ps of slack"
  }
}

flat_finish
