#!/usr/bin/env python3
"""Builds the source tree of a speed grade: a copy of the project with the grade's changes
(the released changes it carries, then its own patches) applied, and the design JSON of each
level with every path in that copy.

The copy is made in a staging folder and then synchronised by content, so that files whose
content did not change keep their dates and the flow's stage hashes see only real changes.
"""

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'eco'))
from eco_config import ConfigError, copied_design  # noqa: E402

# What the grade's copy holds: everything that builds and checks a level, nothing that
# only records or documents one
COPIED = ('Makefile', 'design.json', 'designs', 'eco', 'flow', 'grades', 'model', 'rtl', 'scripts',
          'signoff', 'sim', 'tb', 'tests', 'tools')
SETTINGS = {'changes', 'levels', 'period_ps'}
LEVEL_JSON = {'rir_tile': 'designs/rir_tile.json', 'rir_top': 'design.json'}


def read_settings(folder):
    path = os.path.join(folder, 'settings.json')
    if not os.path.isfile(path):
        raise ConfigError(f'{path} is missing')
    with open(path) as handle:
        settings = json.load(handle)
    unknown = set(settings) - SETTINGS
    if unknown:
        raise ConfigError(f'{path}: unknown keys {sorted(unknown)}')
    for level in settings.get('levels', []):
        if level not in LEVEL_JSON:
            raise ConfigError(f'{path}: unknown level {level}')
    if not os.path.isfile(os.path.join(folder, 'README.rst')):
        raise ConfigError(f'{folder}/README.rst is missing')
    return settings


def patch(path, copy):
    with open(path) as handle:
        result = subprocess.run(['patch', '-p1', '--batch', '--forward', '--no-backup-if-mismatch', '--fuzz=0',
                                 '-d', copy], stdin=handle, capture_output=True, text=True)
    if result.returncode != 0 or glob.glob(os.path.join(copy, '**', '*.rej'), recursive=True):
        raise ConfigError(f'{path} does not apply:\n{result.stdout}{result.stderr}')


def grade_patches(folder, settings):
    """The released changes' patches first, in the order given, then the grade's own."""
    patches = []
    for change in settings.get('changes', []):
        found = sorted(glob.glob(os.path.join(change, '*.patch')))
        if not found:
            raise ConfigError(f'change {change} holds no patch')
        patches += found
    patches += sorted(glob.glob(os.path.join(folder, '*.patch')))
    return patches


def make_stage(stage):
    if os.path.exists(stage):
        shutil.rmtree(stage)
    os.makedirs(stage)
    for item in COPIED:
        if os.path.isdir(item):
            shutil.copytree(item, os.path.join(stage, item), symlinks=True)
        elif os.path.isfile(item):
            shutil.copy2(item, os.path.join(stage, item))
        else:
            raise ConfigError(f'{item} is missing from the checkout')


def sync(stage, copy):
    os.makedirs(copy, exist_ok=True)
    result = subprocess.run(['rsync', '-rlc', '--delete', '--exclude', '/build', stage + '/', copy + '/'],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ConfigError(f'rsync into {copy} failed: {result.stderr}')


def link_builds(copy, grade, levels):
    """The copy's build folder names each level as the checkout's does, and points to the
    grade's own folders beside the checkout's (build/rir_tile_1600 for build/rir_tile), so
    that every target of the copy finds the grade's levels, sign-off runs and hand-off."""
    build = os.path.join(copy, 'build')
    root = os.path.dirname(os.path.dirname(os.path.abspath(copy)))
    links = {level: f'{level}_{grade}' for level in levels}
    links.update({f'signoff/{level}': f'signoff/{level}_{grade}' for level in levels})
    links['handoff'] = f'handoff_{grade}'
    for name, target in links.items():
        path = os.path.join(build, name)
        os.makedirs(os.path.join(root, target), exist_ok=True)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        relative = os.path.relpath(os.path.join(root, target), os.path.dirname(os.path.abspath(path)))
        if os.path.islink(path) and os.readlink(path) == relative:
            continue
        if os.path.lexists(path):
            os.remove(path)
        os.symlink(relative, path)


def write_if_changed(path, text):
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, 'w') as handle:
        handle.write(text)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--grade', required=True, help='grade folder, grades/NAME')
    parser.add_argument('--out', required=True, help="the grade's folder beside the level builds: src/ and designs/ go there")
    args = parser.parse_args(argv)
    folder = os.path.normpath(args.grade)
    settings = read_settings(folder)
    out = os.path.normpath(args.out)
    stage = os.path.join(out, 'staging')
    copy = os.path.join(out, 'src')
    make_stage(stage)
    patches = grade_patches(folder, settings)
    for path in patches:
        patch(path, stage)
    sync(stage, copy)
    shutil.rmtree(stage)
    link_builds(copy, os.path.basename(folder), settings.get('levels', []))
    os.makedirs(os.path.join(out, 'designs'), exist_ok=True)
    for level in settings.get('levels', []):
        design = copied_design(copy, LEVEL_JSON[level])
        write_if_changed(os.path.join(out, 'designs', f'{level}.json'), json.dumps(design, indent=2) + '\n')
    print(f'{folder}: {len(patches)} patches applied in {copy}: ' + ' '.join(patches))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (ConfigError, OSError, ValueError, KeyError) as error:
        print(f'grade_source: error: {error}', file=sys.stderr)
        sys.exit(1)
