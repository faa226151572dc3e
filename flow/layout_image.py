import argparse
import re
import struct
import textwrap

import numpy
from klayout import db, lay, tl

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True)
parser.add_argument("--def", dest="def_file")
parser.add_argument("--partition-cells")
parser.add_argument("--partition-def")
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# STYLE
# The view's text font grows as the resolution falls. At 0.25 with three
# times oversampling a character is about 10 px wide and 14 px high.
margin = 12
text_px = 14
char_px = 10
legend_px = 390
oversampling = 3
text_resolution = 0.25
wire_shade = 0.6
palette = {
    "u_rx": 0xe6194b, "u_parse": 0xf58231, "u_filter": 0xd4b000, "u_lookup": 0x3cb44b,
    "u_queue": 0x4363d8, "u_egress": 0x911eb4, "u_config": 0x42c8e8,
    "clock": 0x000000, "unassigned": 0xb0b0b0,
}
spare_colours = [0xf032e6, 0x9a6324, 0x469990, 0x808000, 0x90d060, 0x000075,
                 0xff9fb0, 0x7f7fff, 0xffc890, 0x800000]
die_colour = 0xeeeeee
macro_shade = 0x303040
names = {"clock": "clock tree and clock gates", "unassigned": "not reached"}
orientations = {"R0": db.Trans.R0, "R90": db.Trans.R90, "R180": db.Trans.R180, "R270": db.Trans.R270,
                "MX": db.Trans.M0, "MY": db.Trans.M90, "MXR90": db.Trans.M45, "MYR90": db.Trans.M135}


