#!/usr/bin/env python3
"""Port paths by group as the flow's final report read them (final_ports.rpt) beside sign-off's
worst path of each endpoint (sta.tsv of the functional mode at SS for setup, at FF for hold)."""

import argparse
import math
import re
import sys


def group_of(name):
    return re.sub(r'\[.*$', '', name)


def read_flow(path):
    groups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f'{path}:{number}: expected seven fields: {line!r}')
            groups[fields[0]] = {'direction': fields[1], 'ports': int(fields[2]), 'buffers': int(fields[3]),
                                 'most': int(fields[4]), 'setup': fields[5], 'hold': fields[6]}
    return groups


def read_signoff(path, side, check, groups):
    """Least slack (ps) of sign-off's listed paths that start (inputs) or end (outputs) at a group's port."""
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != side or fields[2] not in (check, 'output ' + check):
                continue
            endpoint, startpoint = fields[5], fields[6] if len(fields) > 6 else ''
            slack = float(fields[4]) * 1000.0
            for name in (startpoint, endpoint):
                if '/' in name or '.' in name:
                    continue
                group = group_of(name)
                if group in groups:
                    worst[group] = min(slack, worst.get(group, math.inf))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--flow', required=True)
    parser.add_argument('--setup', required=True, help="sign-off's sta.tsv, functional mode at SS")
    parser.add_argument('--hold', required=True, help="sign-off's sta.tsv, functional mode at FF")
    parser.add_argument('--limit', type=float, default=2.0, help='largest difference allowed (ps)')
    args = parser.parse_args()

    flow = read_flow(args.flow)
    setup = read_signoff(args.setup, 'max', 'setup', flow)
    hold = read_signoff(args.hold, 'min', 'hold', flow)
    print(f'{"group":12s} {"dir":6s} {"ports":>5s} {"buffers":>7s} {"most":>4s} '
          f'{"setup flow":>10s} {"sign-off":>8s} {"diff":>6s} {"hold flow":>9s} {"sign-off":>8s} {"diff":>6s}')
    differences = []
    for group, row in sorted(flow.items()):
        cells = []
        for key, table in (('setup', setup), ('hold', hold)):
            mine = row[key]
            theirs = table.get(group)
            cells.append(f'{mine:>10s}' if key == 'setup' else f'{mine:>9s}')
            cells.append(f'{theirs:8.2f}' if theirs is not None else f'{"-":>8s}')
            if theirs is not None and mine not in ('none',):
                differences.append((abs(float(mine) - theirs), group, key))
                cells.append(f'{float(mine) - theirs:+6.2f}')
            else:
                cells.append(f'{"":>6s}')
        print(f'{group:12s} {row["direction"]:6s} {row["ports"]:5d} {row["buffers"]:7d} {row["most"]:4d} ' + ' '.join(cells))
    if not differences:
        sys.exit('port correlation: no port group read by both')
    largest, group, key = max(differences)
    print(f'largest difference {largest:.2f} ps ({group}, {key}) over {len(differences)} readings, limit {args.limit:g} ps')
    if largest > args.limit:
        sys.exit(1)


if __name__ == '__main__':
    main()
