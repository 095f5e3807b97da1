#!/usr/bin/env python3
"""Setup slack at SS of a level's worst endpoints as the threshold stage read it and as
sign-off read it, and the stage margin that this leaves for a target sign-off slack."""

import argparse
import math
import statistics
import sys


def read_stage(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 2:
                sys.exit(f'{path}:{number}: expected slack and endpoint: {line!r}')
            slack, endpoint = float(fields[0]), fields[1]
            slacks[endpoint] = min(slack, slacks.get(endpoint, math.inf))
    return slacks


def read_signoff(path):
    """Worst setup slack of each endpoint from sign-off's table of one mode and corner (ps)."""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1:3] != ['max', 'setup']:
                continue
            if len(fields) < 6:
                sys.exit(f'{path}:{number}: short slack line: {line!r}')
            slack = float(fields[4]) * 1000.0
            slacks[fields[5]] = min(slack, slacks.get(fields[5], math.inf))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--stage', required=True, help="the stage's endpoint file (slack in ps, endpoint)")
    parser.add_argument('--signoff', required=True, help="sign-off's sta.tsv of the functional mode at SS")
    parser.add_argument('--level', required=True)
    parser.add_argument('--target', type=float, default=10.0, help='setup slack that sign-off should keep (ps)')
    parser.add_argument('--margin', type=float, required=True, help="the stage's margin in this run (ps)")
    parser.add_argument('--count', type=int, default=10)
    parser.add_argument('--window', type=float, default=30.0,
                        help='endpoints within this of the worst sign-off slack count for the spread (ps)')
    args = parser.parse_args()

    stage = read_stage(args.stage)
    signoff = read_signoff(args.signoff)
    if not stage or not signoff:
        sys.exit('correlation: no endpoints read from ' + (args.stage if not stage else args.signoff))

    # The stage lists endpoints up to 40 ps over its margin; beyond that it reads "over".
    stage_limit = max(stage.values())
    worst_signoff = sorted(signoff.items(), key=lambda item: item[1])[:args.count]
    worst_stage = sorted(stage.items(), key=lambda item: item[1])[:args.count]

    print(f'{args.level}: setup at SS (ps), the threshold stage (margin {args.margin:g}) against sign-off')
    print()
    rows = []
    for title, chosen in (('ten worst by sign-off', worst_signoff), ('ten worst by the stage', worst_stage)):
        print(f'{title}:')
        print(f'  {"endpoint":70s} {"stage":>8s} {"sign-off":>9s} {"diff":>7s}')
        for endpoint, _ in chosen:
            read_by_stage = stage.get(endpoint)
            read_by_signoff = signoff.get(endpoint)
            if read_by_stage is None or read_by_signoff is None:
                missing = 'stage' if read_by_stage is None else 'sign-off'
                if missing == 'stage' and read_by_signoff is not None and read_by_signoff - min(signoff.values()) > 0:
                    text = f'over {stage_limit:.2f}'
                else:
                    text = 'not listed'
                shown_stage = f'{read_by_stage:8.2f}' if read_by_stage is not None else f'{text:>8s}'
                shown_signoff = f'{read_by_signoff:9.2f}' if read_by_signoff is not None else f'{"not listed":>9s}'
                print(f'  {endpoint[:70]:70s} {shown_stage} {shown_signoff} {"":>7s}')
                continue
            difference = read_by_stage - read_by_signoff
            rows.append(difference)
            print(f'  {endpoint[:70]:70s} {read_by_stage:8.2f} {read_by_signoff:9.2f} {difference:+7.2f}')
        print()

    floor = min(signoff.values())
    window = [stage[endpoint] - slack for endpoint, slack in signoff.items()
              if endpoint in stage and slack <= floor + args.window]
    if not rows or not window:
        sys.exit('correlation: no endpoint read by both')
    print(f'endpoints within {args.window:g} ps of the worst sign-off slack and read by both: {len(window)}, '
          f'stage minus sign-off from {min(window):+.2f} to {max(window):+.2f} ps, median {statistics.median(window):+.2f}')
    print(f'worst setup: stage {min(stage.values()):.2f}, sign-off {floor:.2f} ps')
    above = max(max(rows), 0.0)
    margin = math.ceil((args.target + above) * 2.0) / 2.0
    print(f'margin for {args.target:g} ps at sign-off: {args.target:g} + {above:.2f} (most that the stage read above '
          f'sign-off on the endpoints above) -> {margin:g} ps')


if __name__ == '__main__':
    main()
