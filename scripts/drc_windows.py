#!/usr/bin/env python3
# Column and row of each window that a signoff drc run wrote (usage: drc_windows.py OUT_FOLDER...)
import glob
import math
import sys

import klayout.db as db

# The base's die; signoff cuts a die into equal windows of at most 10 um a side
WINDOW_UM = 10.0
DIE_WIDTH, DIE_HEIGHT = 209.628, 150.930


def grid(width, height):
    """(columns, rows) of windows on a die of width x height um."""
    return math.ceil(width / WINDOW_UM - 1e-9), math.ceil(height / WINDOW_UM - 1e-9)


# Cut layers V1 to V8 hold only shapes that touch the grown window, so their centre lies in the window itself
CUT_LAYERS = [21, 25, 35, 45, 55, 65, 75, 85]


def squares(folder, width=DIE_WIDTH, height=DIE_HEIGHT):
    """(column, row) of each window GDS under folder, in the run's order; exits on a folder or window it cannot read."""
    columns, rows = grid(width, height)
    files = sorted(glob.glob(folder + '/**/window*.gds', recursive=True))
    if not files:
        sys.exit(f'{folder}: no window GDS')
    found = []
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for number in CUT_LAYERS:
            index = layout.find_layer(number, 0)
            if index is not None:
                box += top.dbbox_per_layer(index)
        if box.empty():
            sys.exit(f'{path}: no cut shape to place the window')
        x = (box.left + box.right) / 2
        y = (box.bottom + box.top) / 2
        found.append((int(x // (width / columns)), int(y // (height / rows))))
    return found


if __name__ == '__main__':
    for folder in sys.argv[1:]:
        found = squares(folder)
        print(folder, len(found), ' '.join(f'{column},{row}' for column, row in found))
