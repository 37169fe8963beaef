# Scan chain trace of a netlist

# Read the kit's views and the netlists, flattened below the level's top
set top $::env(AFC_SCAN_TOP)
set table_file $::env(AFC_SCAN_TABLE)
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $lef_dir/fakeram_256x128.lef
foreach lef $lefs {
  read_lef $lef
}
foreach netlist $::env(AFC_SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $top
set block [ord::get_db_block]

# Match the synchronizers' registers by name: stage1 and stage2 of each
# afc_sync or afc_sync_reset instance, at any depth of the flattened names
set sync_names $::env(AFC_SCAN_SYNC_INSTANCES)
proc sync_pattern {stages} {
  global sync_names
  return "(^|\[./\])([join $sync_names |])\\.stage\[$stages\](\[^0-9A-Za-z_\]|\$)"
}
set any_stage [sync_pattern 12]
set first_stage [sync_pattern 1]

# Collect the registers, the scan flops among them
set scan_flops [dict create]
set plain_registers {}
set sync_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[llength $sync_names] > 0 && [regexp -- $any_stage $name]} {
    incr sync_flops
  }
  if {[string match SDFH* $cell]} {
    dict set scan_flops $name 0
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $cell]} {
    lappend plain_registers $inst
  }
}
puts "scan_shift: $top has [dict size $scan_flops] scan flops, [llength $plain_registers] other registers\
  and $sync_flops synchronizer flops"
set failures 0
if {[llength $sync_names] > 0 && $sync_flops == 0} {
  puts "scan_shift: FAIL the RTL has synchronizers ([join $sync_names {, }]) but no flop of the netlist is named after them"
  incr failures
}

# Return the driver of a net as {kind object}: port, flop, buffer, inverter,
# other or none
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {none {}}
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [list port $term]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set cell [$master getName]
    if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "QN"} {
      return [list flop $iterm]
    }
    if {[regexp {^(BUF|HB)} $cell]} {
      return [list buffer $iterm]
    }
    if {[regexp {^(INV|CKINV)} $cell]} {
      return [list inverter $iterm]
    }
    if {[regexp {^AND2} $cell]} {
      return [list gate $iterm]
    }
    return [list other $iterm]
  }
  return {none {}}
}

