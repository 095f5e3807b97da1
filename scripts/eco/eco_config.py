#!/usr/bin/env python3
"""Reads a change folder (eco/NAME), applies its patches to a copy of the sources and gives
the level's RTL list and design JSON in that copy."""

import argparse
import filecmp
import glob
import json
import os
import shutil
import subprocess
import sys

KINDS = ('metal-only', 'all-layer')
SETTINGS = {'level', 'kind', 'base', 'registers', 'avoid', 'untapped', 'absorb', 'term_near_um', 'path_margin_ps',
            'path_margin_reason'}

# What a change may patch: the level's sources, benches, vectors, model and constraints
COPIED = ('rtl', 'tb', 'tests', 'model', 'sim', 'designs', 'design.json')


class ConfigError(Exception):
    pass


def read_settings(folder, level):
    if not os.path.isdir(folder):
        raise ConfigError(f'no change folder {folder}')
    settings_path = os.path.join(folder, 'settings.json')
    if not os.path.isfile(settings_path):
        raise ConfigError(f'{settings_path} is missing')
    with open(settings_path) as handle:
        settings = json.load(handle)
    unknown = set(settings) - SETTINGS
    if unknown:
        raise ConfigError(f'{settings_path}: unknown keys {sorted(unknown)}')
    kind = settings.get('kind')
    if kind not in KINDS:
        raise ConfigError(f'{settings_path}: kind must be one of {", ".join(KINDS)}, not {kind!r}')
    if settings.get('level') != level:
        raise ConfigError(f'{settings_path}: the change is for level {settings.get("level")!r}, not {level}')
    if not os.path.isfile(os.path.join(folder, 'README.rst')):
        raise ConfigError(f'{folder}/README.rst is missing')
    base = settings.get('base')
    if base is not None:
        if not isinstance(base, str) or not base or os.sep in base:
            raise ConfigError(f'{settings_path}: base names one change folder beside this one')
        if not os.path.isdir(os.path.join(os.path.dirname(folder), base)):
            raise ConfigError(f'{settings_path}: no change folder for the base {base}')
    return settings


def base_chain(folder, level):
    """The changes under this one, the first applied first: a change with a base is made on
    the layout of its base, whose own patches come before its own."""
    chain = []
    current = folder
    while True:
        base = read_settings(current, level).get('base')
        if base is None:
            return chain
        current = os.path.join(os.path.dirname(current), base)
        if current in chain or current == folder:
            raise ConfigError(f'the bases of {folder} form a loop')
        chain.insert(0, current)


def make_copy(copy, level):
    if os.path.exists(copy):
        shutil.rmtree(copy)
    os.makedirs(copy)
    for item in COPIED + (os.path.join('flow', level),):
        if os.path.isdir(item):
            shutil.copytree(item, os.path.join(copy, item))
        elif os.path.isfile(item):
            shutil.copy2(item, os.path.join(copy, item))
        else:
            raise ConfigError(f'{item} is missing from the checkout')


def change_patches(folder):
    patches = sorted(glob.glob(os.path.join(folder, '*.patch')))
    if not patches:
        raise ConfigError(f'{folder} holds no patch')
    return patches


def apply_patches(folder, copy, bases=()):
    patches = []
    for base in list(bases) + [folder]:
        patches += change_patches(base)
    for path in patches:
        with open(path) as handle:
            result = subprocess.run(['patch', '-p1', '--batch', '--forward', '--no-backup-if-mismatch', '--fuzz=0',
                                     '-d', copy], stdin=handle, capture_output=True, text=True)
        if result.returncode != 0 or glob.glob(os.path.join(copy, '**', '*.rej'), recursive=True):
            raise ConfigError(f'{path} does not apply:\n{result.stdout}{result.stderr}')
    return patches


def changed_files(copy, level):
    changed = []
    for item in COPIED + (os.path.join('flow', level),):
        paths = [item] if os.path.isfile(item) else []
        if os.path.isdir(os.path.join(copy, item)):
            for root, _, files in os.walk(os.path.join(copy, item)):
                paths += [os.path.relpath(os.path.join(root, name), copy) for name in files]
        for path in sorted(set(paths)):
            if not os.path.isfile(path) or not filecmp.cmp(path, os.path.join(copy, path), shallow=False):
                changed.append(path)
    return changed


