#!/usr/bin/env python3
"""Fingerprint of a layout from its DEF, to hold a rebuilt or patched level to a frozen one."""
import argparse
import hashlib
import json
import sys

SECTIONS = ("die", "rules", "cells", "pins", "blockages", "specialnets", "nets", "fills")
BUCKETS = 256
NAME_BITS = 16

# Statements outside the sections: kept in the die, or left out
DIE = ("DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS")
HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "HISTORY", "TECHNOLOGY", "GCELLGRID")

# Sections and the part of the fingerprint that each one feeds
KINDS = {"VIAS": "rules", "NONDEFAULTRULES": "rules", "STYLES": "rules", "COMPONENTS": "cells",
         "PINS": "pins", "BLOCKAGES": "blockages", "SPECIALNETS": "specialnets", "NETS": "nets",
         "FILLS": "fills", "REGIONS": None, "GROUPS": None, "SCANCHAINS": None}

# Attributes that place or draw nothing
CELL_IGNORED = ("SOURCE", "WEIGHT", "PROPERTY", "REGION", "HALO", "ROUTEHALO", "EEQMASTER")
NET_KEPT = ("USE", "NONDEFAULTRULE", "SHIELDNET")
NET_IGNORED = ("SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY", "XTALK",
               "VOLTAGE", "FIXEDBUMP", "SYNTHESIZED")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
PIECE_MODIFIERS = ("SHAPE", "STYLE", "MASK")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class DefError(Exception):
    pass


def digest(text):
    return hashlib.sha256(text.encode()).digest()


def name_key(name):
    key = digest(name)
    return key[0] % BUCKETS, int.from_bytes(key[1:3], "big") & ((1 << NAME_BITS) - 1)


def statements(path):
    """Yield (section, words, line number) for every statement of the DEF."""
    section = None
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line_words = line.split()
            if not words and line_words[:1] == ["END"]:
                if line_words == ["END", "DESIGN"]:
                    return
                if line_words != ["END", section]:
                    raise DefError(f"{path}:{number}: '{line.strip()}' inside {section}")
                section = None
                continue
            if not words and line_words == ["PROPERTYDEFINITIONS"]:
                section = "PROPERTYDEFINITIONS"
                continue
            for word in line_words:
                if word.endswith(";") and word != ";" or word.count('"') == 1:
                    raise DefError(f"{path}:{number}: cannot split '{word}'")
                words.append(word)
                if word != ";":
                    continue
                yield section, words, number
                if section is None and words[0] in KINDS:
                    section = words[0]
                words = []
    raise DefError(f"{path}: no END DESIGN, the file is cut short")


def cell_text(words):
    name, master = words[1], words[2]
    place = "UNPLACED"
    clauses = " ".join(words[3:-1]).split("+")[1:]
    for clause in clauses:
        parts = clause.split()
        if parts[0] in ("PLACED", "FIXED", "COVER") and parts[1] == "(" and parts[4] == ")":
            place = f"{parts[0]} {parts[2]} {parts[3]} {parts[5]}"
        elif parts[0] == "UNPLACED":
            place = "UNPLACED"
        elif parts[0] not in CELL_IGNORED:
            raise DefError(f"cell {name}: unknown attribute '+ {clause.strip()}'")
    return name, f"{name} {master} {place}"


def point(words, index, last):
    """Read '( x y [ext] )' at index, with '*' taken from the last point."""
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"bad point {' '.join(words[index:end + 1])}")
    x = last[0] if values[0] == "*" else values[0]
    y = last[1] if values[1] == "*" else values[1]
    ext = "" if len(values) == 2 else (last[2] if values[2] == "*" else values[2])
    return (x, y, ext), end + 1


