# Renders a small picture of the GDS. Run by klayout -zz -r, with gds, out and
# width given by -rd.
import pya

# Signal metals only. The Metal1 rails and TopMetal1 straps would hide the rest.
shown = {(10, 0): "#4060ff", (30, 0): "#ff4040", (50, 0): "#40c040", (67, 0): "#c0a020"}

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()
for (layer, datatype), color in shown.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.zoom_fit()
box = layout.top_cell().dbbox()
size = int(width)
view.save_image(out, size, int(size * box.height() / box.width()))
