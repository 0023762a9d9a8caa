# Picture of a level's merged GDS, partitions and memories included.
# Run as: klayout -zz -r flow/gds_picture.py -rd gds=FILE -rd out=FILE.png -rd width=PIXELS
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()

# Layers drawn: Metal2 to TopMetal2, the supply straps see-through
colors = {
    (10, 0): 0x5b8c5a,    # Metal2
    (30, 0): 0xc9a227,    # Metal3
    (50, 0): 0xb5533c,    # Metal4
    (67, 0): 0x8e5ea2,    # Metal5
    (126, 0): 0x2e8b8b,   # TopMetal1
    (134, 0): 0xd0d0d0,   # TopMetal2
}
view.clear_layers()
layout = view.cellview(0).layout()
for (layer, datatype), color in colors.items():
    index = layout.find_layer(layer, datatype)
    if index is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if layer in (126, 134) else 1
    properties.transparent = layer in (126, 134)
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.zoom_fit()
box = layout.top_cell().bbox()
pixels = int(width)
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(out, pixels, height)
