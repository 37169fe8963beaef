# Top layout pictures

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $::env(AFC_SLICE_LEF)
read_def $::env(AFC_DEF)

# Draw the whole die with the cells and the slices, without wires, taps or rows.
# Cells vanish above about 0.3 um a pixel, so the die is drawn at that scale.
set options [list -display_option {{Layers/*} false} -display_option {{Instances/Physical/*} false}]
save_image -resolution 0.3 {*}$options $::env(AFC_IMAGE_DIE)

# Draw the west end, top logic to the stage between slices 1 and 2, at a scale
# where single cells show
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east [expr {([[[$block findInst u_slice2] getBBox] xMin] + 20 * $dbu) / double($dbu)}]
save_image -resolution 0.12 -area [list 0 0 $east [expr {[$die yMax] / double($dbu)}]] {*}$options \
  $::env(AFC_IMAGE_WEST)
