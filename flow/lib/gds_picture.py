# Picture of a GDS below a given layer

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Hide the upper metals, whose straps would cover the cells
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    if props.source_layer >= int(top_layer):
        props.visible = False
        view.set_layer_properties(layers, props)
    layers.next()

# Draw the whole die
view.zoom_fit()
view.save_image(out, int(width), int(height))
print("picture: wrote", out)
