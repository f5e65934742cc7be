#!/usr/bin/env python3
"""Overlap of the sign-off DRC draws on one layout, from their window clips.

    $PYTHON_EXE scripts/drc_windows.py DRC_FOLDER [DRC_FOLDER ...]
"""
import glob
import hashlib
import os
import sys
from itertools import combinations

import klayout.db as db

# The clips carry no coordinates, so a window is known by the box and shape
# count of every drawn layer. The outline layer (235) spans the die in every
# clip and is left out. A clip in the notch holds only a cell at its edge.
OUTLINE_LAYER = 235
EMPTY_BELOW = 200


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    parts = []
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == OUTLINE_LAYER:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        shapes += region.count()
        parts.append(f"{info.layer}/{info.datatype}:{region.bbox()}:{region.count()}")
    return hashlib.sha1(" ".join(sorted(parts)).encode()).hexdigest(), shapes


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    draws = {}
    for folder in sys.argv[1:]:
        clips = glob.glob(os.path.join(folder, "window*.gds"))
        if not clips:
            sys.exit(f"no window clips in {folder}")
        keys = set()
        empty = 0
        for path in clips:
            key, shapes = window_key(path)
            if shapes < EMPTY_BELOW:
                empty += 1
            else:
                keys.add(key)
        draws[folder] = keys
        print(f"{folder}: {len(clips)} windows, {len(keys)} with layout, {empty} near empty")

    for first, second in combinations(draws, 2):
        print(f"both {first} and {second}: {len(draws[first] & draws[second])}")
    print(f"in every draw: {len(set.intersection(*draws.values()))}")
    print(f"in any draw: {len(set.union(*draws.values()))}")


if __name__ == "__main__":
    main()
