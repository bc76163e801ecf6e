#!/usr/bin/env python3
"""DRC coverage map of one configuration: which of the die's windows a finished drc run of it checked (R), and, for an
ECO revision, which are unchanged from its base and were checked there (X). Fails on any window left uncovered.

usage: drc_cover.py --name CONFIG --odb FINAL.odb --map OUT.txt [--die WIDTH HEIGHT] RUN_FOLDER...
       drc_cover.py ... --base-map BASE_MAP.txt --gds REVISION.gds --base-gds BASE.gds RUN_FOLDER...

A run folder is the --out folder of 'signoff run ... --only drc --seed S' or of a whole sign-off run. It counts only if its
report names the configuration, its drc check finished and passed, and the database given by --odb (same SHA-256) is
among its inputs: the GDS is streamed from that database, and its time stamps differ between builds. A whole
sign-off run of an ECO revision also lists the base's database, as the start of its frozen check.
An unchanged window is one where the XOR of the two GDS files, over every layer and datatype, touches no part of the
window grown by the drc check's 0.6 um margin.
"""
import argparse
import hashlib
import json
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import DIE_HEIGHT, DIE_WIDTH, grid, squares  # noqa: E402

MARGIN_UM = 0.6


def fail(text):
    print(f'CHECK own_drc_cover FAIL 0 {text}')
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


# The die of the configuration, set from --die
DIE = [DIE_WIDTH, DIE_HEIGHT]
COLUMNS, ROWS = grid(*DIE)


def window_box(column, row):
    width, height = DIE[0] / COLUMNS, DIE[1] / ROWS
    return db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)


def changed_windows(gds, base_gds):
    """Windows whose grown box touches a shape of the XOR of the two layouts, on any layer."""
    layouts = []
    for path in (gds, base_gds):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        fail(f'{gds} and {base_gds} have different database units')
    tops = [layout.top_cell() for layout in layouts]
    keys = set()
    for layout in layouts:
        keys |= {(info.layer, info.datatype) for info in layout.layer_infos()}
    boxes = {(c, r): window_box(c, r).enlarged(MARGIN_UM, MARGIN_UM) for c in range(COLUMNS) for r in range(ROWS)}
    changed = set()
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(layer, datatype)
            region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
            regions.append(region)
        xor = regions[0] ^ regions[1]
        if xor.is_empty():
            continue
        dbu = layouts[0].dbu
        for square, box in boxes.items():
            if square not in changed and not xor.interacting(db.Region(box.to_itype(dbu))).is_empty():
                changed.add(square)
        print(f'layer {layer}/{datatype}: XOR touches {len(changed)} windows so far')
    return changed


def read_map(path):
    covered = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == 'window' and fields[2] != 'uncovered':
                column, row = fields[1].split(',')
                covered.add((int(column), int(row)))
    return covered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True)
    parser.add_argument('--odb', required=True)
    parser.add_argument('--map', required=True)
    parser.add_argument('--base-map')
    parser.add_argument('--gds')
    parser.add_argument('--base-gds')
    parser.add_argument('--die', nargs=2, type=float, default=[DIE_WIDTH, DIE_HEIGHT], metavar=('WIDTH', 'HEIGHT'))
    parser.add_argument('runs', nargs='+')
    args = parser.parse_args()
    global COLUMNS, ROWS
    DIE[:] = args.die
    COLUMNS, ROWS = grid(*DIE)
    if bool(args.base_map) != bool(args.gds and args.base_gds):
        fail('--base-map needs --gds and --base-gds, and they need it')
    odb_hash = sha256(args.odb)
    how = {}
    for folder in args.runs:
        try:
            report = json.load(open(os.path.join(folder, 'report.json')))
        except (OSError, ValueError) as error:
            fail(f'{folder}: no readable report.json ({error})')
        if report.get('name') != args.name:
            fail(f"{folder}: a run of {report.get('name')}, not of {args.name}")
        drc = report.get('checks', {}).get('drc')
        if not drc or drc.get('status') != 'pass':
            fail(f"{folder}: drc did not finish and pass ({drc.get('status') if drc else 'not run'})")
        odbs = [digest for path, digest in report.get('inputs', {}).items() if path.endswith('.odb')]
        if odb_hash not in odbs:
            fail(f'{folder}: checked another database ({", ".join(d[:8] for d in odbs)}, not {odb_hash[:8]})')
        label = os.path.basename(os.path.normpath(folder))
        for square in squares(os.path.join(folder, 'drc'), *DIE):
            how.setdefault(square, f'run {label}')
    if args.base_map:
        base_covered = read_map(args.base_map)
        changed = changed_windows(args.gds, args.base_gds)
        for column in range(COLUMNS):
            for row in range(ROWS):
                square = (column, row)
                if square not in how and square not in changed and square in base_covered:
                    how[square] = 'unchanged, XOR empty, checked in the base'
        print(f'{len(changed)} windows differ from the base')
    lines = [f'# drc coverage of {args.name}, database {odb_hash[:16]}: R a drc run of it, X unchanged from the base '
             'and checked there, . uncovered; north at the top']
    for row in reversed(range(ROWS)):
        marks = ''
        for column in range(COLUMNS):
            text = how.get((column, row), '')
            marks += 'R' if text.startswith('run') else 'X' if text else '.'
        lines.append(f'{row:2d} {marks}')
    for column in range(COLUMNS):
        for row in range(ROWS):
            lines.append(f'window {column},{row} {how.get((column, row), "uncovered")}')
    with open(args.map, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:ROWS + 1]))
    total = COLUMNS * ROWS
    runs = sum(1 for text in how.values() if text.startswith('run'))
    left = total - len(how)
    verdict = 'PASS' if left == 0 else 'FAIL'
    print(f'CHECK own_drc_cover {verdict} {len(how)} of {total} windows covered ({runs} by runs, '
          f'{len(how) - runs} unchanged from the base), {left} left; map in {args.map}')
    sys.exit(0 if left == 0 else 1)


if __name__ == '__main__':
    main()
