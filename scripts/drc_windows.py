#!/usr/bin/env python3
"""Count which 10 um windows of the die the sign-off DRC deck ran on.

Sign-off's drc check runs the deck on a draw of the die's windows (a fifth
of them on this die) and `signoff run --seed S` draws others.  This script
reads the window clips that each run left in its drc folder, places each
clip on the window grid, and prints how many windows each run and all runs
together covered, and which windows no run covered.  It judges no marker:
the verdict of each run is sign-off's own.

Usage: drc_windows.py [--csv FILE] RUN_DIR [RUN_DIR ...]

RUN_DIR is a folder that `signoff run --only drc --out RUN_DIR` wrote.
Exit 0 when every clip was placed, and 2 when a folder has no clips or a
clip can't be read or placed on the grid.
"""

import argparse
import glob
import math
import os
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("drc_windows: the klayout module is missing (run it with $PYTHON_EXE)")

WINDOW_UM = 10.0


# The kit's via layers V1 to V6 in its GDS layer map (datatype 0).
VIA_LAYERS = (21, 25, 35, 45, 55, 65)


def place_clip(path):
    """Return the grid, the (column, row) of the window that a clip holds,
    and the die box.

    A clip keeps whole every shape and cell that touches it, so wires on the
    metal layers and the cells' own layers reach beyond it (by several um
    where a wide cell straddles its edge).  Vias are small, so the union of
    the extents of the via layers V1 to V6 is the clip and its halo, as far
    as vias reach its sides.  The clip is placed on the window whose centre
    lies within a quarter pitch of the union's centre, and the union must
    span at least half a pitch each way; a clip that fails either is not
    placed, and so is one whose vias span more than one and a half pitches."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    box = kdb.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 0 and info.layer in VIA_LAYERS:
            box = box + top.dbbox_per_layer(index)
    if box.empty():
        raise ValueError("no vias on V1 to V6")
    if box.width() < pitch_x / 2 or box.height() < pitch_y / 2:
        raise ValueError("the vias span %s, too little of a window to place it" % box)
    if box.width() > 1.5 * pitch_x or box.height() > 1.5 * pitch_y:
        raise ValueError("the vias span %s, more than one window and its halo" % box)
    centre_x = box.center().x - die.left
    centre_y = box.center().y - die.bottom
    column = int(centre_x // pitch_x)
    row = int(centre_y // pitch_y)
    off_x = abs(centre_x - (column + 0.5) * pitch_x)
    off_y = abs(centre_y - (row + 0.5) * pitch_y)
    if not (0 <= column < columns and 0 <= row < rows) or off_x > pitch_x / 4 or off_y > pitch_y / 4:
        raise ValueError("the vias span %s, centred on no window of the %d x %d grid"
                         % (box, columns, rows))
    return (columns, rows), (column, row), die, max(off_x / pitch_x, off_y / pitch_y)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--csv", help="write a row for each run and one for their union")
    args = parser.parse_args()

    grid = None
    worst = 0.0
    union = set()
    rows_out = []
    for run in args.runs:
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                       key=lambda p: int(re.sub(r"\D", "", os.path.basename(p)) or 0))
        if not clips:
            print("drc_windows: %s holds no window clips" % run, file=sys.stderr)
            return 2
        covered = set()
        for clip in clips:
            try:
                this_grid, window, die, offset = place_clip(clip)
            except Exception as error:  # any unread clip ends the count
                print("drc_windows: %s: %s" % (clip, error), file=sys.stderr)
                return 2
            if grid is not None and this_grid != grid:
                print("drc_windows: %s: grid %s differs from %s" % (clip, this_grid, grid),
                      file=sys.stderr)
                return 2
            grid = this_grid
            if window in covered:
                print("drc_windows: %s: window %s drawn twice" % (clip, window), file=sys.stderr)
                return 2
            covered.add(window)
            worst = max(worst, offset)
        new = len(covered - union)
        union |= covered
        rows_out.append((os.path.basename(os.path.normpath(run)), len(covered), new, len(union)))

    total = grid[0] * grid[1]
    print("%-20s %8s %8s %8s" % ("run", "windows", "new", "union"))
    for name, count, new, running in rows_out:
        print("%-20s %8d %8d %8d" % (name, count, new, running))
    print("grid %d x %d = %d windows of %.3f x %.3f um; covered %d (%.1f%%)" % (
        grid[0], grid[1], total, die.width() / grid[0], die.height() / grid[1],
        len(union), 100.0 * len(union) / total))
    print("the largest offset of a clip's vias from its window's centre: %.1f%% of a pitch" % (100 * worst))
    print("map, north at the top, one character a window ('#' drawn, '.' never drawn):")
    for row in reversed(range(grid[1])):
        print("  " + "".join("#" if (column, row) in union else "." for column in range(grid[0])))
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("# generated by scripts/drc_windows.py from sign-off drc runs\n")
            out.write("run,windows,new,union,grid_windows\n")
            for name, count, new, running in rows_out:
                out.write("%s,%d,%d,%d,%d\n" % (name, count, new, running, total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