def piece_items(status, words):
    """Break one wiring piece into its segments, vias and patches."""
    index = words.index("(") if "(" in words else len(words)
    context = status + " " + " ".join(words[:index])
    layer = words[0]
    last = None
    virtual = False
    items = []
    while index < len(words):
        word = words[index]
        if word == "(":
            here, index = point(words, index, last or ("*", "*", ""))
            if last is not None and not virtual:
                ends = sorted([last, here])
                items.append(f"{context} {layer} wire {ends[0]} {ends[1]}")
            elif last is None:
                items.append(f"{context} {layer} point {here}")
            last, virtual = here, False
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word == "RECT":
            end = words.index(")", index)
            items.append(f"{context} {layer} rect {last} {' '.join(words[index + 2:end])}")
            index = end + 1
        elif word == "MASK":
            context += f" mask{words[index + 1]}"
            index += 2
        else:
            # A via, with an orientation or an array after it
            via = [word]
            index += 1
            while index < len(words) and words[index] in ORIENTS + ("DO", "BY", "STEP"):
                take = {"DO": 2, "BY": 2, "STEP": 3}.get(words[index], 1)
                via += words[index:index + take]
                index += take
            if last is None:
                raise DefError(f"via {word} without a point")
            items.append(f"{context} via {' '.join(via)} {last}")
            layer = "after " + word
    return items


def net_digest(words):
    """Name and digest of one net: connections, kept attributes and every piece of wiring."""
    name = words[1]
    index = 2
    connections = []
    while words[index] == "(":
        end = words.index(")", index)
        connections.append(" ".join(word for word in words[index + 1:end] if word not in ("+", "SYNTHESIZED")))
        index = end + 1
    attributes = []
    total = count = 0
    status = None
    piece = []

    def close():
        nonlocal total, count
        if piece:
            for item in piece_items(status, piece):
                total += int.from_bytes(digest(item), "big")
                count += 1

    clause = []
    for word in words[index:]:
        if word in ("+", "NEW", ";") and clause:
            head = clause[1] if clause[0] == "+" else clause[0]
            if clause[0] == "+" and head in PIECE_MODIFIERS and piece:
                piece.extend(clause[1:])
            elif head in WIRING or clause[0] == "NEW":
                close()
                status = head if head in WIRING else status
                piece = clause[2:] if head in WIRING else clause[1:]
            elif head in ("RECT", "POLYGON", "VIA"):
                close()
                piece = []
                item = "shape " + " ".join(clause[1:])
                total += int.from_bytes(digest(item), "big")
                count += 1
            elif head in NET_KEPT:
                attributes.append(" ".join(clause[1:]))
            elif head not in NET_IGNORED:
                raise DefError(f"net {name}: unknown attribute '{' '.join(clause)}'")
            clause = []
        if word != ";":
            clause.append(word)
    close()
    text = f"{name}|{'|'.join(sorted(connections))}|{'|'.join(sorted(attributes))}|{count}|{total % (1 << 256):064x}"
    return name, digest(text)


class Section:
    def __init__(self, named):
        self.count = 0
        self.total = 0
        self.buckets = [[0] * (NAME_BITS + 1) for _ in range(BUCKETS)] if named else None

    def add(self, name, item):
        self.count += 1
        self.total += int.from_bytes(item, "big")
        if self.buckets is not None:
            bucket, bits = name_key(name)
            value = int.from_bytes(item[:4], "big")
            signature = self.buckets[bucket]
            signature[0] ^= value
            for bit in range(NAME_BITS):
                if bits >> bit & 1:
                    signature[bit + 1] ^= value

    def digest(self):
        return hashlib.sha256(f"{self.count}:{self.total % (1 << 256):064x}".encode()).hexdigest()


def items(path):
    """Yield (part, name, digest) for every item of the layout."""
    declared = {}
    seen = {}
    for section, words, number in statements(path):
        try:
            if section is None:
                if words[0] in DIE:
                    yield "die", words[0], digest(" ".join(words))
                elif words[0] in KINDS:
                    declared[words[0]] = int(words[1])
                elif words[0] not in HEADER:
                    raise DefError(f"unknown statement {words[0]}")
                continue
            if section == "PROPERTYDEFINITIONS":
                continue
            if words[0] != "-":
                raise DefError(f"statement in {section} without '-'")
            seen[section] = seen.get(section, 0) + 1
            kind = KINDS[section]
            if kind == "cells":
                name, text = cell_text(words)
                yield kind, name, digest(text)
            elif kind in ("nets", "specialnets"):
                yield (kind, *net_digest(words))
            elif kind is not None:
                yield kind, words[1], digest(" ".join(words))
        except (DefError, ValueError, IndexError) as error:
            raise DefError(f"{path}:{number}: {error}") from None
    for section, count in declared.items():
        if seen.get(section, 0) != count:
            raise DefError(f"{path}: {section} declares {count} items and holds {seen.get(section, 0)}")


