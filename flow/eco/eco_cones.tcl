# Functional ECO by database edits: the procedures that the generated patch calls

set ::afc_eco_new_cells {}
set ::afc_eco_new_registers {}
set ::afc_eco_old_nets {}
set ::afc_eco_nets [dict create]
set ::afc_eco_taps [dict create]
set ::afc_eco_tap_cell BUFx2_ASAP7_75t_R

# Return a net that carries the given net of the base to the patch's loads.
# A new buffer at the driver takes them, so that the base's nets, some on
# critical paths, gain one pin and no wire. Each net is tapped once.
proc afc_eco_tap {net anchor} {
  set name [$net getName]
  if {![dict exists $::afc_eco_taps $name]} {
    set block [ord::get_db_block]
    set index [dict size $::afc_eco_taps]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::afc_eco_tap_cell] eco13_tap_$index]
    set output [odb::dbNet_create $block eco13_tap_${index}_Y]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend ::afc_eco_new_cells $buffer
    dict set ::afc_eco_taps $name [list $output $buffer $anchor]
  }
  return [lindex [dict get $::afc_eco_taps $name] 0]
}

# Return the database net of a reference from the patch: {new NAME} for a net
# of the patch, {pin INST PIN} for the net on an output pin of the base, or
# {port NAME} for an input port, each through a tap, or {open}.
proc afc_eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch -- $kind {
    open {
      return NULL
    }
    new {
      if {![dict exists $::afc_eco_nets $name]} {
        set net [odb::dbNet_create $block $name]
        if {$net eq "NULL"} {
          error "eco: cannot create net $name"
        }
        dict set ::afc_eco_nets $name $net
      }
      return [dict get $::afc_eco_nets $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: the base has no instance $name"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [afc_eco_net_name ${name}_$pin]]
        $iterm connect $net
      }
      return [afc_eco_tap $net [afc_eco_centre $inst]]
    }
    port {
      set term [$block findBTerm $name]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "eco: the base has no connected port $name"
      }
      lassign [$term getFirstPinLocation] found x y
      return [afc_eco_tap [$term getNet] [list $x $y]]
    }
  }
  error "eco: unknown reference $reference"
}

proc afc_eco_net_name {text} {
  return [string trim [regsub -all {[^A-Za-z0-9_]+} $text _] _]
}

# Connect the pins of a new instance to the nets that the patch gives them.
proc afc_eco_connect {inst connections} {
  foreach {pin reference} $connections {
    set net [afc_eco_net $reference]
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
}

# Add a gate of the patch.
proc afc_eco_gate {name master connections} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $master $name"
  }
  afc_eco_connect $inst $connections
  lappend ::afc_eco_new_cells $inst
}

# Add a register of the patch. A clk register becomes the scan flop of its
# drive and threshold, whose scan pins are joined later; a tck register keeps
# its master, as the TAP's do.
proc afc_eco_register {name master domain connections} {
  set block [ord::get_db_block]
  if {$domain eq "clk"} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
      error "eco: no scan flop for $master $name"
    }
    set master SDFHx${drive}_ASAP7_75t_$vt
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $master $name"
  }
  afc_eco_connect $inst $connections
  lappend ::afc_eco_new_cells $inst
  lappend ::afc_eco_new_registers [list $inst $domain]
}

# Move a kept register's input onto the patch's net, and note the old net for
# the sweep.
proc afc_eco_sink {name pin reference} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the base has no register $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::afc_eco_old_nets $old
    $iterm disconnect
  }
  $iterm connect [afc_eco_net $reference]
}

# Remove the gates that drive nothing any more, starting from the nets that the
# sinks left, and return their names. Registers, macros, clock cells and
# spares are never removed.
proc afc_eco_sweep {} {
  set removed {}
  set nets $::afc_eco_old_nets
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq "NULL"} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} $master] || [[$driver getMaster] isBlock]
          || [string match spare_* [$driver getName]] || [string match clk* [$driver getName]]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
          lappend next $input
        }
      }
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    set nets [lsort -unique $next]
  }
  return $removed
}

# Return the clock port that a clock net comes from, through buffers and
# inverters only, or {} for a net behind a clock gate or any other cell.
proc afc_eco_clock_root {net} {
  while {1} {
    set terms [$net getBTerms]
    if {[llength $terms] > 0} {
      return [[lindex $terms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
}

# Return the centre of an instance in database units.
proc afc_eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place each new cell at the mean of the cells and ports it connects to, in
# rounds, so that cells that meet only new cells follow the others.
proc afc_eco_seed_places {cells} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set placed [dict create]
  dict for {name tap} $::afc_eco_taps {
    lassign $tap output buffer anchor
    $buffer setLocation {*}$anchor
    $buffer setPlacementStatus PLACED
    dict set placed [$buffer getName] 1
  }
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $cells {
      if {[dict exists $placed [$inst getName]] && [string match eco13_tap_* [$inst getName]]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set name [$neighbour getName]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $new $name] && ![dict exists $placed $name]} {
            continue
          }
          lassign [afc_eco_centre $neighbour] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach term [$net getBTerms] {
          lassign [$term getFirstPinLocation] found x y
          if {$found} {
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  foreach inst $cells {
    if {![dict exists $placed [$inst getName]]} {
      error "eco: [$inst getName] meets no placed cell"
    }
  }
}

# Hang each new register on the clock net of the nearest register of its own
# domain that the tree clocks without a gate.
proc afc_eco_clock_registers {} {
  set block [ord::get_db_block]
  set roots [dict create]
  set candidates {clk {} tck {}}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {![dict exists $roots [$net getName]]} {
      dict set roots [$net getName] [afc_eco_clock_root $net]
    }
    set root [dict get $roots [$net getName]]
    if {$root in {clk tck}} {
      dict lappend candidates $root [list {*}[afc_eco_centre $inst] $net]
    }
  }
  foreach entry $::afc_eco_new_registers {
    lassign $entry inst domain
    lassign [afc_eco_centre $inst] x y
    set best {}
    set best_distance 0
    foreach candidate [dict get $candidates $domain] {
      lassign $candidate cx cy net
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      error "eco: no $domain register clocked without a gate"
    }
    [$inst findITerm CLK] connect $best
    puts "eco: [$inst getName] clocked from [$best getName]"
  }
}

# Put each new clk register into the scan chain between two neighbouring chain
# flops, so that no chain gains an end and the chains keep their ports.
proc afc_eco_join_chains {} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $::afc_eco_new_cells {
    dict set new [$inst getName] 1
  }
  set links {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new [$inst getName]]
        || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set from NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set from [$iterm getInst]
      }
    }
    if {$from ne "NULL" && [string match SDFH* [[$from getMaster] getName]]} {
      lappend links [list {*}[afc_eco_centre $inst] $inst]
    }
  }
  set joined 0
  foreach entry $::afc_eco_new_registers {
    lassign $entry inst domain
    if {$domain ne "clk"} {
      continue
    }
    lassign [afc_eco_centre $inst] x y
    set best {}
    set best_distance 0
    foreach link $links {
      lassign $link lx ly next
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $next
        set best_distance $distance
      }
    }
    set scan_in [$best findITerm SI]
    set chain_net [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SI] connect $chain_net
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block [afc_eco_net_name [$inst getName]_QN]]
      [$inst findITerm QN] connect $output
    }
    $scan_in connect $output
    puts "eco: [$inst getName] joins the chain ahead of [$best getName]"
    incr joined
  }
  return $joined
}
