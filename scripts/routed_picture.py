# Routed layout picture from the GDS, Metal2 to TopMetal1
# Usage: klayout -zz -r scripts/routed_picture.py -rd gds=build/rgs/final.gds -rd png=runs/layout_routed.png
import pya

layers = [
    ("Metal2", 10, 0, 0x1F77B4),
    ("Metal3", 30, 0, 0x2CA02C),
    ("Metal4", 50, 0, 0xFF7F0E),
    ("Metal5", 67, 0, 0xD62728),
    ("TopMetal1", 126, 0, 0x7F7F7F),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for name, layer, datatype, colour in layers:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 1200, 800)
print(f"routed_picture: wrote {png}")
