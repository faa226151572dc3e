import pya

# Each instance is drawn as a box on a layer of its own kind, over the
# outline, the pins and the supply straps.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(def_file, options, True)
view.clear_layers()

cellview = view.cellview(0)
layout = cellview.layout()
top = cellview.cell
cells = layout.layer(pya.LayerInfo(1000, 0, "CELLS"))
macros = layout.layer(pya.LayerInfo(1001, 0, "MACROS"))
large = int(5.0 / layout.dbu)
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    box = instance.bbox()
    kind = macros if box.width() > large and box.height() > large else cells
    top.shapes(kind).insert(box)

colours = { "CELLS": 0xb0b0b0, "MACROS": 0x505078, "M5": 0x2060d0,
           "M4.PIN": 0x20a020, "M5.PIN": 0x20a020}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name not in colours:
        continue
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.source_cellview = 0
    props.fill_color = colours[name]
    props.frame_color = 0x303030 if name == "MACROS" else colours[name]
    props.dither_pattern = 1 if name == "M5" else 0
    view.insert_layer(view.end_layers(), props)

view.min_hier_levels = 0
view.max_hier_levels = 1
box = top.dbbox()
width = int(width)
height = int(width * box.height() / box.width())
view.zoom_box(box.enlarged(1.0, 1.0))
view.save_image(out, width, height)
