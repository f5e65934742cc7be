#!/usr/bin/env python3
"""Changes of the ECO top against its base, from the two routed DEFs."""

import argparse
import re
import sys
from collections import Counter

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def lef_masters(paths):
    """Class and output pins of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def statements(lines):
    """The statements of a DEF section as word lists, up to its END line."""
    words = []
    for line in lines:
        if line.startswith("END "):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words[:-1]
            words = []
    raise ValueError("DEF ends inside a section")


def read_def(path, masters):
    """Cells {name: (master, x, y, orient)} without fillers, and every clock
    net {name: (pins, shapes)}."""
    cells = {}
    nets = {}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS "):
                for words in statements(def_file):
                    name, master = words[1], words[2]
                    if master not in masters:
                        raise ValueError(f"{path}: {name} is a {master}, which no LEF has")
                    if masters[master]["class"] == "CORE SPACER":
                        continue
                    place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
                    if place is None:
                        raise ValueError(f"{path}: {name} is not placed")
                    cells[name] = (master, int(words[place + 2]), int(words[place + 3]), words[place + 5])
            elif line.startswith("SPECIALNETS ") or line.startswith("NETS "):
                special = line.startswith("SPECIALNETS ")
                for words in statements(def_file):
                    if not any(words[i] == "USE" and words[i + 1] == "CLOCK" for i in range(len(words) - 1)):
                        continue
                    pins, shapes = net_parts(words, special)
                    old_pins, old_shapes = nets.get(words[1], (set(), []))
                    nets[words[1]] = (old_pins | pins, old_shapes + shapes)
    return cells, nets


def net_parts(words, special):
    """The connected pins of a net statement and its routed shapes, each
    shape a tuple in absolute coordinates."""
    pins = set()
    index = 2
    while index < len(words) and words[index] == "(":
        pins.add((words[index + 1], words[index + 2]))
        index = words.index(")", index) + 1
    shapes = []
    rule = ""
    while index < len(words):
        if words[index] == "+" and words[index + 1] == "NONDEFAULTRULE":
            rule = words[index + 2]
            index += 3
        elif words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = path_shapes(words, index + 2, special, rule, shapes)
        elif words[index] == "NEW":
            index = path_shapes(words, index + 1, special, rule, shapes)
        else:
            index += 1
    return pins, shapes


def path_shapes(words, index, special, rule, shapes):
    """Shapes of one routing path from its layer on; returns the index after
    it."""
    layer = words[index]
    index += 1
    attributes = [rule]
    if special and index < len(words) and re.fullmatch(r"-?\d+", words[index]):
        attributes.append("width " + words[index])
        index += 1
    point = None
    mask = ""
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in ("SHAPE", "STYLE"):
            attributes.append(f"{words[index + 1]} {words[index + 2]}")
            index += 3
        elif word in ("NEW", "+"):
            break
        elif word == "TAPER":
            attributes.append(word)
            index += 1
        elif word in ("TAPERRULE", "STYLE"):
            attributes.append(f"{word} {words[index + 1]}")
            index += 2
        elif word == "MASK":
            mask = words[index + 1]
            index += 2
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            here = (x, y) + tuple(int(value) for value in values[2:])
            if point is not None:
                shapes.append(("wire", layer, mask, " ".join(attributes), *sorted([point, here])))
                mask = ""
            point = here
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:end])
            shapes.append(("rect", layer, mask, " ".join(attributes),
                           (point[0] + dx1, point[1] + dy1), (point[0] + dx2, point[1] + dy2)))
            mask = ""
            index = end + 1
        elif word == "VIRTUAL":
            end = words.index(")", index)
            point = (int(words[index + 2]), int(words[index + 3]))
            index = end + 1
        else:
            orient = words[index + 1] if index + 1 < len(words) and words[index + 1] in ORIENTS else ""
            shapes.append(("via", word, orient, mask, point[0], point[1]))
            layer = f"{layer} above {word}"
            mask = ""
            index += 2 if orient else 1
    return index


def clock_cells(cells, nets, masters):
    """Cells that drive a clock net."""
    drivers = set()
    for pins, _ in nets.values():
        for inst, pin in pins:
            if inst in cells and pin in masters[cells[inst][0]]["outputs"]:
                drivers.add(inst)
    return drivers


def synthesis_cells(path):
    with open(path) as report:
        for line in report:
            match = re.fullmatch(r"cells\s+(\d+)\s*", line)
            if match:
                return int(match.group(1))
    raise ValueError(f"{path}: no cells line")


def describe(cell):
    if cell is None:
        return "none"
    master, x, y, orient = cell
    return f"{master} at ({x / 1000:.3f}, {y / 1000:.3f}) {orient}"


def pin_names(pins):
    return " ".join(f"{inst}/{pin}" for inst, pin in sorted(pins)) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--synth", required=True, help="synthesis report of the base top")
    parser.add_argument("--share", type=float, required=True, help="percent of the top's own cells that may change")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--out", required=True, help="report file")
    options = parser.parse_args()

    masters = lef_masters(options.lef)
    base_cells, base_nets = read_def(options.base, masters)
    eco_cells, eco_nets = read_def(options.eco, masters)
    for path, cells, nets in ((options.base, base_cells, base_nets), (options.eco, eco_cells, eco_nets)):
        if not cells or not nets:
            raise ValueError(f"{path}: no cells or no clock nets")

    # Synthesis counts each slice as one cell.
    synthesized = synthesis_cells(options.synth)
    slices = [name for name, cell in base_cells.items() if masters[cell[0]]["class"] == "BLOCK"]
    own_cells = synthesized - len(slices)
    limit = options.share / 100 * own_cells

    # cells
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    kept = sorted(set(base_cells) & set(eco_cells))
    moved = [name for name in kept if base_cells[name][1:] != eco_cells[name][1:]]
    resized = [name for name in kept if base_cells[name][0] != eco_cells[name][0]]
    changed = len(added) + len(removed) + len(set(moved) | set(resized))

    # clock cells and nets
    clocks = sorted(clock_cells(base_cells, base_nets, masters) | clock_cells(eco_cells, eco_nets, masters))
    clock_changes = [name for name in clocks if base_cells.get(name) != eco_cells.get(name)]
    clock_nets = sorted(set(base_nets) | set(eco_nets))
    empty = (set(), [])
    pin_changes = {}
    wire_changes = {}
    for name in clock_nets:
        base_pins, base_shapes = base_nets.get(name, empty)
        eco_pins, eco_shapes = eco_nets.get(name, empty)
        if name not in base_nets or name not in eco_nets or base_pins != eco_pins:
            pin_changes[name] = (base_pins - eco_pins, eco_pins - base_pins)
        only_base = Counter(base_shapes) - Counter(eco_shapes)
        only_eco = Counter(eco_shapes) - Counter(base_shapes)
        if only_base or only_eco or not base_shapes or not eco_shapes:
            wire_changes[name] = (only_base, only_eco)

    lines = [
        "ECO changes of lqm_top against its base, from the routed DEFs",
        f"base {options.base}",
        f"ECO  {options.eco}",
        "",
        f"top's own cells               {own_cells:6d} ({synthesized} at synthesis less {len(slices)} slices)",
        f"limit, {options.share:g}% of them           {limit:8.1f}",
        f"clock cells changed           {len(clock_changes):6d} of {len(clocks)}",
        f"clock net pins changed        {len(pin_changes):6d} of {len(clock_nets)} nets",
        f"clock net wires changed       {len(wire_changes):6d} of {len(clock_nets)} nets",
        f"cells added                   {len(added):6d}",
        f"cells moved                   {len(moved):6d}",
        f"cells resized                 {len(resized):6d}",
        f"cells removed                 {len(removed):6d}",
        f"cells changed in all          {changed:6d} ({100 * changed / own_cells:.2f}% of the top's own)",
        "",
    ]

    def section(title, items):
        lines.append(f"{title}: {len(items)}")
        lines.extend(f"  {item}" for item in items)
        lines.append("")

    section("clock cells changed", [
        f"{name}: {describe(base_cells.get(name))} -> {describe(eco_cells.get(name))}" for name in clock_changes])
    section("clock nets with other pins", [
        f"{name}: only in the base {pin_names(gone)}; only in the ECO {pin_names(new)}"
        for name, (gone, new) in pin_changes.items()])
    section("clock nets with other wires", [
        f"{name}: {sum(gone.values())} shapes only in the base, {sum(new.values())} only in the ECO, "
        f"first {min(gone or new) if gone or new else 'no wire on one side'}"
        for name, (gone, new) in wire_changes.items()])
    section("cells added", [f"{name}: {describe(eco_cells[name])}" for name in added])
    section("cells moved", [
        f"{name}: {describe(base_cells[name])} -> ({eco_cells[name][1] / 1000:.3f}, "
        f"{eco_cells[name][2] / 1000:.3f}) {eco_cells[name][3]}" for name in moved])
    section("cells resized", [f"{name}: {base_cells[name][0]} -> {eco_cells[name][0]}" for name in resized])
    section("cells removed", [f"{name}: {describe(base_cells[name])}" for name in removed])

    faults = []
    if clock_changes:
        faults.append(f"{len(clock_changes)} clock cells changed, first {clock_changes[0]}")
    if pin_changes:
        faults.append(f"{len(pin_changes)} clock nets connect other pins, first {next(iter(pin_changes))}")
    if wire_changes:
        faults.append(f"{len(wire_changes)} clock nets have other wires, first {next(iter(wire_changes))}")
    if changed > limit:
        faults.append(f"{changed} cells changed, over the {limit:.1f} allowed ({options.share:g}% of {own_cells})")
    lines.extend(f"FAULT: {fault}" for fault in faults)
    if faults:
        lines.append(f"verdict: FAIL, {len(faults)} faults")
    else:
        lines.append(f"verdict: PASS, no clock cell or clock net changed, {changed} cells changed "
                     f"against {limit:.1f} allowed ({options.share:g}% of {own_cells})")

    with open(options.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"ERROR: eco_compare: {error}", file=sys.stderr)
        sys.exit(2)
