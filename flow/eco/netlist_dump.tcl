# Connectivity of a netlist, one line per pin

# Read the kit's abstracts and the slice's, then the netlist
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
if {[info exists ::env(AFC_SLICE_LEF)]} {
  read_lef $::env(AFC_SLICE_LEF)
}
read_verilog $::env(AFC_DUMP_NETLIST)
link_design $::env(AFC_DUMP_TOP)
set block [ord::get_db_block]

# Write ports, then each instance with its pins: P name dir net, I name master,
# C pin dir net (an open pin has net -)
set channel [open $::env(AFC_DUMP_OUT) w]
foreach term [$block getBTerms] {
  set net [$term getNet]
  puts $channel "P [$term getName] [$term getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
set count 0
foreach inst [$block getInsts] {
  puts $channel "I [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $channel "C [$mterm getName] [$mterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  incr count
}
close $channel
puts "eco: $count instances of $::env(AFC_DUMP_NETLIST) written to $::env(AFC_DUMP_OUT)"
