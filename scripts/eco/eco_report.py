#!/usr/bin/env python3
"""Figures of one ECO run, gathered into eco.json."""

import argparse
import json
import os
import sys
import time

from eco_patch import read_def_components

FILLER_PREFIXES = ('FILLER', 'DECAP')


class ReportError(Exception):
    pass


def read_timing(path):
    if not os.path.isfile(path):
        raise ReportError(f'{path} is missing')
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                try:
                    figures[words[0]] = float(words[1])
                except ValueError:
                    raise ReportError(f'{path}: cannot read "{line.strip()}"')
    for key in ('setup_wns', 'hold_wns', 'unrouted_nets'):
        if key not in figures:
            raise ReportError(f'{path}: no {key}')
    return figures


def read_layout(path):
    if not os.path.isfile(path):
        raise ReportError(f'{path} is missing')
    figures = {'rerouted': []}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(' ')
            if key == 'rerouted':
                figures['rerouted'].append(value)
            else:
                figures[key] = int(value)
    return figures


def read_renames(path):
    """Old name -> new name of the spares that became registers."""
    renames = {}
    if not os.path.isfile(path):
        return renames
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if len(words) != 3:
                raise ReportError(f'{path}: cannot read "{line.strip()}"')
            if words[2] != '-':
                renames[words[0]] = words[2]
    return renames


def read_hold(path):
    if not os.path.isfile(path):
        raise ReportError(f'{path} is missing')
    figures = {'pins': {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'hold_pin' and len(words) == 3:
                figures['pins'][words[1]] = None if words[2] == 'untimed' else float(words[2])
            elif words[0] in ('hold_patched_worst', 'hold_patched_misses', 'spares_dont_touch') and len(words) == 2:
                figures[words[0]] = None if words[1] == 'none' else float(words[1])
            else:
                raise ReportError(f'{path}: cannot read "{line.strip()}"')
    for key in ('hold_patched_misses', 'spares_dont_touch'):
        if key not in figures:
            raise ReportError(f'{path}: no {key}')
    return figures


def compare_placement(start, final, renames=None):
    """Start cells that moved or went, fillers counted apart, and cells that came. A spare
    that became a register is looked up by its new name."""
    renames = renames or {}
    moved = []
    removed = []
    fillers_removed = 0
    for name, (master, x, y, status, orient) in start.items():
        filler = master.startswith(FILLER_PREFIXES)
        other = final.get(renames.get(name, name))
        if other is None:
            if filler:
                fillers_removed += 1
            else:
                removed.append(name)
        elif not filler and (other[0] != master or other[1:3] != (x, y) or other[4] != orient):
            moved.append(name)
    came = set(renames.values())
    added = [name for name, item in final.items()
             if name not in start and name not in came and not item[0].startswith(FILLER_PREFIXES)]
    return moved, removed, added, fillers_removed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--eco-dir', required=True)
    parser.add_argument('--design', required=True)
    parser.add_argument('--name', required=True)
    parser.add_argument('--start-def', required=True)
    parser.add_argument('--final-def', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args(argv)

    folder = args.eco_dir
    with open(os.path.join(folder, 'patch.json')) as handle:
        patch = json.load(handle)
    with open(os.path.join(folder, 'check.json')) as handle:
        check = json.load(handle)
    if check.get('changed'):
        raise ReportError('the routed netlist still differs from the new one')
    layout = read_layout(os.path.join(folder, 'layout.txt'))
    before = read_timing(os.path.join(folder, 'timing_before.rpt'))
    after = read_timing(os.path.join(folder, 'timing_after.rpt'))
    renames = read_renames(os.path.join(folder, 'spares_used.txt'))
    moved, removed, added, fillers_removed = compare_placement(
        read_def_components(args.start_def), read_def_components(args.final_def), renames)
    hold = read_hold(os.path.join(folder, 'hold.txt'))
    with open(os.path.join(folder, 'started')) as handle:
        started = int(handle.read().strip())

    spares = [cell['name'] for cell in patch['cells'] if not cell['new']]
    report = {
        'design': args.design,
        'eco': args.name,
        'kind': patch['kind'],
        'endpoints_changed': patch['changed'],
        'endpoints_compared': patch['endpoints'],
        'low_activity_endpoints': patch['low_activity_endpoints'],
        'cells_added': added,
        'spares_used': spares,
        'cells_moved': moved,
        'cells_removed': removed,
        'fillers_replaced': fillers_removed,
        'pins_moved': len(patch['reconnect']) + len(patch['port_moves']),
        'spares_by_kind': patch.get('spares_by_kind', {}),
        'repeaters': patch.get('repeaters', []),
        'spares_renamed': renames,
        'new_registers': patch.get('registers', []),
        'scan': patch.get('scan', {}),
        'long_nets': [{key: item.get(key) for key in ('net', 'driver', 'origin', 'length_um', 'stages', 'slew_ps',
                                                       'delay_ps', 'unrepeated_slew_ps', 'over_target',
                                                       'repeaters', 'path')}
                      for item in patch.get('long_nets', [])],
        'hold_patched_ff': {'worst_ps': hold.get('hold_patched_worst'),
                            'misses': int(hold['hold_patched_misses']), 'pins': hold['pins'],
                            'repair': 'none needed' if not hold['hold_patched_misses'] else 'needed'},
        'spares_dont_touch': int(hold['spares_dont_touch']),
        'nets_rerouted_count': len(layout['rerouted']),
        'nets_rerouted': layout['rerouted'],
        'timing_ps': {
            'setup_wns_ss': {'before': before['setup_wns'], 'after': after['setup_wns']},
            'hold_wns_ff': {'before': before['hold_wns'], 'after': after['hold_wns']},
            'setup_tns_ss': {'before': before.get('setup_tns'), 'after': after.get('setup_tns')},
            'hold_tns_ff': {'before': before.get('hold_tns'), 'after': after.get('hold_tns')},
        },
        'unrouted_nets': after['unrouted_nets'],
        'run_seconds': int(time.time()) - started,
    }
    with open(args.out, 'w') as handle:
        json.dump(report, handle, indent=1)
        handle.write('\n')
    print(f'{args.name}: {len(patch["changed"])} endpoints changed, {len(added)} cells added, '
          f'{len(spares)} spares used, {len(moved)} start cells moved, {len(removed)} removed, '
          f'{len(layout["rerouted"])} nets rerouted')
    print(f'spares by kind {report["spares_by_kind"]}, {len(report["repeaters"])} of them repeaters; '
          f'{report["spares_dont_touch"]} unused spares dont_touch again; hold of the patched paths at FF: '
          f'worst {hold.get("hold_patched_worst")} ps, {int(hold["hold_patched_misses"])} misses')
    print(f'setup WNS (SS) {before["setup_wns"]} -> {after["setup_wns"]} ps, '
          f'hold WNS (FF) {before["hold_wns"]} -> {after["hold_wns"]} ps, run {report["run_seconds"]} s')
    if moved or removed:
        print('eco: start cells moved or removed', file=sys.stderr)
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (ReportError, OSError, ValueError, KeyError) as error:
        print(f'eco_report: error: {error}', file=sys.stderr)
        sys.exit(1)
