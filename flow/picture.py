# ==================================================================
# picture.py
# Layout picture from a DEF with KLayout
# ==================================================================

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [path for path in lefs.split() if path]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (20/0)"
config.produce_labels = False
config.produce_lef_labels = False
config.lef_pins_datatype = 2
config.pins_datatype = 2
config.obstructions_datatype = 3
config.special_routing_datatype = 5

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.clear_layers()

# Outline, cells by their Metal1 shapes, Metal4 pins, then the grid's
# Metal5, TopMetal1 and TopMetal2 straps (Metal1 rails left out)
styles = [
    ("20/0", 0x000000, 0xffffff, 1),
    ("7/3", 0x909090, 0xb0b0b0, 0),
    ("7/2", 0x606060, 0x808080, 0),
    ("13/2", 0xd08000, 0xd08000, 0),
    ("15/5", 0x2040c0, 0x2040c0, 0),
    ("17/5", 0xc02020, 0xc02020, 0),
    ("19/5", 0x20a020, 0x20a020, 0),
]
for source, frame, fill, dither in styles:
    layer = pya.LayerPropertiesNode()
    layer.source = source
    layer.frame_color = frame
    layer.fill_color = fill
    layer.dither_pattern = dither
    view.insert_layer(view.end_layers(), layer)

# Spare groups as magenta boxes, widened so that they show at this scale
try:
    marks
except NameError:
    marks = ""
if marks:
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    mark_layer = layout.layer(250, 0)
    box = top.dbbox()
    margin = max(box.width(), box.height()) / 400.0
    with open(marks) as handle:
        for line in handle:
            name, x0, y0, x1, y1 = line.split()
            top.shapes(mark_layer).insert(pya.DBox(float(x0) - margin, float(y0) - margin,
                                                   float(x1) + margin, float(y1) + margin))
    layer = pya.LayerPropertiesNode()
    layer.source = "250/0"
    layer.frame_color = 0xd000d0
    layer.fill_color = 0xd000d0
    layer.dither_pattern = 0
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = int(int(width) * box.height() / box.width())
view.save_image(png, int(width), height)
print(f"Wrote {png} ({width} x {height})")
