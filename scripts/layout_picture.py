# Placement picture: macros and cells coloured by unit, from scripts/layout_dump.tcl's boxes
# Usage: klayout -zz -r scripts/layout_picture.py -rd boxes=build/rgs/place.boxes -rd png=runs/layout_place.png
import pya

colours = {
    "u_regs": 0x9467BD,
    "u_ingest": 0x1F77B4,
    "u_staging": 0x17BECF,
    "u_survival": 0x2CA02C,
    "u_coef": 0xBCBD22,
    "u_lane": 0xFF7F0E,
    "u_gain": 0xD62728,
    "u_merge": 0x8C564B,
    "u_peak": 0xE377C2,
    "top": 0x7F7F7F,
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("rgs")
layers = {}


def layer_of(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(values):
    x1, y1, x2, y2 = (float(v) for v in values)
    return pya.DBox(x1, y1, x2, y2)


with open(boxes) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            top.shapes(layer_of("die")).insert(box(fields[1:5]))
        elif fields[0] == "macro":
            top.shapes(layer_of("macro")).insert(box(fields[2:6]))
        else:
            unit = fields[1] if fields[1] in colours else "top"
            top.shapes(layer_of(unit)).insert(box(fields[2:6]))

view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()
names = {layout.get_info(index).layer: name for name, index in layers.items()}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    name = names[props.source_layer]
    if name == "die":
        props.fill_color = 0xFFFFFF
        props.frame_color = 0x000000
        props.dither_pattern = 1
    elif name == "macro":
        props.fill_color = 0x505050
        props.frame_color = 0x000000
        props.dither_pattern = 0
    else:
        props.fill_color = colours[name]
        props.frame_color = colours[name]
        props.dither_pattern = 0
    view.set_layer_properties(node, props)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 600)
