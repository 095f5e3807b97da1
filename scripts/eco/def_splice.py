#!/usr/bin/env python3
"""Copy the wiring of the ECO's routed nets from the routing session's DEF into the patched DEF."""
import argparse
import re
import sys


class SpliceError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def read_sections(lines):
    """Line ranges of the VIAS, PINS and NETS sections."""
    sections = {}
    start = {}
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ('VIAS', 'PINS', 'NETS') and words[0] not in start:
            start[words[0]] = number
        elif words[0] == 'END' and len(words) > 1 and words[1] in start and words[1] not in sections:
            sections[words[1]] = (start[words[1]], number)
    return sections


def statements(lines, section):
    """Statements of a section as (name, first line, last line)."""
    first, last = section
    found = []
    number = first + 1
    while number < last:
        words = lines[number].split()
        if not words:
            number += 1
            continue
        if words[0] != '-' or len(words) < 2:
            raise SpliceError(f'line {number + 1}: expected a statement, read {lines[number].strip()[:60]!r}')
        end = number
        while not lines[end].rstrip().endswith(';'):
            end += 1
            if end >= last:
                raise SpliceError(f'line {number + 1}: statement of {words[1]} has no end')
        found.append((words[1], number, end))
        number = end + 1
    return found


def routing(lines, first, last):
    """The wiring of a net statement, from its first ROUTED, FIXED or COVER on."""
    text = ''.join(lines[first:last + 1])
    match = re.search(r'\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s', text)
    if not match:
        return None
    return text[match.start():].rstrip().rstrip(';').rstrip()


def supply_pins_last(lines, section):
    """The PINS section's statements, the supply pins after the others, and the supply count."""
    signals = []
    supplies = []
    for _, first, last in statements(lines, section):
        text = ''.join(lines[first:last + 1])
        found = re.search(r'\+\s+USE\s+(\w+)', text)
        group = supplies if found and found.group(1) in ('POWER', 'GROUND') else signals
        group.append(text)
    return signals + supplies, len(supplies)


def splice(patched_lines, routed_lines, names):
    patched = read_sections(patched_lines)
    routed = read_sections(routed_lines)
    if 'NETS' not in patched or 'NETS' not in routed:
        raise SpliceError('no NETS section')

    wanted = {plain(name) for name in names}
    routed_nets = {plain(name): (first, last)
                   for name, first, last in statements(routed_lines, routed['NETS'])}
    missing = sorted(wanted - set(routed_nets))
    if missing:
        raise SpliceError(f'{len(missing)} nets missing from the routed DEF: {missing[:5]}')

    # Net statements of the patched DEF, each routed net with its new wiring
    replaced = {}
    seen = set()
    for name, first, last in statements(patched_lines, patched['NETS']):
        key = plain(name)
        if key not in wanted:
            continue
        seen.add(key)
        if routing(patched_lines, first, last) is not None:
            raise SpliceError(f'net {name} still has wiring in the patched DEF')
        wiring = routing(routed_lines, *routed_nets[key])
        if wiring is None:
            continue
        head = ''.join(patched_lines[first:last + 1]).rstrip()
        head = head[:-1].rstrip()
        replaced[first] = (last, f'{head}\n      {wiring} ;\n')
    missing = sorted(wanted - seen)
    if missing:
        raise SpliceError(f'{len(missing)} nets missing from the patched DEF: {missing[:5]}')

    # Vias that the router defined on top of the patched DEF's own
    new_vias = []
    if 'VIAS' in routed:
        known = {}
        if 'VIAS' in patched:
            known = {name: ''.join(patched_lines[first:last + 1])
                     for name, first, last in statements(patched_lines, patched['VIAS'])}
        for name, first, last in statements(routed_lines, routed['VIAS']):
            text = ''.join(routed_lines[first:last + 1])
            if name not in known:
                new_vias.append(text)
            elif known[name].split() != text.split():
                raise SpliceError(f'via {name} differs between the two DEFs')
    if new_vias and 'VIAS' not in patched:
        raise SpliceError('the patched DEF has no VIAS section for the new vias')

    # Supply pins last
    # The database read from this DEF creates its block terminals in the PINS order, and the
    # abstract writer lists its pins in that order. The level's own database got its supply
    # terminals from the power grid after the netlist's ports, so they go last here too.
    pins, supplies = [], 0
    if 'PINS' in patched:
        pins, supplies = supply_pins_last(patched_lines, patched['PINS'])

    out = []
    number = 0
    while number < len(patched_lines):
        line = patched_lines[number]
        if pins and number == patched['PINS'][0]:
            out.append(line)
            out.extend(pins)
            number = patched['PINS'][1]
            out.append(patched_lines[number])
        elif new_vias and number == patched['VIAS'][0]:
            count = int(line.split()[1]) + len(new_vias)
            out.append(f'VIAS {count} ;\n')
        elif new_vias and number == patched['VIAS'][1]:
            out.extend(new_vias)
            out.append(line)
        elif number in replaced:
            last, text = replaced[number]
            out.append(text)
            number = last
        else:
            out.append(line)
        number += 1
    return out, len(replaced), len(new_vias), supplies


def read_layout_nets(path):
    names = []
    with open(path) as file:
        for line in file:
            if line.startswith('rerouted '):
                names.append(line[len('rerouted '):].rstrip('\n'))
    return names


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--patched', required=True, help='patched DEF, the ECO nets unrouted')
    parser.add_argument('--routed', required=True, help="DEF of the routing session")
    parser.add_argument('--layout', required=True, help='layout.txt of the patch step')
    parser.add_argument('--out', required=True)
    args = parser.parse_args(argv)

    try:
        names = read_layout_nets(args.layout)
        if not names:
            raise SpliceError(f'no rerouted nets in {args.layout}')
        with open(args.patched) as file:
            patched_lines = file.readlines()
        with open(args.routed) as file:
            routed_lines = file.readlines()
        out, wired, vias, supplies = splice(patched_lines, routed_lines, names)
    except (OSError, ValueError, SpliceError) as error:
        print(f'def_splice: {error}', file=sys.stderr)
        return 1
    with open(args.out, 'w') as file:
        file.writelines(out)
    print(f'def_splice: wiring of {wired} of {len(names)} nets and {vias} new vias copied, '
          f'{supplies} supply pins listed last')
    return 0


if __name__ == '__main__':
    sys.exit(main())
