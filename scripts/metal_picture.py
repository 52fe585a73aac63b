"""Picture of the metal-only change: used spares and the routing of the changed nets."""

import argparse
import os
import re
from types import SimpleNamespace

import klayout.db as db
import klayout.lay as lay

from drc_windows import die_size, tiles
from eco_picture import HATCHED, HOLLOW, SOLID
from eco_windows import (cell_box, cell_sizes, components, connections, def_units, find_changes, listed_nets,
                         net_statements, routing, windows_of)

MARKER_UM = 2.0
WIRE_HALF_WIDTH_UM = 0.05
VIA_HALF_UM = 0.06
INSET_SCALE = 2.5
INSET_GAP_UM = 6.0
LABEL_UM = 4.0

# Later entries are drawn on top.
STYLES = [
    ("CHANGED_WINDOW", 0xfff2b0, SOLID, 1),
    ("GRID", 0xc8c8c8, HOLLOW, 1),
    ("MACROS", 0x707070, HATCHED, 1),
    ("DIE", 0x000000, HOLLOW, 2),
    ("SPARE", 0x8fa8e8, HOLLOW, 1),
    ("WIRE", 0xe01818, SOLID, 2),
    ("USED_SPARE", 0x1f4fd0, SOLID, 1),
    ("ZOOM", 0x000000, HOLLOW, 1),
    ("LABEL", 0x000000, HOLLOW, 1),
]

# Areas drawn again beside the die, as (label, left, bottom, right, top) in um
INSETS = [
    ("result group", 176.0, 25.0, 190.0, 60.0),
    ("AHB group", 166.0, 6.0, 176.0, 21.0),
]


def marker(box, size):
    left, bottom, right, top = box
    x, y = (left + right) / 2, (bottom + top) / 2
    half_width, half_height = max(right - left, size) / 2, max(top - bottom, size) / 2
    return db.DBox(x - half_width, y - half_height, x + half_width, y + half_height)


def input_pins(lef_files):
    pins, macro, pin = {}, None, None
    for lef in lef_files:
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    pins[macro] = set()
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "INPUT"] and macro and pin:
                    pins[macro].add(pin)
                elif words[:1] == ["END"] and len(words) > 1 and words[1] in (pin, macro):
                    pin = None
    return pins


# A spare is used when one of its inputs left its group's tie net.
def spares(placed, statements, inputs):
    groups = sorted((match.group(1) for match in map(re.compile(r"spare_(.+)_low$").match, statements) if match),
                    key=len, reverse=True)
    if not groups:
        raise SystemExit("metal_picture: the DEF has no spare tie net")
    net_of = {}
    for name, statement in statements.items():
        for cell, pin in connections(statement):
            if cell.startswith("spare_"):
                net_of[(cell, pin)] = name

    used, unused = [], []
    for name, place in placed.items():
        if not name.startswith("spare_") or name.endswith("_tie"):
            continue
        group = next((group for group in groups if name.startswith(f"spare_{group}_")), None)
        if group is None:
            raise SystemExit(f"metal_picture: spare {name} belongs to no group")
        pins = inputs.get(place[0])
        if not pins:
            raise SystemExit(f"metal_picture: no LEF gives the inputs of {place[0]}")
        tied = all(net_of.get((name, pin)) == f"spare_{group}_low" for pin in pins)
        (unused if tied else used).append(name)
    return sorted(used), sorted(unused)


