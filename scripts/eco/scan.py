"""Scan chain list of a level ("chain position instance polarity"), and new flops stitched into it."""

import re


class ScanError(Exception):
    pass


TILE_LINK = re.compile(r'^(\w+)/scan_in\[(\d+)\]$')


def plain(name):
    return name.replace('\\', '')


def escaped(name):
    return re.sub(r'(?<!\\)([\[\]])', r'\\\1', name)


def read_chains(path):
    chains = {}
    header = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if line.startswith('#'):
                header.append(line.rstrip('\n'))
                continue
            fields = line.split()
            if len(fields) != 4 or fields[3] not in ('true', 'inverted'):
                raise ScanError(f'{path}:{number}: cannot read "{line.strip()}"')
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), plain(fields[2]), fields[3]))
    for chain, entries in chains.items():
        if [entry[0] for entry in entries] != list(range(len(entries))):
            raise ScanError(f'{path}: chain {chain} has gaps or repeats in its positions')
        chains[chain] = [{'name': name, 'polarity': polarity} for _, name, polarity in entries]
    if not chains:
        raise ScanError(f'{path} lists no chain')
    return header, dict(sorted(chains.items()))


def is_flop(entry):
    return not TILE_LINK.match(entry['name'])


def renumber(entries):
    """Polarity as the stitching defines it: a flop's entry is inverted when an odd number
    of the level's own flops stand before it, since each passes on its QN. Tile chains do
    not invert. Returns the inversion after the last entry."""
    flops = 0
    for entry in entries:
        entry['polarity'] = 'inverted' if flops % 2 else 'true'
        if is_flop(entry):
            flops += 1
    return flops % 2 == 1


def write_chains(path, header, chains):
    with open(path, 'w') as handle:
        for line in header or ['# chain position instance polarity']:
            handle.write(line + '\n')
        for chain, entries in sorted(chains.items()):
            for position, entry in enumerate(entries):
                handle.write(f'{chain} {position} {escaped(entry["name"])} {entry["polarity"]}\n')


def synchronizer_second(name, names):
    second = name.replace('.stage1', '.stage2')
    return second if '.stage1' in name and second in names else None


def insertion_points(chains, domain_of_chain, domain, places, point, taken):
    """Flops of the domain's chains, nearest first, before which a new flop may go: not a
    synchronizer's second stage that follows its own first."""
    found = []
    for chain, entries in chains.items():
        if domain_of_chain.get(chain) != domain:
            continue
        for index, entry in enumerate(entries):
            if not is_flop(entry) or entry['name'] in taken or entry['name'] not in places:
                continue
            previous = entries[index - 1]['name'] if index else None
            if previous and '.stage2' in entry['name'] and previous == entry['name'].replace('.stage2', '.stage1'):
                continue
            place = places[entry['name']]
            found.append((abs(place[0] - point[0]) + abs(place[1] - point[1]), chain, index, entry['name']))
    return sorted(found)
