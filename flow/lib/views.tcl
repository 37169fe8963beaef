# Physical and timing views

# Read the ASAP7 LEFs and the slow-corner Liberty that synthesis used. Every
# threshold flavour is read, because synthesis and repair mix them.
proc afc_read_views {} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x128.lef

  foreach lib $::env(AFC_LIBERTY) {
    read_liberty $lib
  }
  read_liberty $::env(AFC_SRAM_LIBERTY)
}

# Set the platform's wire estimates and the bars on cells that repair may use.
proc afc_set_wire_estimates {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
}
