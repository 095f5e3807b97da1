# Layout picture of a routed DEF: cells, wiring, routing blockages and blocks
import math
import os
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

lefs = [os.path.abspath(lef) for lef in os.environ["LEFS"].split()]
by_vt = os.environ.get("VT") == "1"

# Macro sizes and classes
macros = {}
for lef in lefs:
    with open(lef) as stream:
        text = stream.read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        kind = re.search(r"\bCLASS\s+([^;]+);", match.group(2))
        macros[match.group(1)] = (db.DBox(0, 0, float(size.group(1)), float(size.group(2))),
                                  " ".join(kind.group(1).split()) if kind else "CORE")

# Read the DEF
# Supply wiring and blockages get datatypes of their own, so that the reader keeps them
# apart from the signal wiring on the same layer.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.produce_routing = True
config.produce_special_routing = True
config.special_routing_suffix = ".SUPPLY"
config.special_routing_datatype = 1
config.produce_blockages = True
config.blockages_suffix = ".BLK"
config.blockages_datatype = 4
config.produce_cell_outlines = True
config.cell_outline_layer = "DIE"
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_regions = False
config.produce_placement_blockages = False
config.instance_property_name = "name"
options.lefdef_config = config
layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# Instances as boxes
# Cells of a CORE subclass (fill, tap, decap) are left out, so the cell area shows where
# the logic sits. Blocks at the top of the hierarchy (the tiles) are named, and blocks
# further down (the SRAMs) get a colour of their own.
# With VT=1 the logic cells go to one region per threshold-voltage flavour, and the
# tie cells are counted as logic too, because they carry a flavour like any other cell.
flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
names = ("CELLS", "BLOCKS", "NESTED_BLOCKS") + (tuple(flavours.values()) if by_vt else ())
regions = {name: db.Region() for name in names}
flavour_counts = dict.fromkeys(flavours.values(), 0)
labels = top.shapes(layout.layer(db.LayerInfo("LABELS")))
font = db.TextGenerator.default_generator()
for instance in top.each_inst():
    name = instance.cell.name
    if name not in macros:
        continue
    outline, kind = macros[name]
    box = outline.transformed(instance.dcplx_trans).to_itype(layout.dbu)
    instance_name = str(instance.property("name"))
    if kind.startswith("BLOCK") and re.search(r"[./]", instance_name):
        regions["NESTED_BLOCKS"].insert(box)
    elif kind.startswith("BLOCK"):
        regions["BLOCKS"].insert(box)
        label = font.text(instance_name, layout.dbu, outline.height() / 10 / font.dheight())
        labels.insert(label.moved(box.center() - label.bbox().center()))
    elif kind == "CORE" or by_vt and kind in ("CORE TIEHIGH", "CORE TIELOW"):
        suffix = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
        if by_vt and suffix:
            flavour = flavours[suffix.group(1)]
            regions[flavour].insert(box)
            flavour_counts[flavour] += 1
        else:
            regions["CELLS"].insert(box)
top.clear_insts()
for name, region in regions.items():
    top.shapes(layout.layer(db.LayerInfo(name))).insert(region.merged())

# Picture of about 0.72 megapixels
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.select_cell(top.cell_index(), 0)
view.max_hier()
die = top.dbbox_per_layer(layout.find_layer(db.LayerInfo("DIE")))
area = die.enlarged(die.width() * 0.01, die.width() * 0.01)

# Legend strip below the die
# A swatch goes on the layer of its flavour, so it is painted in exactly the cell colour.
# The capitals of the default font are 0.7 of its unit high.
if by_vt:
    text_height = math.sqrt(area.width() * area.height()) * 0.022
    area = db.DBox(area.left, area.bottom - 2.4 * text_height, area.right, area.top)
    x = area.left + text_height
    y = area.bottom + 0.7 * text_height
    for flavour, count in flavour_counts.items():
        swatch = db.DBox(x, y, x + text_height, y + text_height)
        top.shapes(layout.find_layer(db.LayerInfo(flavour))).insert(swatch.to_itype(layout.dbu))
        x += 1.5 * text_height
        label = font.text(f"{flavour} {count:,}", layout.dbu, text_height / 0.7)
        labels.insert(label.moved(db.DPoint(x, y).to_itype(layout.dbu) - label.bbox().p1))
        x += label.bbox().width() * layout.dbu + 2.5 * text_height
scale = math.sqrt(720000 / (area.width() * area.height()))
width = round(area.width() * scale)
height = round(area.height() * scale)