def element_boxes(element, units):
    _, points, extras = element
    boxes = []
    for start, end in zip(points, points[1:]):
        boxes.append(db.DBox(min(start[0], end[0]) / units, min(start[1], end[1]) / units,
                             max(start[0], end[0]) / units, max(start[1], end[1]) / units)
                     .enlarged(WIRE_HALF_WIDTH_UM, WIRE_HALF_WIDTH_UM))
    for extra in extras:
        if extra[0] == "VIA":
            x, y = points[-1][0] / units, points[-1][1] / units
            boxes.append(db.DBox(x - VIA_HALF_UM, y - VIA_HALF_UM, x + VIA_HALF_UM, y + VIA_HALF_UM))
        elif extra[0] == "RECT":
            x, y = points[0][0], points[0][1]
            boxes.append(db.DBox((x + extra[1]) / units, (y + extra[2]) / units,
                                 (x + extra[3]) / units, (y + extra[4]) / units))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the metal-only layout")
    parser.add_argument("--release", required=True, help="DEF of the layout it changes, for the changed windows")
    parser.add_argument("--nets", required=True, help="the stage's list of changed nets")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    units = def_units(args.def_file)
    sizes = cell_sizes(args.lef)
    placed = components(args.def_file)
    statements = net_statements(args.def_file)
    width, height = die_size(args.def_file)
    columns, rows, xs, ys = tiles(width, height)

    layout = db.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell("metal")
    layers = {name: layout.layer(db.LayerInfo(index, 0, name)) for index, (name, *_) in enumerate(STYLES)}
    shapes = {name: [] for name in layers}

    # OUTLINE, GRID AND MACROS
    shapes["DIE"].append(db.DBox(0, 0, width, height))
    for column in range(columns):
        for row in range(rows):
            shapes["GRID"].append(db.DBox(xs[column], ys[row], xs[column + 1], ys[row + 1]))
    macros = [place for place in placed.values() if place[0].startswith("fakeram")]
    if not macros:
        raise SystemExit("metal_picture: no SRAM macro in the DEF")
    for place in macros:
        shapes["MACROS"].append(db.DBox(*cell_box(place, sizes, units)))

    # CHANGED WINDOWS
    changes, *_ = find_changes(SimpleNamespace(release=args.release, eco=args.def_file, lef=args.lef,
                                               metal_only=True, cells=None))
    changed = {window for _, _, box in changes for window in windows_of(box, xs, ys)}
    for column, row in changed:
        shapes["CHANGED_WINDOW"].append(db.DBox(xs[column], ys[row], xs[column + 1], ys[row + 1]))

    # SPARES
    used, unused = spares(placed, statements, input_pins(args.lef))
    cells = {"SPARE": [cell_box(placed[name], sizes, units) for name in unused],
             "USED_SPARE": [cell_box(placed[name], sizes, units) for name in used]}
    for name, boxes in cells.items():
        shapes[name] = [marker(box, MARKER_UM) for box in boxes]

    # CHANGED WIRES
    elements = 0
    for name in listed_nets(args.nets):
        if name not in statements:
            raise SystemExit(f"metal_picture: changed net {name} is not in the DEF")
        for element in routing(statements[name]):
            shapes["WIRE"].extend(element_boxes(element, units))
            elements += 1
    if not elements:
        raise SystemExit("metal_picture: the changed nets have no routing")
    print(f"{len(used)} spares used ({' '.join(used)}), {len(unused)} unused, "
          f"{elements} routing elements on {len(listed_nets(args.nets))} nets, {len(changed)} changed windows")

    for name, boxes in shapes.items():
        for box in boxes:
            top.shapes(layers[name]).insert(box)

    # ZOOM INSETS
    # Each area is copied, clipped and enlarged to the east of the die, and
    # framed in both places.
    left, top_edge = width + INSET_GAP_UM, height - LABEL_UM
    for label, *area in INSETS:
        region = db.DBox(*area)
        inset_height = region.height() * INSET_SCALE
        bottom = top_edge - inset_height
        move = db.DCplxTrans(INSET_SCALE, 0, False, left - region.left * INSET_SCALE,
                             bottom - region.bottom * INSET_SCALE)
        for name in ("CHANGED_WINDOW", "GRID", "MACROS", "SPARE", "WIRE", "USED_SPARE"):
            boxes = shapes[name]
            if name in cells:
                boxes = [marker(box, MARKER_UM / INSET_SCALE) for box in cells[name]]
            for box in boxes:
                clipped = box & region
                if not clipped.empty() and clipped.area() > 0:
                    top.shapes(layers[name]).insert(move * clipped)
        top.shapes(layers["ZOOM"]).insert(region)
        top.shapes(layers["ZOOM"]).insert(move * region)
        top.shapes(layers["LABEL"]).insert(db.DText(f"{label}, x{INSET_SCALE:g}",
                                                    db.DTrans(left, top_edge + 1.0)))
        top_edge = bottom - INSET_GAP_UM - LABEL_UM
    right = left + max(area[2] - area[0] for _, *area in INSETS) * INSET_SCALE

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "1.5")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for index, (name, color, pattern, frame_width) in enumerate(STYLES):
        props = lay.LayerPropertiesNode()
        props.source = f"{index}/0@1"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = pattern
        props.width = frame_width
        view.insert_layer(view.end_layers(), props)

    picture = db.DBox(0, min(0, top_edge + LABEL_UM), right, height).enlarged(1.0, 1.0)
    view.zoom_box(picture)
    view.save_image(args.out, args.width, round(args.width * picture.height() / picture.width()))
    if not os.path.getsize(args.out):
        raise SystemExit("metal_picture: no picture written")


if __name__ == "__main__":
    main()
