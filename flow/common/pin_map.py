#!/usr/bin/env python3
"""Pin map of a routed lqm_top DEF as an RST table: ports by group, edge and layer."""

import argparse
import re
import sys

# A pin counts as on an edge when its shape comes within this of it, in um.
EDGE_REACH = 0.5


def read_pins(path):
    """Die box, notch box (or None) and {port: (layer, x1, y1, x2, y2)} in um."""
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blockages.append([int(value) / units for value in match.groups()])
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for statement in section.group(1).split(";"):
        if "+ SPECIAL" in statement or not statement.strip():
            continue
        name = re.search(r"^\s*- (\S+)", statement).group(1)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        origin = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not shape or not origin:
            raise ValueError(f"{path}: port {name} has no placed shape")
        if origin.group(3) != "N":
            raise ValueError(f"{path}: port {name} is turned to {origin.group(3)}")
        x, y = (int(value) for value in origin.groups()[:2])
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        pins[name] = (shape.group(1), (x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units)
    # The notch is the hard placement blockage in the die's north-east corner.
    notch = next((box for box in blockages if box[2] == die[2] and box[3] == die[3]), None)
    return die, notch, pins


def edges(die, notch):
    """The outline's edges as (name, axis, position, low, high)."""
    x1, y1, x2, y2 = die
    if notch is None:
        return [("west", "x", x1, y1, y2), ("south", "y", y1, x1, x2),
                ("east", "x", x2, y1, y2), ("north", "y", y2, x1, x2)]
    notch_x, notch_y = notch[0], notch[1]
    return [("west", "x", x1, y1, y2), ("south", "y", y1, x1, x2),
            ("east end of the south leg", "x", x2, y1, notch_y),
            ("north end of the west leg", "y", y2, x1, notch_x),
            ("notch, south edge", "y", notch_y, notch_x, x2),
            ("notch, west edge", "x", notch_x, notch_y, y2)]


def edge_of(box, outline):
    """Name, axis and position of the edge that a pin shape touches."""
    _, x1, y1, x2, y2 = box
    for name, axis, position, low, high in outline:
        if axis == "x":
            near = min(abs(x1 - position), abs(x2 - position)) <= EDGE_REACH and low <= (y1 + y2) / 2 <= high
        else:
            near = min(abs(y1 - position), abs(y2 - position)) <= EDGE_REACH and low <= (x1 + x2) / 2 <= high
        if near:
            return name, axis, position
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the top")
    options = parser.parse_args()

    die, notch, pins = read_pins(options.def_file)
    outline = edges(die, notch)
    rows = {}
    for port, box in pins.items():
        found = edge_of(box, outline)
        if found is None:
            raise ValueError(f"{options.def_file}: port {port} is on no edge of the outline")
        name, axis, position = found
        group = port.split("_")[0]
        along = (box[2] + box[4]) / 2 if axis == "x" else (box[1] + box[3]) / 2
        rows.setdefault((group, name, box[0], axis, position), []).append((along, port))

    table = [("Group", "Ports", "Edge", "Layer", "Along the edge (um)")]
    for (group, name, layer, axis, position), places in sorted(rows.items(), key=lambda item: (item[0][0], min(item[1]))):
        other = "y" if axis == "x" else "x"
        low, high = min(places)[0], max(places)[0]
        span = f"{low:.2f}" if len(places) == 1 else f"{low:.2f} to {high:.2f}"
        label = places[0][1] if len(places) == 1 else group
        table.append((f"``{label}``", str(len(places)), name, layer, f"{other} {span} at {axis} {position:.2f}"))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
    lines.append(rule)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print(f"ERROR: pin_map: {error}", file=sys.stderr)
        sys.exit(2)