def fingerprint(path):
    sections = {part: Section(part in ("cells", "nets")) for part in SECTIONS}
    design = None
    for part, name, item in items(path):
        sections[part].add(name, item)
        if part == "die" and name == "DESIGN":
            design = True
    if not design:
        raise DefError(f"{path}: no DESIGN statement")
    result = {}
    for part, section in sections.items():
        result[part] = {"count": section.count, "digest": section.digest()}
        if section.buckets is not None:
            result[part]["buckets"] = ["".join(f"{value:08x}" for value in signature)
                                       for signature in section.buckets]
    top = hashlib.sha256("".join(result[part]["digest"] for part in SECTIONS).encode()).hexdigest()
    return {"file": path.rsplit("/", 1)[-1], "digest": top, "sections": result}


def design_name(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                return words[1]
    raise DefError(f"{path}: no DESIGN statement")


def differing_keys(reference, current):
    """Name keys of the single items that differ, and the count of buckets with several."""
    keys, crowded = [], 0
    for bucket, (old, new) in enumerate(zip(reference, current)):
        if old == new:
            continue
        delta = [int(old[i:i + 8], 16) ^ int(new[i:i + 8], 16) for i in range(0, len(old), 8)]
        if delta[0] and all(value in (0, delta[0]) for value in delta[1:]):
            keys.append((bucket, sum(1 << bit for bit in range(NAME_BITS) if delta[bit + 1])))
        else:
            crowded += 1
    return keys, crowded


def compare(path, reference, limit):
    """Lines that say where the DEF differs from its reference; none when it matches."""
    current = fingerprint(path)
    if current["digest"] == reference["digest"]:
        return []
    lines = []
    wanted = {}
    for part in SECTIONS:
        old, new = reference["sections"][part], current["sections"][part]
        if old["digest"] == new["digest"]:
            continue
        lines.append(f"  {part}: differs ({old['count']} items in the reference, {new['count']} here)")
        if "buckets" in old:
            keys, crowded = differing_keys(old["buckets"], new["buckets"])
            wanted[part] = (keys, crowded)

    # Names of the differing items, from a second reading
    names = {(part, key): [] for part, (keys, _) in wanted.items() for key in keys}
    if names:
        for part, name, _ in items(path):
            if part in wanted and (part, name_key(name)) in names:
                names[(part, name_key(name))].append(name)
    for part, (keys, crowded) in wanted.items():
        shown = []
        for key in keys:
            found = names[(part, key)]
            shown.append(" or ".join(found) if found else f"an item only in the reference (bucket {key[0]})")
        for text in shown[:limit]:
            lines.append(f"    {part} item differs: {text}")
        if len(shown) > limit:
            lines.append(f"    {part}: {len(shown) - limit} more single items differ")
        if crowded:
            lines.append(f"    {part}: {crowded} buckets hold several differing items")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="DEF files, one for each design")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="OUT.json")
    mode.add_argument("--check", metavar="REF.json")
    parser.add_argument("--run", default="", help="run and commit that built the DEFs, for --write")
    parser.add_argument("--limit", type=int, default=8, help="differing items named per section")
    args = parser.parse_args()

    try:
        if args.write:
            designs = {}
            for path in args.defs:
                name = design_name(path)
                if name in designs:
                    raise DefError(f"two DEFs of {name}")
                designs[name] = fingerprint(path)
            source = f" from {args.run}" if args.run else ""
            data = {"generator": f"Generated by scripts/layout_fingerprint.py --write{source}; do not edit",
                    "designs": designs}
            text = json.dumps(data, indent=1)
            # The generator line is kept first in the file.
            with open(args.write, "w") as handle:
                handle.write("{" + text[3:] + "\n")
            for name, result in designs.items():
                print(f"{name}: {result['digest']}")
            return 0

        with open(args.check) as handle:
            reference = json.load(handle)["designs"]
        failed = False
        for path in args.defs:
            name = design_name(path)
            if name not in reference:
                raise DefError(f"{args.check} holds no fingerprint of {name}")
            lines = compare(path, reference[name], args.limit)
            print(f"{name}: {'FAIL' if lines else 'pass'} ({path})")
            for line in lines:
                print(line)
            failed = failed or bool(lines)
        return 1 if failed else 0
    except (DefError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"layout_fingerprint.py: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
