# Port buffers of the top

# Put a buffer beside each signal port whose net meets any cell but a buffer,
# between the port and that logic, leaving out nets under dont_touch. Returns
# the number of buffers added.
proc afc_buffer_top_ports {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    lassign [$term getFirstPinLocation] found x y
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports [$term getName]]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_buffer -net_name port_net
    incr added
  }
  return $added
}
