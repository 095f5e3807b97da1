#!/usr/bin/env python3
"""Hold a DEF of the top to the chip's reserved M7 bands."""
import argparse
import re
import sys

LAYER = "M7"
HALF_WIDTH_UM = 0.016
# Vias with a landing on M7
VIAS = ("VIA67", "VIA78")


def read_floorplan(path):
    """Bands and outline, in um, from the floorplan settings that the sizing script wrote."""
    with open(path) as handle:
        text = handle.read()
    outline = re.search(r"^set outline \{([\d.]+) ([\d.]+)\}", text, re.M)
    block = re.search(r"^set m7_reserved \{\n(.*?)^\}", text, re.M | re.S)
    if not outline or not block:
        raise SystemExit(f"check_reserved.py: no outline or M7 bands in {path}")
    bands = []
    for line in block.group(1).splitlines():
        match = re.fullmatch(r"\s*\{([\d.]+) ([\d.]+)\}\s*", line)
        if not match:
            raise SystemExit(f"check_reserved.py: unparsed band line in {path}: {line!r}")
        bands.append((float(match.group(1)), float(match.group(2))))
    if not bands:
        raise SystemExit(f"check_reserved.py: no M7 bands in {path}")
    return (float(outline.group(1)), float(outline.group(2))), bands


def route_shapes(words, dbu):
    """M7 shapes of one routing statement: (x1, x2) extents in DEF units."""
    if words[0] in ("+", "NEW"):
        words = words[2:] if words[0] == "+" else words[1:]
    layer = words[0]
    words = [w for w in words[1:] if w not in ("TAPER", ";")]
    if words and words[0] == "TAPERRULE":
        words = words[2:]
    points = []
    shapes = []
    index = 0
    half = round(HALF_WIDTH_UM * dbu)
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = end + 1
        elif word == "RECT":
            x, y = points[-1]
            dx1, _, dx2, _ = (int(v) for v in words[index + 2:index + 6])
            if layer == LAYER:
                shapes.append((x + dx1, x + dx2, "rect"))
            index += 7
        elif word.startswith("VIA"):
            x, _ = points[-1]
            if word.startswith(VIAS):
                shapes.append((x - half, x + half, word))
            index += 1
        elif word == "VIRTUAL":
            index += 1
        else:
            raise ValueError(word)
    if layer == LAYER and len(points) >= 2:
        for (xa, _), (xb, _) in zip(points, points[1:]):
            shapes.append((min(xa, xb) - half, max(xa, xb) + half, "wire"))
    return layer, shapes


def special_shapes(words, dbu):
    """M7 shapes of one special wiring statement: LAYER WIDTH + SHAPE KIND ( x y ) ( x y ) or a via."""
    words = words[2:] if words[0] == "+" else words[1:]
    layer, width = words[0], int(words[1])
    points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", " ".join(words))
    if not points or points[0][0] == "*":
        raise ValueError(" ".join(words))
    xs = [int(points[0][0])] + [int(x) if x != "*" else int(points[0][0]) for x, _ in points[1:]]
    via = next((word for word in words if re.match(r"(?i)via\d", word)), "")
    shapes = []
    if via and re.match(r"(?i)via(67|78|6_|7_)", via):
        half = round(HALF_WIDTH_UM * dbu)
        shapes.append((xs[0] - half, xs[0] + half, via))
    elif layer == LAYER and len(points) >= 2:
        shapes.append((min(xs) - width // 2, max(xs) + width // 2, "strap"))
    return shapes


def read_def(path):
    design = {"blocks": [], "shapes": [], "unparsed": []}
    section = None
    net = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] in ("BLOCKAGES", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "BLOCKAGES":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.search(r"LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                    if match and match.group(1) == LAYER:
                        design["blocks"].append(tuple(int(v) for v in match.groups()[1:]))
                    statement = ""
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    net = words[1]
                    continue
                if words[0] == "+" and len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    pass
                elif words[0] != "NEW":
                    continue
                if section == "SPECIALNETS":
                    try:
                        design["shapes"].extend((net, x1, x2, kind) for x1, x2, kind in
                                                special_shapes(words, design.get("dbu", 1000)))
                    except (ValueError, IndexError):
                        design["unparsed"].append(line.rstrip())
                    continue
                try:
                    _, shapes = route_shapes(words, design.get("dbu", 1000))
                except (ValueError, IndexError):
                    design["unparsed"].append(line.rstrip())
                    continue
                design["shapes"].extend((net, x1, x2, kind) for x1, x2, kind in shapes)
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan settings with outline and m7_reserved")
    args = parser.parse_args()

    (width, height), bands = read_floorplan(args.floorplan)
    design = read_def(args.def_file)
    failures = []

    def check(condition, text):
        print(("PASS  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    dbu = design.get("dbu")
    check(dbu is not None and "die" in design, f"units and die area read from {args.def_file}")
    if dbu is None or "die" not in design:
        sys.exit(1)
    check(not design["unparsed"], f"{len(design['unparsed'])} routing statements unparsed"
          + (f", first: {design['unparsed'][0].strip()}" if design["unparsed"] else ""))

    # Every band an obstruction over the whole height
    x0, y0, x1, y1 = design["die"]
    expected = [(round(a * dbu), round(b * dbu)) for a, b in bands]
    found = []
    missing = []
    for bx1, bx2 in expected:
        hit = [b for b in design["blocks"]
               if abs(b[0] - bx1) <= 1 and abs(b[2] - bx2) <= 1 and b[1] <= y0 and b[3] >= y1]
        (found if hit else missing).append((bx1, bx2))
    check(not missing, f"{len(found)} of {len(expected)} reserved M7 bands are obstructions over the whole height"
          + (", missing at " + ", ".join(f"{a / dbu:.3f}-{b / dbu:.3f} um" for a, b in missing[:4])
             if missing else ""))
    extra = len(design["blocks"]) - len(found)
    check(extra == 0, f"{extra} M7 obstructions besides the bands")

    # Nothing of ours on M7 inside a band
    inside = []
    for net, sx1, sx2, kind in design["shapes"]:
        for bx1, bx2 in expected:
            if sx1 < bx2 and sx2 > bx1:
                inside.append((net, kind, sx1, sx2))
                break
    wires = sum(1 for *_, kind in design["shapes"])
    check(not inside, f"{len(inside)} of {wires} M7 shapes (wires, vias, straps) lie in a reserved band"
          + (", first: " + ", ".join(f"{n} {k} {a / dbu:.3f}-{b / dbu:.3f} um" for n, k, a, b in inside[:3])
             if inside else ""))

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
