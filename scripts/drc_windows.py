"""Which 10 um windows of the die each DRC draw of sign-off checked.

The report of a draw gives only how many windows it checked. Each window is
written to its own GDS in the draw's drc folder, holding every shape that
touches the window and a margin, whole, plus one tap cell. A window is found
as the tile of the die that the most shapes of the file touch.
"""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db
import numpy as np

MARGIN_UM = 0.6
WINDOW_UM = 10


def tiles(width, height):
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    xs, ys = np.linspace(0, width, columns + 1), np.linspace(0, height, rows + 1)
    return columns, rows, xs, ys


def die_size(def_file):
    units = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4 or numbers[0] or numbers[1]:
                    raise SystemExit(f"drc_windows: {def_file} has no rectangular die at the origin")
                return numbers[2] / units, numbers[3] / units
    raise SystemExit(f"drc_windows: {def_file} gives no die area")


def lef_sizes(lef_files, block_only=False):
    """Sizes (width, height in um) of the LEF macros, or of the blocks (CLASS BLOCK) alone.
    A SIZE counts only between a MACRO line and its END, so that of a SITE is never a cell's."""
    sizes, blocks = {}, set()
    for lef in lef_files:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
                elif words[:2] == ["CLASS", "BLOCK"] and name:
                    blocks.add(name)
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    if block_only:
        sizes = {name: size for name, size in sizes.items() if name in blocks}
    return sizes


def macro_boxes(def_file, lefs):
    """Placed boxes of the blocks (LEF CLASS BLOCK) whose LEF is given, in um."""
    sizes = lef_sizes(lefs, block_only=True)
    if not sizes:
        raise SystemExit("drc_windows: the macro LEFs give no block with a SIZE")
    boxes, units = [], None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif len(words) > 2 and words[0] == "-" and words[2] in sizes:
                at = words.index("(")
                x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                width, height = sizes[words[2]]
                if words[at + 4] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise SystemExit(f"drc_windows: {def_file} places none of the macros {sorted(sizes)}")
    return boxes


def macro_share(boxes, xs, ys, column, row):
    """Share of a window's area that the macros cover (they do not overlap)."""
    left, right, bottom, top = xs[column], xs[column + 1], ys[row], ys[row + 1]
    covered = sum(max(0.0, min(right, box[2]) - max(left, box[0])) * max(0.0, min(top, box[3]) - max(bottom, box[1]))
                  for box in boxes)
    return covered / ((right - left) * (top - bottom))


def shape_boxes(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise SystemExit(f"drc_windows: {path} holds no shapes")
    return np.array(boxes)


def find_window(boxes, xs, ys):
    best, best_count, second = None, -1, -1
    for column in range(len(xs) - 1):
        for row in range(len(ys) - 1):
            left, right = xs[column] - MARGIN_UM, xs[column + 1] + MARGIN_UM
            bottom, top = ys[row] - MARGIN_UM, ys[row + 1] + MARGIN_UM
            touching = np.count_nonzero((boxes[:, 0] <= right) & (boxes[:, 2] >= left)
                                        & (boxes[:, 1] <= top) & (boxes[:, 3] >= bottom))
            if touching > best_count:
                best, best_count, second = (column, row), touching, best_count
            elif touching > second:
                second = touching
    return best, best_count / len(boxes), second / len(boxes)


def draw_windows(folder, xs, ys):
    total = (len(xs) - 1) * (len(ys) - 1)
    if not os.path.isfile(os.path.join(folder, "report.json")):
        sys.exit(f"drc_windows: {folder} holds no report.json")
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    check = report["checks"].get("drc")
    if not check or check["status"] != "pass":
        sys.exit(f"drc_windows: {folder} holds no passing drc check")
    notes = " ".join(check.get("notes", []))
    stated = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
    if not stated or int(stated.group(2)) != total:
        sys.exit(f"drc_windows: {folder} does not state its windows out of {total}")
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                   key=lambda name: int(re.search(r"window(\d+)", name).group(1)))
    if len(files) != int(stated.group(1)):
        sys.exit(f"drc_windows: {folder} has {len(files)} window files for {stated.group(1)} windows")
    found = []
    for path in files:
        window, share, second = find_window(shape_boxes(path), xs, ys)
        # The tile must hold nearly every shape, and clearly more than any other.
        if share < 0.95 or second > 0.9 * share:
            sys.exit(f"drc_windows: {path} matches no single window ({share:.2f}, next {second:.2f})")
        found.append((int(window[0]), int(window[1])))
    if len(set(found)) != len(found):
        sys.exit(f"drc_windows: {folder} gives one window twice")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for its die")
    parser.add_argument("--json", help="write the windows of every draw here")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of a macro; the unchecked windows are then sorted by the share that macros cover")
    parser.add_argument("draw", nargs="+", help="output folder of a draw (--only drc --seed N)")
    args = parser.parse_args()

    columns, rows, xs, ys = tiles(*die_size(args.def_file))
    total = columns * rows
    seen, draws = {}, {}
    for folder in args.draw:
        found = draw_windows(folder, xs, ys)
        draws[os.path.basename(folder.rstrip("/"))] = found
        for window in found:
            seen[window] = seen.get(window, 0) + 1
        print(f"{folder}: {len(found)} windows, {len(seen)} of {total} checked so far")

    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in seen]
    print(f"{len(args.draw)} draws checked {len(seen)} of {total} windows ({100 * len(seen) / total:.1f}%)")
    for row in reversed(range(rows)):
        print("".join("#" if (column, row) in seen else "." for column in range(columns)))
    if missing:
        print("unchecked:", " ".join(f"({xs[c]:.1f},{ys[r]:.1f})" for c, r in missing))
    if missing and args.macro_lef:
        boxes = macro_boxes(args.def_file, args.macro_lef)
        shares = [macro_share(boxes, xs, ys, column, row) for column, row in missing]
        checked = [macro_share(boxes, xs, ys, column, row) for column, row in seen]
        for low, high in ((0.5, 1.01), (0.0, 0.5)):
            count = sum(low <= share < high for share in shares)
            print(f"unchecked windows with {100 * low:.0f}% to {min(100, 100 * high):.0f}% under macros: {count}")
        print(f"checked windows with half or more under macros: {sum(share >= 0.5 for share in checked)}")
        print("unchecked with less than half under macros:",
              " ".join(f"({xs[c]:.1f},{ys[r]:.1f})" for (c, r), share in zip(missing, shares) if share < 0.5))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"columns": columns, "rows": rows, "window_um": [xs[1], ys[1]], "draws": draws,
                       "checked": len(seen), "unchecked": missing}, handle, indent=1)


if __name__ == "__main__":
    main()