# Net on the single input of a buffer or inverter
proc cell_input_net {iterm} {
  foreach pin [[$iterm getInst] getITerms] {
    if {[$pin isInputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

# Return whether a net comes from port scan_en through buffers alone
proc from_scan_enable {net} {
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind object
    switch $kind {
      port {
        return [expr {[$object getName] eq "scan_en"}]
      }
      buffer {
        set net [cell_input_net $object]
      }
      default {
        return 0
      }
    }
  }
  return 0
}

# Net on the input of an AND gate that scan_en does not drive, or NULL when
# the gate is not a scan enable gate
proc gated_input_net {iterm} {
  set data {}
  set enables 0
  foreach pin [[$iterm getInst] getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    if {[from_scan_enable [$pin getNet]]} {
      incr enables
    } else {
      lappend data [$pin getNet]
    }
  }
  if {$enables == 1 && [llength $data] == 1} {
    return [lindex $data 0]
  }
  return NULL
}

# Walk each chain back from its output port to its input port. Shift mode
# holds scan_en high, so an AND gate with scan_en on one input passes the other.
set table [open $table_file w]
set bits {}
foreach term [$block getBTerms] {
  if {[regexp {^scan_out\[([0-9]+)\]$} [$term getName] -> bit]} {
    lappend bits $bit
  }
}
foreach bit [lsort -integer $bits] {
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set order {}
  set parity 0
  set seen [dict create]
  set fault {}
  while {$fault eq {}} {
    if {$net ne "NULL"} {
      if {[dict exists $seen [$net getName]]} {
        set fault "loops at net [$net getName]"
        break
      }
      dict set seen [$net getName] 1
    }
    lassign [net_driver $net] kind object
    switch $kind {
      port {
        set port [$object getName]
        if {$port ne "scan_in\[$bit\]"} {
          set fault "reaches port $port"
        }
        break
      }
      flop {
        set flop [[$object getInst] getName]
        if {[dict get $scan_flops $flop] != 0} {
          set fault "shares $flop with chain [expr {[dict get $scan_flops $flop] - 1}]"
          break
        }
        dict set scan_flops $flop [expr {$bit + 1}]
        lappend order $flop
        set parity [expr {!$parity}]
        set net [[[$object getInst] findITerm SI] getNet]
      }
      buffer {
        set net [cell_input_net $object]
      }
      inverter {
        set parity [expr {!$parity}]
        set net [cell_input_net $object]
      }
      gate {
        set net [gated_input_net $object]
        if {$net eq "NULL"} {
          set inst [$object getInst]
          set fault "is driven by [[$inst getMaster] getName] [$inst getName], which scan_en does not gate"
        }
      }
      other {
        set inst [$object getInst]
        set fault "is driven by [[$inst getMaster] getName] [$inst getName]"
      }
      none {
        if {$net eq "NULL"} {
          set fault "is cut at an unconnected pin"
        } else {
          set fault "is cut at net [$net getName], which has no driver"
        }
      }
    }
  }
  set length [llength $order]
  set last [expr {$length > 0 ? [lindex $order 0] : {}}]
  if {$fault eq {} && $length == 0} {
    set fault "holds no scan flop"
  }
  if {$fault eq {} && [llength $sync_names] > 0 && [regexp -- $first_stage $last]} {
    set fault "ends on the synchronizer's first stage $last"
  }
  if {$fault eq {}} {
    puts $table "$bit $length $parity ok"
    puts "scan_shift: chain $bit traced, $length flops, parity $parity, last flop $last"
  } else {
    puts $table "$bit $length $parity fault"
    puts "scan_shift: FAIL chain $bit $fault (after $length flops from scan_out\[$bit\])"
    incr failures
  }
}
close $table
if {[llength $bits] == 0} {
  puts "scan_shift: FAIL $top has no scan_out port"
  incr failures
}

# Return the port that drives a net through buffers and inverters, or an
# empty string
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind object
    switch $kind {
      port {
        return [$object getName]
      }
      buffer -
      inverter {
        set net [cell_input_net $object]
      }
      default {
        return ""
      }
    }
  }
  return ""
}

# Sort the registers that are on no chain. Spare flops, the test clock's
# registers and the flops that reset asynchronously (the reset synchronizer's
# two and each bus stage's reset chain flop) are kept out of scan on purpose.
set off_chain $plain_registers
dict for {flop chain} $scan_flops {
  if {$chain == 0} {
    lappend off_chain [$block findInst $flop]
  } elseif {[regexp {(^|/)spare_[^/]*$} $flop]} {
    puts "scan_shift: FAIL spare flop $flop is on chain [expr {$chain - 1}]"
    incr failures
  }
}
set groups [dict create spare {} tck {} reset_sync {} reset_chain {} loose {}]
foreach inst $off_chain {
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  set clock [expr {$clock_pin eq "NULL" ? "" : [driving_port [$clock_pin getNet]]}]
  if {[regexp {(^|/)spare_[^/]*$} $name]} {
    dict lappend groups spare $name
  } elseif {$clock eq "tck"} {
    dict lappend groups tck $name
  } elseif {[string match u_reset_sync.* $name]} {
    dict lappend groups reset_sync $name
  } elseif {[regexp {^u_stage[0-3]\.rst_n_o} $name]} {
    dict lappend groups reset_chain $name
  } else {
    dict lappend groups loose "$name ([[$inst getMaster] getName])"
  }
}

# Report each group, naming all of a short one
proc names {group} {
  if {[llength $group] <= 8} {
    return [join $group ", "]
  }
  return "[join [lrange $group 0 3] {, }] and [expr {[llength $group] - 4}] more"
}
set spares [lsort [dict get $groups spare]]
if {[llength $spares] > 0} {
  puts "scan_shift: [llength $spares] spare flops off the chains: [join $spares { }]"
}
foreach {group text} {
  tck "registers of the test clock (clocked from port tck)"
  reset_sync "reset synchronizer flops"
  reset_chain "reset chain flops"
} {
  set members [lsort [dict get $groups $group]]
  if {[llength $members] > 0} {
    puts "scan_shift: [llength $members] $text off the chains: [names $members]"
  }
}
set loose [lsort [dict get $groups loose]]
if {[llength $loose] > 0} {
  puts "scan_shift: FAIL [llength $loose] registers are on no chain and not kept out of scan: [names $loose]"
  incr failures
}
exit [expr {$failures > 0}]
