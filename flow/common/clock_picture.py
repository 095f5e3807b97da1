# Picture of a level's clock trees from its final DEF
#
# Each clock net is drawn as straight lines from its driver to its loads, coloured by the
# driver's depth from the clock port, over the die and the outlines of the blocks. The
# picture shows the tree's shape and where each level sits, not the routed wires.
import os
import re
import sys
from collections import deque

import klayout.db as db
import klayout.lay as lay

DRIVER_PINS = {"Y", "GCLK", "Q", "QN"}
COLOURS = [0xffffff, 0xffd54f, 0xffa726, 0xef5350, 0xec407a, 0xab47bc, 0x7e57c2, 0x5c6bc0,
           0x42a5f5, 0x26c6da, 0x26a69a, 0x66bb6a, 0x9ccc65, 0xd4e157, 0xbdbdbd, 0x8d6e63]


def fail(message):
    print(f"clock_picture: {message}", file=sys.stderr)
    sys.exit(1)


def macro_outlines(lefs):
    sizes = {}
    for lef in lefs:
        with open(lef) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"\bCLASS\s+([^;]+);", match.group(2))
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if kind and kind.group(1).split()[0] == "BLOCK" and size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    scale = 1.0 / int(units.group(1))
    places = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail(f"{path} has no COMPONENTS section")
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            places[match.group(1)] = (match.group(2), float(match.group(3)) * scale,
                                      float(match.group(4)) * scale, match.group(5))
    pins = {}
    pin_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (pin_section.group(1).split(";") if pin_section else []):
        match = re.search(r"-\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            pins[match.group(1)] = (float(match.group(2)) * scale, float(match.group(3)) * scale)
    nets = []
    net_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not net_section:
        fail(f"{path} has no NETS section")
    for entry in net_section.group(1).split(";"):
        if "+ USE CLOCK" not in entry:
            continue
        name = re.search(r"-\s+(\S+)", entry).group(1)
        head = entry.split("+")[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        nets.append((name, connections))
    box = db.DBox(int(die.group(1)) * scale, int(die.group(2)) * scale,
                  int(die.group(3)) * scale, int(die.group(4)) * scale)
    return box, places, pins, nets


def main():
    die, places, pins, nets = read_def(os.environ["DEF"])
    blocks = macro_outlines(os.environ["LEFS"].split())
    port = os.environ.get("CLOCK_PORT", "clk")
    if port not in pins:
        fail(f"no clock port {port} in the DEF")

    # Drivers and loads of each clock net, and the depth of each driver from the port
    loads_of = {}
    for name, connections in nets:
        driver = None
        loads = []
        for inst, pin in connections:
            if inst == "PIN":
                driver = ("PIN", pin)
            elif pin in DRIVER_PINS:
                driver = (inst, pin)
            else:
                loads.append(inst)
        if driver is not None:
            loads_of[driver[0] if driver[0] != "PIN" else "PIN:" + driver[1]] = loads
    depth = {"PIN:" + port: 0}
    queue = deque(["PIN:" + port])
    while queue:
        driver = queue.popleft()
        for load in loads_of.get(driver, []):
            if load in loads_of and load not in depth:
                depth[load] = depth[driver] + 1
                queue.append(load)
    if len(depth) == 1:
        fail(f"no clock net reaches beyond the port {port}")

    def centre(name):
        if name.startswith("PIN:"):
            return pins[name[4:]]
        master, x, y, orient = places[name]
        width, height = blocks.get(master, (0.2, 0.27))
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return (x + width / 2, y + height / 2)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CLOCK")
    width = max(die.width(), die.height()) / 900
    for driver, level in depth.items():
        layer = layout.layer(db.LayerInfo(min(level, len(COLOURS) - 1), 0))
        x0, y0 = centre(driver)
        for load in loads_of.get(driver, []):
            if load not in places:
                continue
            x1, y1 = centre(load)
            path = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width)
            top.shapes(layer).insert(path.to_itype(layout.dbu))
    outline = layout.layer(db.LayerInfo(100, 0))
    top.shapes(outline).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2,
                                         db.DPoint(die.right, die.bottom), die.p1], width * 2)
                               .to_itype(layout.dbu))
    for name, (master, x, y, orient) in places.items():
        if master in blocks:
            w, h = blocks[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                w, h = h, w
            top.shapes(outline).insert(db.DBox(x, y, x + w, y + h).to_itype(layout.dbu))

    view = lay.LayoutView()
    view.set_config("background-color", "#0e1116")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for level in range(len(COLOURS)):
        node = lay.LayerPropertiesNode()
        node.source = f"{level}/0@1"
        node.fill_color = COLOURS[level]
        node.frame_color = COLOURS[level]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "100/0@1"
    node.frame_color = 0x5a6270
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    area = die.enlarged(die.width() * 0.01, die.width() * 0.01)
    pixels_wide = 1200
    view.zoom_box(area)
    view.save_image(os.environ["OUT"], pixels_wide, round(pixels_wide * area.height() / area.width()))
    print(f"clock_picture: {len(depth) - 1} clock drivers, up to {max(depth.values())} deep, "
          f"drawn to {os.environ['OUT']}")


main()
