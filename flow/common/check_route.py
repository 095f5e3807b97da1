#!/usr/bin/env python3
"""Fail a routed level on open nets, router DRC markers or slack that is not pending."""
import argparse
import fnmatch
import os
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                try:
                    figures[words[0]] = float(words[1])
                except ValueError:
                    pass
    return figures


def drc_markers(path):
    # The router writes one "violation type" header per marker.
    with open(path) as handle:
        return sum(1 for line in handle if line.lstrip().lower().startswith("violation type"))


def pending_keys(path):
    keys = []
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.append(words[0])
    return keys


def is_pending(keys, design, item):
    """A row covers the item when its key, with its wildcards, names the slack check or that item."""
    for key in keys:
        if fnmatch.fnmatch(f"{design}:slack", key) or fnmatch.fnmatch(f"{design}:slack:{item}", key):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--timing", help="slack of a later stage that changes no wire, in place of the routed report's")
    args = parser.parse_args()

    figures = read_figures(os.path.join(args.build, "routed_timing.rpt"))
    if args.timing:
        later = read_figures(args.timing)
        for figure in ("setup_wns", "hold_wns"):
            figures.pop(figure, None)
            if figure in later:
                figures[figure] = later[figure]
    markers = drc_markers(os.path.join(args.build, "routed_drc.rpt"))
    keys = pending_keys(args.pending)

    failures = []
    if figures.get("unrouted_nets", 1) > 0:
        failures.append(f"{int(figures.get('unrouted_nets', -1))} unrouted nets")
    if markers:
        failures.append(f"{markers} router DRC markers")
    # Setup is read at the slow corner and hold at the fast one, as sign-off names them.
    for item, figure in (("setup/func/SS", "setup_wns"), ("hold/func/FF", "hold_wns")):
        slack = figures.get(figure)
        if slack is None:
            failures.append(f"no {figure} in {args.timing or 'the routed timing report'}")
        elif slack < 0 and not is_pending(keys, args.design, item):
            failures.append(f"{item} slack {slack:.1f} ps, not on the pending list")

    print(f"{args.design}: setup {figures.get('setup_wns')} ps, hold {figures.get('hold_wns')} ps, "
          f"unrouted {figures.get('unrouted_nets')}, router DRC {markers}")
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
