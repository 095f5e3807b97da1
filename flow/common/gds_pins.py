#!/usr/bin/env python3
"""Copy the port shapes of a block's GDS from the pin datatype onto the drawn metal."""
import argparse

import klayout.db as kdb

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METALS = (19, 20, 30, 40, 50, 60, 70, 80, 90)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    # The top level's wires end on the port shapes, so the shapes must be metal of their
    # own and not only pin markers, or the wire and the block's metal do not meet.
    copied = 0
    for layer in METALS:
        pin = layout.find_layer(layer, PIN_DATATYPE)
        if pin is None:
            continue
        drawn = layout.layer(layer, DRAWN_DATATYPE)
        for shape in top.shapes(pin).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1
    layout.write(args.target)
    print(f"gds_pins.py: {copied} port shapes drawn as metal")


if __name__ == "__main__":
    main()
