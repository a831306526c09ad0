# The layout picture with the clock trunk, or metal revision 1's wires and
# spares, drawn over the signal metals. Run by klayout -zz -r, with gds,
# segments, out and width given by -rd.
import pya

metals = {(10, 0): "#304080", (30, 0): "#803030", (50, 0): "#306030", (67, 0): "#605010"}
overlay = {"trunk": ((255, 0), "#ffffff", 6.0), "tap": ((255, 1), "#00e0ff", 3.0),
           "eco": ((255, 2), "#ffff00", 3.0), "spare": ((255, 3), "#ff00ff", 12.0)}

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
for kind, (source, _, path_width) in overlay.items():
    layer = layout.layer(*source)
    with open(segments) as listing:
        for line in listing:
            name, *points = line.split()
            if name != kind:
                continue
            x1, y1, x2, y2 = map(float, points)
            path = pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2)], path_width)
            top.shapes(layer).insert(path)

marked = out.rsplit(".", 1)[0] + ".gds"
layout.write(marked)
view = pya.LayoutView()
view.load_layout(marked, False)
view.max_hier()
view.clear_layers()
for (layer, datatype), color in list(metals.items()) + [(source, color) for source, color, _ in overlay.values()]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
size = int(width)
view.save_image(out, size, int(size * box.height() / box.width()))
