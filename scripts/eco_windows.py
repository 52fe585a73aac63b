"""Which DRC windows of an ECO or metal-only layout hold a change, and which draw checked each."""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

from drc_windows import die_size, draw_windows, lef_sizes, tiles

FILL_CELL = re.compile(r"FILLER|DECAP")
ROTATED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}

# Changed wires and vias are widened by this much on each side, which covers
# half the widest signal wire (M7, 0.032 um) and a via's enclosure.
WIRE_MARGIN_UM = 0.05

KINDS = ("functional", "spare", "removed", "fill", "rerouted", "new net")
METAL_KINDS = ("rerouted", "new net")


# DEF READING
def section(def_file, name):
    lines, inside = [], False
    with open(def_file) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(name + " ")
            elif line.startswith("END " + name):
                return "".join(lines)
            else:
                lines.append(line)
    raise SystemExit(f"eco_windows: {def_file} has no {name} section")


def def_units(def_file):
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return float(words[3])
    raise SystemExit(f"eco_windows: {def_file} gives no units")


def components(def_file):
    placed = {}
    for statement in section(def_file, "COMPONENTS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or "(" not in words:
            raise SystemExit(f"eco_windows: {def_file} has an unplaced component: {' '.join(words[:3])}")
        at = words.index("(")
        placed[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
    return placed


def connections(statement):
    head = re.split(r"\s\+\s", statement, 1)[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def net_statements(def_file):
    statements = {}
    for statement in re.split(r";\s*\n", section(def_file, "NETS")):
        words = statement.split(None, 2)
        if words:
            statements[words[1]] = statement
    return statements


# Each routing element becomes a tuple whose order of points does not matter,
# because the writer may give the same wire from either end.
def routing(statement):
    found = re.search(r"\+ ROUTED (.*)", statement, re.S)
    elements = Counter()
    if not found:
        return elements
    for part in re.split(r"\s+NEW\s+", found.group(1)):
        words = part.split()
        layer, points, extras, index = words[0], [], [], 1
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                coordinates = words[index + 1:end]
                last = points[-1] if points else (None, None)
                x = last[0] if coordinates[0] == "*" else int(coordinates[0])
                y = last[1] if coordinates[1] == "*" else int(coordinates[1])
                points.append((x, y, *coordinates[2:]))
                index = end + 1
            elif word == "RECT":
                extras.append(("RECT", *map(int, words[index + 2:index + 6])))
                index += 7
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                extras.append((word, words[index + 1]))
                index += 2
            elif word == "TAPER":
                index += 1
            elif word == "+":
                break
            else:
                extras.append(("VIA", word))
                index += 1
        if len(points) > 1 and not extras:
            for start, end in zip(points, points[1:]):
                elements[(layer, tuple(sorted((start, end))), ())] += 1
        else:
            elements[(layer, tuple(points), tuple(extras))] += 1
    return elements


def element_box(element, margin):
    layer, points, extras = element
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    for extra in extras:
        if extra[0] == "RECT":
            xs += [points[0][0] + extra[1], points[0][0] + extra[3]]
            ys += [points[0][1] + extra[2], points[0][1] + extra[4]]
    return min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin


def cell_report(path):
    listed, stated, section_name = {"added": [], "removed": []}, {}, None
    with open(path) as handle:
        for line in handle:
            heading = re.match(r"cells (added|removed): (\d+)$", line.strip())
            if heading:
                section_name = heading.group(1)
                stated[section_name] = int(heading.group(2))
            elif line.startswith("  ") and section_name:
                listed[section_name].append(line.split()[0])
            elif line.strip():
                raise SystemExit(f"eco_windows: {path}: unread line: {line.strip()}")
    for key in listed:
        if key not in stated or stated[key] != len(listed[key]):
            raise SystemExit(f"eco_windows: {path} lists {len(listed[key])} cells {key}, states {stated.get(key)}")
    return listed["added"], listed["removed"]


# CHANGES
def cell_box(place, sizes, units):
    cell, x, y, orient = place
    if cell not in sizes:
        raise SystemExit(f"eco_windows: no LEF gives the size of {cell}")
    width, height = sizes[cell]
    if orient in ROTATED:
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def find_changes(args):
    units = def_units(args.eco)
    if def_units(args.release) != units:
        raise SystemExit("eco_windows: the two DEFs have different units")
    sizes = lef_sizes(args.lef)

    # The ECO may change cells and signal routing only, so any other
    # difference would be a change that no window below accounts for.
    for name in ("VIAS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        if section(args.release, name) != section(args.eco, name):
            raise SystemExit(f"eco_windows: the {name} sections of the two DEFs differ")

    before, after = components(args.release), components(args.eco)
    changes = []

    # A metal-only change keeps every cell, fill included, as it was.
    if args.metal_only:
        for name in sorted(set(before) | set(after)):
            if before.get(name) != after.get(name):
                raise SystemExit(f"eco_windows: {name} differs between the DEFs, which a metal-only change must not do")
        added, removed = [], []
    else:
        added, removed = cell_report(args.cells)

    for name in added:
        if name not in after or name in before:
            raise SystemExit(f"eco_windows: added cell {name} is not new in the ECO DEF")
        kind = "spare" if name.startswith("spare_") else "functional"
        changes.append((kind, name, cell_box(after[name], sizes, units)))
    for name in removed:
        if name not in before or name in after:
            raise SystemExit(f"eco_windows: removed cell {name} is not gone from the ECO DEF")
        changes.append(("removed", name, cell_box(before[name], sizes, units)))

    # Fill is taken out and put back around the new cells. Any other cell
    # that differs and is not in the report is an error.
    listed = set(added) | set(removed)
    for name in set(before) | set(after):
        if before.get(name) == after.get(name) or name in listed:
            continue
        masters = [place[0] for place in (before.get(name), after.get(name)) if place]
        if not all(FILL_CELL.match(master) for master in masters):
            raise SystemExit(f"eco_windows: {name} differs between the DEFs but is not in the cell report")
        for place in (before.get(name), after.get(name)):
            if place:
                changes.append(("fill", name, cell_box(place, sizes, units)))

    # A net counts once, but each changed element marks its own windows.
    old_nets, new_nets = net_statements(args.release), net_statements(args.eco)
    margin = WIRE_MARGIN_UM * units
    rerouted, new = [], []
    for name, statement in new_nets.items():
        if old_nets.get(name) == statement:
            continue
        if name not in old_nets:
            kind, elements = "new net", routing(statement)
            new.append(name)
        else:
            old, current = routing(old_nets[name]), routing(statement)
            if old == current:
                continue
            kind, elements = "rerouted", (old - current) + (current - old)
            rerouted.append(name)
        for element in elements:
            box = element_box(element, margin)
            changes.append((kind, name, tuple(value / units for value in box)))
    # A net that is gone had its wires taken out, which counts as rerouted.
    gone = [name for name in old_nets if name not in new_nets]
    for name in gone:
        for element in routing(old_nets[name]):
            changes.append(("rerouted", name, tuple(value / units for value in element_box(element, margin))))

    # Cells whose pins moved between nets, to name what a window holds
    rewired = {}
    for name in (rerouted + gone + new) if args.metal_only else []:
        moved = connections(old_nets.get(name, "")) ^ connections(new_nets.get(name, ""))
        for cell, _ in moved:
            if cell != "PIN" and cell in after:
                rewired[cell] = cell_box(after[cell], sizes, units)
    return changes, rerouted + gone, new, rewired


def listed_nets(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise SystemExit(f"eco_windows: {path} lists no net")
    return names


def windows_of(box, xs, ys):
    left, bottom, right, top = box
    return [(column, row) for column in range(len(xs) - 1) for row in range(len(ys) - 1)
            if left <= xs[column + 1] and right >= xs[column] and bottom <= ys[row + 1] and top >= ys[row]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="DEF of the released layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    report = parser.add_mutually_exclusive_group(required=True)
    report.add_argument("--cells", help="the ECO's report of cells added and removed")
    report.add_argument("--metal-only", action="store_true", help="no cell may differ, only signal routing")
    parser.add_argument("--nets", help="the stage's list of changed nets, which must match the routing that differs")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes")
    parser.add_argument("--json", help="write the changed windows and their draws here")
    parser.add_argument("draw", nargs="*", help="output folder of a drc draw on the ECO layout")
    args = parser.parse_args()

    if die_size(args.release) != die_size(args.eco):
        sys.exit("eco_windows: the two DEFs have different dies")
    columns, rows, xs, ys = tiles(*die_size(args.eco))
    changes, rerouted, new, rewired = find_changes(args)
    if not changes:
        sys.exit("eco_windows: the DEFs differ in nothing")
    print(f"nets rerouted {len(rerouted)}, new {len(new)}, together {len(rerouted) + len(new)}")
    if args.nets:
        listed, found = set(listed_nets(args.nets)), set(rerouted) | set(new)
        if listed != found:
            sys.exit(f"eco_windows: {args.nets} and the DEFs differ: not routed anew "
                     f"{' '.join(sorted(listed - found)) or '-'}, not listed {' '.join(sorted(found - listed)) or '-'}")
        print(f"the {len(listed)} nets of {args.nets} are the nets that differ")

    held = defaultdict(lambda: defaultdict(set))
    for kind, name, box in changes:
        for window in windows_of(box, xs, ys):
            held[window][kind].add(name)

    # Rewired cells name what a changed window holds, but mark none, because
    # their layout is unchanged.
    kinds = KINDS
    if args.metal_only:
        kinds = METAL_KINDS + ("rewired",)
        for name, box in rewired.items():
            for window in windows_of(box, xs, ys):
                if window in held:
                    held[window]["rewired"].add(name)

    checked = defaultdict(list)
    for folder in args.draw:
        name = os.path.basename(folder.rstrip("/"))
        for window in draw_windows(folder, xs, ys):
            checked[window].append(name)

    # WINDOW TABLE
    print(f"{len(held)} of {columns * rows} windows hold a change; {len(args.draw)} draws")
    print("window  x um          y um          " + "  ".join(f"{kind:>10}" for kind in kinds) + "  checked by")
    unchecked = []
    for window in sorted(held, key=lambda item: (item[1], item[0])):
        column, row = window
        counts = "  ".join(f"{len(held[window][kind]):>10}" for kind in kinds)
        draws = " ".join(checked[window]) or "-"
        print(f"{column:>2},{row:<2}   {xs[column]:6.2f}-{xs[column + 1]:6.2f} {ys[row]:6.2f}-{ys[row + 1]:6.2f}"
              f"  {counts}  {draws}")
        if not checked[window]:
            unchecked.append(window)

    if args.json:
        windows = []
        for column, row in sorted(held):
            holds = {kind: sorted(names) for kind, names in held[(column, row)].items() if names}
            windows.append({"column": column, "row": row, "holds": holds, "checked_by": checked[(column, row)]})
        with open(args.json, "w") as handle:
            json.dump({"window_um": [xs[1], ys[1]], "nets_rerouted": rerouted, "nets_new": new,
                       "windows": windows}, handle, indent=1)

    print(f"{len(held) - len(unchecked)} of {len(held)} changed windows checked")
    if unchecked:
        print("unchecked:", " ".join(f"{column},{row}" for column, row in unchecked))
        sys.exit(1)


if __name__ == "__main__":
    main()
