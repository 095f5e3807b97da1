#!/usr/bin/env python3
"""Holds a level of another grade to the frozen level that it must replace in the same
slot: the same die, pins, macro places and routing blockages (the reserved M7 bands at the
top), read from the two final DEFs."""

import argparse
import re
import sys

MACRO_MASTERS = re.compile(r"^(fakeram_\w+|rir_tile)$")


class DefError(Exception):
    pass


def statements(path):
    """(section, text) of every statement in the DIEAREA line and the PINS, COMPONENTS and
    BLOCKAGES sections, with white space made uniform."""
    section = None
    current = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    yield "die", " ".join(words)
                elif words[0] in ("PINS", "COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if current:
                    raise DefError(f"{path}: unterminated statement in {section}")
                section = None
                continue
            current += words
            if words[-1] == ";":
                yield section, " ".join(current)
                current = []
    if section is not None:
        raise DefError(f"{path}: {section} is not closed")


def read_layout(path):
    layout = {"die": [], "pins": {}, "macros": {}, "blockages": []}
    for section, text in statements(path):
        if section == "die":
            layout["die"].append(text)
        elif section == "PINS":
            name = text.split()[1]
            layout["pins"][name] = text
        elif section == "COMPONENTS":
            words = text.split()
            if len(words) > 2 and MACRO_MASTERS.match(words[2]):
                layout["macros"][words[1]] = text
        elif section == "BLOCKAGES":
            layout["blockages"].append(text)
    if not layout["die"]:
        raise DefError(f"{path}: no DIEAREA")
    if not layout["pins"]:
        raise DefError(f"{path}: no PINS")
    return layout


def compare(frozen, grade, limit):
    misses = []
    if frozen["die"] != grade["die"]:
        misses.append(f"die: {frozen['die']} became {grade['die']}")
    for part in ("pins", "macros"):
        for name in sorted(set(frozen[part]) | set(grade[part])):
            before, after = frozen[part].get(name), grade[part].get(name)
            if before != after:
                misses.append(f"{part} {name}: {before or 'missing'} became {after or 'missing'}")
    lost = sorted(set(frozen["blockages"]) - set(grade["blockages"]))
    added = sorted(set(grade["blockages"]) - set(frozen["blockages"]))
    misses += [f"blockage lost: {text}" for text in lost] + [f"blockage added: {text}" for text in added]
    for line in misses[:limit]:
        print("  " + line)
    if len(misses) > limit:
        print(f"  and {len(misses) - limit} more")
    return misses


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="final DEF of the frozen level")
    parser.add_argument("--grade", required=True, help="final DEF of the level that replaces it")
    parser.add_argument("--limit", type=int, default=20)
    args = parser.parse_args(argv)
    try:
        frozen, grade = read_layout(args.frozen), read_layout(args.grade)
    except (DefError, OSError) as error:
        print(f"dropin_check: error: {error}")
        return 2
    misses = compare(frozen, grade, args.limit)
    counts = (f"{len(grade['pins'])} pins, {len(grade['macros'])} macros, "
              f"{len(grade['blockages'])} blockages")
    if misses:
        print(f"dropin: FAIL, {len(misses)} differences ({counts})")
        return 1
    print(f"dropin: pass, die, {counts} as frozen")
    return 0


if __name__ == "__main__":
    sys.exit(main())