# Coverage of a layer
# Each layer is drawn alone in white on black, with one pixel wide lines at four times
# the final size. Scaled down, a pixel holds the part of it that the layer covers, so
# dense wiring shows as strong colour and a single wire as a faint line.
def coverage(layers, outline=False):
    view.clear_layers()
    for layer in layers:
        index = layout.find_layer(db.LayerInfo(layer))
        if index is None:
            continue
        node = lay.LayerPropertiesNode()
        node.source_layer_index = index
        node.source_cellview = 0
        node.fill_color = 0xffffff
        node.frame_color = 0xffffff
        node.dither_pattern = 1 if outline else 0
        node.width = 8 if outline else 1
        view.insert_layer(view.end_layers(), node)
    pixels = view.get_pixels_with_options(width, height, 1, 4, 0, area).to_bytes()
    argb = numpy.frombuffer(pixels, dtype=numpy.uint32, offset=8).reshape(height, width, 1)
    return (argb & 255).astype(numpy.float32) / 255


picture = numpy.empty((height, width, 3), dtype=numpy.float32)
picture[:] = (14, 17, 22)


def paint(cover, colour, opacity=1.0):
    alpha = cover * opacity
    picture[:] = picture * (1 - alpha) + numpy.array(colour, dtype=numpy.float32) * alpha


# Layers, bottom to top
# The rails of the cell rows (supply on M1 and M2) would only grey out the cells, so
# supply is drawn from M3 up. The cells are drawn again as a light tint over the wiring,
# because at the top the wiring hides them almost everywhere.
metals = [f"M{level}" for level in range(1, 10)]
wiring = {"M1": (70, 170, 160), "M2": (70, 170, 160), "M3": (70, 140, 215), "M4": (95, 115, 235),
          "M5": (135, 100, 235), "M6": (180, 95, 220), "M7": (60, 205, 215), "M8": (215, 215, 215),
          "M9": (215, 215, 215)}
cell_colour = (205, 170, 115)
cells = [(coverage(["CELLS"]), cell_colour)]

# Flavour colours
# The wiring and supply are drawn faintly in this picture and the cells tinted
# strongly over them, so the flavours still show under dense routing.
if by_vt:
    vt_colours = {"RVT": (112, 136, 170), "LVT": (245, 170, 30), "SLVT": (230, 45, 45)}
    cells += [(coverage([flavour]), colour) for flavour, colour in vt_colours.items()]
supply_opacity, wiring_opacity, tint = (0.4, 0.18, 0.6) if by_vt else (1.0, 0.55, 0.3)

paint(coverage(["BLOCKS"]), (27, 38, 56))
paint(coverage(["NESTED_BLOCKS"]), (22, 60, 38))
for cover, colour in cells:
    paint(cover, colour)
paint(coverage([layer + ".SUPPLY" for layer in metals[2:]]), (58, 64, 72), supply_opacity)
for layer, colour in wiring.items():
    paint(coverage([layer]), colour, wiring_opacity)
for cover, colour in cells:
    paint(cover, colour, tint)
paint(coverage([layer + ".BLK" for layer in metals]), (235, 240, 245), 0.3)
paint(coverage(["DIE"], outline=True), (90, 98, 110))
paint(coverage(["BLOCKS"], outline=True), (138, 180, 248))
paint(coverage(["NESTED_BLOCKS"], outline=True), (129, 201, 149))
paint(coverage(["LABELS"]), (255, 255, 255))

# Palette
# A routed layout is mostly fine texture, which a true colour PNG stores badly. The
# picture is cut down to 128 colours by a few rounds of k-means over its distinct
# colours and written as an indexed PNG, a third to a fifth of the size.
rgb = numpy.round(picture).reshape(-1, 3)
colours, inverse, counts = numpy.unique(rgb, axis=0, return_inverse=True, return_counts=True)
palette = colours[numpy.argsort(counts)[::-1][:128]]


def nearest(palette):
    return ((palette ** 2).sum(axis=1) - 2 * colours @ palette.T).argmin(axis=1)


for _ in range(8):
    group = nearest(palette)
    weight = numpy.bincount(group, weights=counts, minlength=len(palette))
    for channel in range(3):
        total = numpy.bincount(group, weights=counts * colours[:, channel], minlength=len(palette))
        palette[:, channel] = numpy.where(weight > 0, total / numpy.maximum(weight, 1), palette[:, channel])
index = nearest(palette)[inverse.ravel()].astype(numpy.uint8).reshape(height, width)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))


rows = b"".join(b"\0" + row.tobytes() for row in index)
with open(os.environ["IMAGE"], "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    stream.write(chunk(b"PLTE", numpy.round(palette).astype(numpy.uint8).tobytes()))
    stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"picture.py: {os.environ['IMAGE']}, {width} x {height} pixels, "
      f"{len(colours)} colours reduced to {len(palette)}")
if by_vt:
    print("picture.py: " + "  ".join(f"{flavour} {count:,}" for flavour, count in flavour_counts.items()))