def copied_design(copy, design_json):
    """The level's design JSON as patched, with every source path in the copy."""
    with open(os.path.join(copy, design_json)) as handle:
        design = json.load(handle)

    def moved(path):
        if not os.path.isfile(os.path.join(copy, path)) and not os.path.isdir(os.path.join(copy, path)):
            raise ConfigError(f'{design_json} names {path}, which the copy does not hold')
        return os.path.join(copy, path)

    design['files'] = [moved(path) for path in design['files']]
    bench = design.get('bench')
    if bench:
        bench['files'] = [moved(path) for path in bench['files']]
        bench['data'] = [moved(path) for path in bench.get('data', [])]
    if design.get('model'):
        design['model'] = moved(design['model'])
    flow = design.get('flow')
    if flow and flow.get('sdc'):
        flow['sdc'] = [moved(path) for path in flow['sdc']]
    return design


def read_change(folder, level, rtl_files, design_json, copy):
    settings = read_settings(folder, level)
    make_copy(copy, level)
    patches = apply_patches(folder, copy, base_chain(folder, level))
    changed = changed_files(copy, level)
    if not any(path.startswith('rtl/') for path in changed):
        raise ConfigError(f'the patches of {folder} change no RTL file')
    for path in rtl_files:
        if not os.path.isfile(os.path.join(copy, path)):
            raise ConfigError(f'the copy lost the level\'s RTL file {path}')
    with open(design_json) as handle:
        released_files = set(json.load(handle)['files'])
    with open(os.path.join(copy, design_json)) as handle:
        patched_files = json.load(handle)['files']
    design = copied_design(copy, design_json)
    return {'level': level, 'kind': settings['kind'], 'base': settings.get('base'),
            'registers': settings.get('registers', {}),
            'patches': patches, 'changed': changed, 'copy': copy,
            'rtl_files': level_sources(rtl_files, released_files, patched_files, copy)}, design


def level_sources(rtl_files, released_files, patched_files, copy):
    """The sources that the level synthesizes, in the copy: the level's own list, which leaves
    out what the level takes as a macro (the top's tiles), and each file that the patched design
    JSON adds, in the patched JSON's order. A file that the patches drop from the JSON is dropped."""
    level = set(rtl_files)
    unknown = level - released_files
    if unknown:
        raise ConfigError('the level\'s RTL list names files that its design JSON does not: '
                          + ' '.join(sorted(unknown)))
    kept = [path for path in patched_files if path in level or path not in released_files]
    return [os.path.join(copy, path) for path in kept]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--eco', required=True, help='change folder')
    parser.add_argument('--design', required=True, help='level')
    parser.add_argument('--base-of', action='store_true', help="print the name of the change's base and stop")
    parser.add_argument('--rtl', nargs='+', help="the level's RTL files")
    parser.add_argument('--design-json', help="the level's design JSON")
    parser.add_argument('--copy', help='folder of the patched copy, made afresh')
    parser.add_argument('--out', help='JSON written; the RTL list and design JSON go beside it')
    args = parser.parse_args(argv)
    if args.base_of:
        print(read_settings(os.path.normpath(args.eco), args.design).get('base') or '')
        return 0
    if not (args.rtl and args.design_json and args.copy and args.out):
        parser.error('--rtl, --design-json, --copy and --out are needed to make the copy')
    change, design = read_change(os.path.normpath(args.eco), args.design, args.rtl, args.design_json,
                                 os.path.normpath(args.copy))
    folder = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(folder, exist_ok=True)
    with open(args.out, 'w') as handle:
        json.dump(change, handle, indent=1)
    with open(os.path.splitext(args.out)[0] + '.rtl', 'w') as handle:
        handle.write(' '.join(change['rtl_files']) + '\n')
    with open(os.path.join(folder, 'design.json'), 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')
    print(f'{args.eco}: {change["kind"]} at {args.design}, {len(change["patches"])} patches, '
          f'changed {" ".join(change["changed"])}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (ConfigError, OSError, ValueError, KeyError) as error:
        print(f'eco_config: error: {error}', file=sys.stderr)
        sys.exit(1)
