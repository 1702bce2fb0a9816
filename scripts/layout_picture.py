# Layout picture

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
width = int(globals().get("width", "800"))

# Show M2 to M7, the cell boundaries and the die area
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (100, 0), (235, 0)}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"), True)
view.max_hier()

# Hide every layer outside the routing stack
layout = view.cellview(0).layout()
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    layer.visible = info is not None and (info.layer, info.datatype) in shown

# Scale the picture to the die
box = layout.top_cell().dbbox()
height = max(1, round(width * box.height() / box.width()))
view.zoom_box(box)
print(f"layout_picture: {gds}, {box.width():.1f} x {box.height():.1f} um, {width} x {height} pixels")
view.save_image(png, width, height)
print(f"layout_picture: wrote {png}")
