#!/usr/bin/env python3
"""Supply sources of lqm_top from the bump map that the plan assumes.

    scripts/bump_sources.py build/lqm_top/6_final.def [--vsrc NET VOLTS]

Each rail has its bumps on a 50 um grid over the die, with rows from 25 um
up, VDD from 25 um across and VSS from 50 um, so that the rails alternate
along each row. A bump is a 16 um pad, and it feeds its rail's M9 straps
where they pass under the pad.
Bumps off the die or over the notch feed other blocks and are left out.
The script prints the points under the pads as TOML for [power] in a
sign-off configuration, or with --vsrc the pads of one net as a source file
for analyze_power_grid.
"""

import argparse
import re
import sys

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
LAYER = "M9"
ORIGINS = {"VDD": (BUMP_PITCH / 2, BUMP_PITCH / 2), "VSS": (BUMP_PITCH, BUMP_PITCH / 2)}


def read_def(path):
    """Die box, hard blockages and the M9 straps of each net, in um."""
    units = 1000.0
    die = None
    blockages = []
    straps = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(numbers[:4])
            elif words[0] in ("BLOCKAGES", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] in (["BLOCKAGES"], ["SPECIALNETS"]):
                section = None
            elif section == "BLOCKAGES" and ("PLACEMENT" in words or LAYER in words) and "SOFT" not in words:
                match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    blockages.append(tuple(float(value) / units for value in match.groups()))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW) " + LAYER + r" (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match and net:
                    width, x1, y1, x2, y2 = match.groups()
                    x1, y1 = float(x1) / units, float(y1) / units
                    x2 = x1 if x2 == "*" else float(x2) / units
                    y2 = y1 if y2 == "*" else float(y2) / units
                    straps.setdefault(net, []).append((float(width) / units, x1, y1, x2, y2))
    if die is None:
        sys.exit(f"bump_sources: no DIEAREA in {path}")
    return die, blockages, straps


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def bumps(die, blockages, origin):
    """Pad centres of one rail that lie on the die and off the notch."""
    half = PAD_SIZE / 2
    centres = []
    y = die[1] + origin[1]
    while y + half <= die[3]:
        x = die[0] + origin[0]
        while x + half <= die[2]:
            pad = (x - half, y - half, x + half, y + half)
            if die[0] <= pad[0] and die[1] <= pad[1] and not any(overlaps(pad, box) for box in blockages):
                centres.append((x, y))
            x += BUMP_PITCH
        y += BUMP_PITCH
    return centres


def points(centre, straps):
    """Points along the vertical straps under a pad, one strap width apart."""
    half = PAD_SIZE / 2
    found = []
    for width, x1, y1, x2, y2 in straps:
        if x1 != x2 or abs(x1 - centre[0]) > half - width / 2:
            continue
        low = max(min(y1, y2), centre[1] - half) + width / 2
        high = min(max(y1, y2), centre[1] + half) - width / 2
        y = low
        while y <= high + 1e-6:
            found.append((x1, round(y, 3)))
            y += width
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--vsrc", nargs=2, metavar=("NET", "VOLTS"))
    arguments = parser.parse_args()

    die, blockages, straps = read_def(arguments.def_file)
    missing = [net for net in ORIGINS if net not in straps]
    if missing:
        sys.exit(f"bump_sources: no {LAYER} straps for {', '.join(missing)}")

    if arguments.vsrc:
        net, volts = arguments.vsrc
        for x, y in bumps(die, blockages, ORIGINS[net]):
            print(f"{x:.3f}, {y:.3f}, {PAD_SIZE:g}, {volts}")
        return

    print(f"# {LAYER} points under {PAD_SIZE:g} um bump pads, each rail on a {BUMP_PITCH:g} um grid,")
    print(f"# from {arguments.def_file}")
    print("[power.sources]")
    for net, origin in ORIGINS.items():
        centres = bumps(die, blockages, origin)
        rows = []
        for centre in centres:
            under = points(centre, straps[net])
            if not under:
                sys.exit(f"bump_sources: no {net} strap passes under the pad at {centre[0]:g}, {centre[1]:g} um")
            rows += under
        print(f"# {net}: {len(centres)} bumps, {len(rows)} points")
        print(f"{net} = [")
        for x, y in rows:
            print(f'  ["{LAYER}", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()
