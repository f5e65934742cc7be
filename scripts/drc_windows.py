#!/usr/bin/env python3
"""Windows of the sign-off DRC draws on one layout of the top, from their clips.

    $PYTHON_EXE scripts/drc_windows.py [--windows 2304] [--notch 86.832,138.240] DRC_FOLDER ...

Each clip holds the whole shapes that touch its window and a margin, in the
die's own coordinates. The window is found from the middle of its small
shapes and named by its cell of the die's grid. A window counts as
in the L when its grid cell reaches outside the notch, which lies north-east
of the given corner.
"""
import argparse
import glob
import os
import sys
from itertools import combinations

import klayout.db as db

# The outline layer (235) spans the die in every clip. Shapes under 2 um
# across (vias, cell pins, short wires) lie around the window, where long
# rails and straps reach far past it. A clip in the notch holds only the
# notch's blockage and a cell at its edge.
OUTLINE_LAYER = 235
EMPTY_BELOW = 200
SMALL_UM = 2.0
WINDOW_UM = 10.0


def window_of(path):
    """The middle of the clip's small shapes and the die's size in um, and the clip's shape count"""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = layout.dbu
    die = top.bbox()
    small = round(SMALL_UM / scale)
    box = db.Box()
    shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == OUTLINE_LAYER:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = False
        shapes += region.count()
        box += region.with_bbox_width(0, small, False).with_bbox_height(0, small, False).bbox()
    size = (die.width() * scale, die.height() * scale)
    if box.empty():
        return None, size, shapes
    return (box.center().x * scale, box.center().y * scale), size, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--windows", type=int, default=2304, help="windows of the die, as sign-off states")
    parser.add_argument("--notch", default="86.832,138.240", help="south-west corner of the notch, um")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    notch_x, notch_y = (float(value) for value in args.notch.split(","))

    draws = {}
    grid = None
    for folder in args.folders:
        # A folder's windows, once placed, are kept beside its clips in
        # windows.txt, and read from there when the clips are gone.
        saved = os.path.join(folder, "windows.txt")
        if os.path.exists(saved):
            with open(saved) as lines:
                header = lines.readline().split()
                columns, rows, pitch_x, pitch_y, empty, clips = int(header[0]), int(header[1]), float(header[2]), \
                    float(header[3]), int(header[4]), int(header[5])
                cells = {tuple(int(value) for value in line.split()) for line in lines if line.strip()}
            if grid is not None and grid[:2] != (columns, rows):
                sys.exit(f"{saved} has a grid of {columns} x {rows}, not {grid[0]} x {grid[1]}")
            grid = (columns, rows, pitch_x, pitch_y)
            draws[folder] = (cells, empty, clips)
            continue
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            sys.exit(f"no window clips in {folder}")
        cells = set()
        empty = 0
        for path in clips:
            middle, die, shapes = window_of(path)
            if shapes < EMPTY_BELOW:
                empty += 1
                continue
            if middle is None:
                sys.exit(f"no small shapes to place {path}")
            if grid is None:
                # the die's grid of windows about 10 um on a side
                columns = round(die[0] / WINDOW_UM)
                rows = round(die[1] / WINDOW_UM)
                if columns * rows != args.windows:
                    sys.exit(f"a grid of {columns} x {rows} windows over {die[0]:.3f} x {die[1]:.3f} um is not "
                             f"the {args.windows} windows given")
                grid = (columns, rows, die[0] / columns, die[1] / rows)
            columns, rows, pitch_x, pitch_y = grid
            column = min(columns - 1, int(middle[0] / pitch_x))
            row = min(rows - 1, int(middle[1] / pitch_y))
            cells.add((column, row))
        draws[folder] = (cells, empty, len(clips))
        with open(saved, "w") as lines:
            lines.write(f"{grid[0]} {grid[1]} {grid[2]:.6f} {grid[3]:.6f} {empty} {len(clips)}\n")
            lines.writelines(f"{column} {row}\n" for column, row in sorted(cells))

    columns, rows, pitch_x, pitch_y = grid
    in_l = {(column, row) for column in range(columns) for row in range(rows)
            if column * pitch_x < notch_x or row * pitch_y < notch_y}
    for folder, (cells, empty, clips) in draws.items():
        print(f"{folder}: {clips} windows, {len(cells & in_l)} with layout in the L, {empty} near empty, "
              f"{len(cells - in_l)} with layout outside the L")
    layout_cells = {folder: cells & in_l for folder, (cells, empty, clips) in draws.items()}
    for first, second in combinations(layout_cells, 2):
        print(f"both {first} and {second}: {len(layout_cells[first] & layout_cells[second])}")
    judged = set.union(*layout_cells.values())
    print(f"grid: {columns} x {rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um, {len(in_l)} in the L")
    print(f"in every draw: {len(set.intersection(*layout_cells.values()))}")
    print(f"in any draw: {len(judged)} of the L's {len(in_l)} windows, {100.0 * len(judged) / len(in_l):.1f}%")


if __name__ == "__main__":
    main()
