# Layout picture

# Run as: klayout -zz -r scripts/layout_picture.py -rd design=DEF -rd lefs="LEF ..." -rd out=PNG
# Draws cell outlines, LVT (green) and SLVT (orange) cells, macros (blue) and
# pins (red) from a DEF.

import pya

lefs = lefs.split()
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_via_geometry = False
config.produce_pins = True
config.produce_lef_pins = False
config.produce_obstructions = True
config.produce_routing = False
config.produce_special_routing = False
options.lefdef_config = config

print(f"layout picture: reading {design}")
view = pya.LayoutView()
index = view.load_layout(design, options, True)

# Show only the layers that tell the floorplan apart
layout = view.cellview(index).layout()
colours = {
    "OUTLINE": (0x808080, 1),
    "LVTN.OBS": (0x43a047, 0),
    "SLVTN.OBS": (0xf57c00, 0),
    "M4.OBS": (0x3b7dd8, 2),
    "M4.PIN": (0xd81b60, 0),
    "M5.PIN": (0xd81b60, 0),
}
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    name = info.name or ""
    key = name if name in colours else None
    if key is None:
        continue
    colour, dither = colours[key]
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.save_image(out, 1200, 790)
print(f"layout picture: wrote {out}")