def mix(colour, other, part):
    channels = [round(((colour >> shift) & 255) * (1 - part) + ((other >> shift) & 255) * part)
                for shift in (16, 8, 0)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# CELL LISTS
class Listing:
    def __init__(self, path):
        self.path = path
        self.units = {}
        self.partitions = []
        self.macros = []
        self.cells = []
        for line in open(path):
            kind, *fields = line.split()
            if kind == "design":
                self.design = fields[0]
            elif kind == "dbu":
                self.dbu = int(fields[0])
            elif kind == "die":
                self.die = db.Box(*map(int, fields))
            elif kind == "rule":
                self.max_pins = int(fields[2])
                self.rounds = len(fields) - 3
            elif kind == "unit":
                self.units[self.label(fields[0])] = int(fields[1])
            elif kind == "partition":
                self.partitions.append((fields[1], fields[2], db.Box(*map(int, fields[3:]))))
            elif kind == "macro":
                self.macros.append((self.label(fields[0]), db.Box(*map(int, fields[1:]))))
            elif kind == "cell":
                self.cells.append((self.label(fields[0]), db.Box(*map(int, fields[1:]))))

    def label(self, unit):
        return f"{self.design} top level" if unit == "top" else unit


level = Listing(args.cells)
partition = Listing(args.partition_cells) if args.partition_cells else None
listings = [level] + ([partition] if partition else [])
if partition and partition.dbu != level.dbu:
    raise SystemExit(f"layout_image: {partition.path} has {partition.dbu} units a micron, {args.cells} {level.dbu}")

units = []
for listing in listings:
    ranked = sorted(listing.units, key=lambda unit: -listing.units[unit])
    for unit in ranked + [unit for unit, _ in listing.macros]:
        if unit not in units and unit not in names:
            units.append(unit)
units += list(names)
spare = iter(spare_colours)
for unit in units:
    if unit not in palette:
        palette[unit] = next(spare, 0x606060)

# LAYOUT
layout = db.Layout()
layout.dbu = 1.0 / level.dbu
top = layout.create_cell(level.design)
die_layer = layout.layer(db.LayerInfo(1, 0, "DIE"))
outline_layer = layout.layer(db.LayerInfo(2, 0, "PARTITIONS"))
wire_key_layer = layout.layer(db.LayerInfo(3, 0, "WIRE_KEY"))
text_layer = layout.layer(db.LayerInfo(4, 0, "TEXT"))
unit_layers = {unit: layout.layer(db.LayerInfo(100 + number, 0, unit)) for number, unit in enumerate(units)}
macro_layers = {unit: layout.layer(db.LayerInfo(300 + number, 0, unit + ".MACRO"))
                for number, unit in enumerate(units)}
wire_layers = {}


def add_cells(cell, listing):
    cell.shapes(die_layer).insert(listing.die)
    for unit, box in listing.cells:
        cell.shapes(unit_layers[unit]).insert(box)
    for unit, box in listing.macros:
        cell.shapes(macro_layers[unit]).insert(box)


# Only the signal wires are read. Power straps, metal fill, vias and the
# cells' own layout would hide the cells. The reader warns of every layer
# and purpose left out, so its log is silenced while it reads.
def add_wires(cell, def_file, design):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    for setting in ("special_routing", "fills", "via_geometry", "pins", "lef_pins", "obstructions",
                    "blockages", "labels", "lef_labels", "net_names", "regions", "cell_outlines",
                    "placement_blockages"):
        setattr(config, "produce_" + setting, False)
    source = db.Layout()
    tl.Logger.set_verbosity(-1)
    source.read(def_file, options)
    tl.Logger.set_verbosity(0)
    source_top = source.cell(design)
    scale = db.ICplxTrans(source.dbu / layout.dbu)
    for index in source.layer_indexes():
        metal = source.get_info(index).name
        if not re.fullmatch(r"M\d+", metal) or metal == "M1":
            continue
        if metal not in wire_layers:
            wire_layers[metal] = layout.layer(db.LayerInfo(1000 + int(metal[1:]), 0, metal))
        cell.shapes(wire_layers[metal]).insert(source_top.shapes(index), scale)
        print(f"layout_image: {source_top.shapes(index).size()} shapes on {metal} from {def_file}")


add_cells(top, level)
if args.def_file:
    add_wires(top, args.def_file, level.design)

# PARTITIONS
# Each copy is the partition's own cells and wires, turned to the
# instance's orientation and moved onto its box in the group.
placements = []
if partition:
    content = layout.create_cell(partition.design)
    add_cells(content, partition)
    if args.partition_def:
        add_wires(content, args.partition_def, partition.design)
for name, orient, box in level.partitions:
    top.shapes(outline_layer).insert(box)
    placements.append(f"{name} {orient}")
    if not partition:
        continue
    turned = partition.die.transformed(orientations[orient])
    if turned.width() != box.width() or turned.height() != box.height():
        raise SystemExit(f"layout_image: {name} is {box}, the partition's die turned {orient} is {turned}")
    placement = db.Trans(box.p1 - turned.p1) * orientations[orient]
    top.insert(db.CellInstArray(content.cell_index(), placement))

# FRAME
# A pixel is a whole number of database units, so that the wire density
# and the view share one grid.
die = level.die
wide = die.width() > 1.2 * die.height()
width = args.width
available = width - 2 * margin if wide else width - legend_px - 3 * margin
pixel = -(-die.width() // available)
scale = 1.0 / pixel
die_px = (round(die.width() * scale), round(die.height() * scale))
if wide:
    legend_x, legend_y = margin, die_px[1] + 2 * margin
    columns, column_px = 3, (width - 2 * margin) // 3
    caption_px = width - 2 * margin
else:
    legend_x, legend_y = die_px[0] + 2 * margin, margin
    columns, column_px = 1, legend_px
    caption_px = legend_px
line_px = round(1.5 * text_px)
chars = caption_px // char_px


def point(x_px, y_px):
    return db.Point(die.left + round((x_px - margin) * pixel), die.top - round((y_px - margin) * pixel))


def write(text, x_px, y_px):
    anchor = point(x_px, y_px + text_px / 2)
    label = db.Text(text, anchor.x, anchor.y)
    label.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)


def swatch(layer, x_px, y_px):
    top.shapes(layer).insert(db.Box(point(x_px, y_px + text_px), point(x_px + 2 * text_px, y_px + 1)))


# LEGEND
entries = []
for unit in units:
    count = sum(listing.units.get(unit, 0) for listing in listings)
    if count:
        entries.append((unit_layers[unit], f"{names.get(unit, unit)} ({count:,})"))
macro_units = [unit for listing in listings for unit, _ in listing.macros]
if macro_units:
    entries.append((macro_layers[macro_units[0]], "macros, shaded by unit"))
if wire_layers:
    entries.append((wire_key_layer, "signal wires"))
if level.partitions:
    entries.append((outline_layer, f"{partition.design if partition else 'partition'} outline"))

y_px = legend_y
for line in textwrap.wrap(args.title, chars):
    write(line, legend_x, y_px)
    y_px += line_px
y_px += line_px // 2
rows = -(-len(entries) // columns)
for number, (layer, text) in enumerate(entries):
    x_px = legend_x + (number // rows) * column_px
    row_y = y_px + (number % rows) * line_px
    swatch(layer, x_px, row_y)
    write(text, x_px + 3 * text_px, row_y)
y_px += rows * line_px + line_px // 2

metals = sorted(wire_layers, key=lambda metal: int(metal[1:]))
caption = (f"Cells are coloured by unit. A register takes the unit in its name. Every other cell "
           f"takes the most common unit among the cells on its nets, in rounds that start from the "
           f"registers ({max(listing.rounds for listing in listings)} rounds here, with clock nets "
           f"and nets of more than {level.max_pins} pins not followed). Fill, tap and decap cells "
           f"are hidden.")
if metals:
    caption += (f" Signal wires on {metals[0]} to {metals[-1]} darken each pixel in proportion to "
                f"their metal area, averaged over the layers, up to {wire_shade:.0%} where wires cover "
                f"half of every layer (about full use of the tracks). Power straps, metal fill and "
                f"vias are left out.")
if level.partitions:
    source = re.sub(r"\.cells$", ".odb", partition.path) if partition else "no partition database"
    caption += (f" The partitions are drawn from the partition's own database ({source}"
                f"{' and its DEF' if args.partition_def else ''}) in their placements "
                f"({', '.join(placements)}), not from the merged GDS. Their unit counts are per copy.")
for line in textwrap.wrap(caption, chars):
    write(line, legend_x, y_px)
    y_px += line_px
height = max(die_px[1] + 2 * margin, y_px + margin)

# CELLS
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier_levels = 4
view.clear_layers()
layers = [(die_layer, die_colour, die_colour, 0, 1)]
layers += [(unit_layers[unit], palette[unit], palette[unit], 0, 1) for unit in units]
layers += [(macro_layers[unit], mix(palette[unit], macro_shade, 0.6), palette[unit], 0, 2) for unit in units]
layers += [(wire_key_layer, 0x404040, 0x404040, 5, 1)]
layers += [(outline_layer, 0, 0, 1, 2), (text_layer, 0, 0, 0, 1)]
for layer, fill, frame, dither, frame_width in layers:
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layer
    props.source_cellview = 0
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = frame_width
    view.insert_layer(view.end_layers(), props)
origin = point(0, height)
target = db.Box(origin, point(width, 0)).to_dtype(layout.dbu)
buffer = view.get_pixels_with_options(width, height, 1, oversampling, text_resolution, target)
picture = numpy.frombuffer(buffer.to_bytes(), dtype=numpy.uint8, offset=8).reshape(height, width, 4)
picture = picture[:, :, :3].astype(numpy.float32)

# WIRES
# The density of the wires is added here rather than drawn by the view,
# which would paint every wire at least one pixel wide and turn any routed
# area solid.
if metals:
    use = numpy.zeros((height, width), dtype=numpy.float32)
    for metal in metals:
        region = db.Region(top.begin_shapes_rec(wire_layers[metal]))
        area = region.rasterize(origin, db.Vector(pixel, pixel), width, height)
        use += numpy.array(area, dtype=numpy.float32)[::-1]
    use /= 0.5 * pixel * pixel * len(metals)
    picture *= 1.0 - wire_shade * numpy.minimum(use, 1.0)[:, :, None]

pixels = numpy.full((height, width, 4), 255, dtype=numpy.uint8)
pixels[:, :, :3] = numpy.clip(picture + 0.5, 0, 255).astype(numpy.uint8)
image = lay.PixelBuffer.from_bytes(struct.pack("<II", width, height) + pixels.tobytes())
image.write_png(args.out)
print(f"layout_image: {args.out}, {width} x {height} px")
