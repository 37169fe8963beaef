# Layout picture

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
if {[info exists ::env(AFC_EXTRA_LEF)]} {
  foreach lef $::env(AFC_EXTRA_LEF) {
    read_lef $lef
  }
}
read_def $::env(AFC_DEF)

# Draw cells and macros without wires, taps or the rows
save_image -resolution $::env(AFC_RESOLUTION) \
  -display_option {{Layers/*} false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(AFC_IMAGE)
