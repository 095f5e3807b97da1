#!/usr/bin/env python3
"""Reads a change folder (eco/NAME) and gives the level's RTL list with its files in place."""

import argparse
import json
import os
import sys

KINDS = ('metal-only', 'all-layer')


class ConfigError(Exception):
    pass


def read_change(folder, level, rtl_files, design_json=None):
    if not os.path.isdir(folder):
        raise ConfigError(f'no change folder {folder}')
    settings_path = os.path.join(folder, 'settings.json')
    if not os.path.isfile(settings_path):
        raise ConfigError(f'{settings_path} is missing')
    with open(settings_path) as handle:
        settings = json.load(handle)
    unknown = set(settings) - {'level', 'kind'}
    if unknown:
        raise ConfigError(f'{settings_path}: unknown keys {sorted(unknown)}')
    kind = settings.get('kind')
    if kind not in KINDS:
        raise ConfigError(f'{settings_path}: kind must be one of {", ".join(KINDS)}, not {kind!r}')
    if settings.get('level') != level:
        raise ConfigError(f'{settings_path}: the change is for level {settings.get("level")!r}, not {level}')
    if not os.path.isfile(os.path.join(folder, 'README.rst')):
        raise ConfigError(f'{folder}/README.rst is missing')

    changed = []
    rtl_root = os.path.join(folder, 'rtl')
    for root, _, files in os.walk(rtl_root):
        for name in sorted(files):
            changed.append(os.path.join(root, name))
    if not changed:
        raise ConfigError(f'{rtl_root} holds no changed RTL file')
    substituted = list(rtl_files)
    for path in sorted(changed):
        original = os.path.join('rtl', os.path.relpath(path, rtl_root))
        if original not in substituted:
            raise ConfigError(f'{path} replaces {original}, which is not among the level\'s RTL files')
        substituted[substituted.index(original)] = path

    if design_json:
        if not os.path.isfile(design_json):
            raise ConfigError(f'{design_json} is missing')
        with open(design_json) as handle:
            listed = json.load(handle)['files']
        for path in changed:
            if path not in listed:
                raise ConfigError(f'{design_json} does not list {path}')
        for original in (os.path.join('rtl', os.path.relpath(p, rtl_root)) for p in changed):
            if original in listed:
                raise ConfigError(f'{design_json} still lists {original}')
    return {'level': level, 'kind': kind, 'changed': sorted(changed), 'rtl_files': substituted}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--eco', required=True, help='change folder')
    parser.add_argument('--design', required=True, help='level')
    parser.add_argument('--rtl', nargs='+', required=True, help="the level's RTL files")
    parser.add_argument('--design-json', help="the change's own design JSON, checked against the folder")
    parser.add_argument('--out', required=True, help='JSON written')
    args = parser.parse_args(argv)
    change = read_change(os.path.normpath(args.eco), args.design, args.rtl, args.design_json)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, 'w') as handle:
        json.dump(change, handle, indent=1)
    with open(os.path.splitext(args.out)[0] + '.rtl', 'w') as handle:
        handle.write(' '.join(change['rtl_files']) + '\n')
    print(f'{args.eco}: {change["kind"]} at {args.design}, changed {" ".join(change["changed"])}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (ConfigError, OSError, ValueError, KeyError) as error:
        print(f'eco_config: error: {error}', file=sys.stderr)
        sys.exit(1)
