"""Picture of the ECO layout: new cells, spares and the sites of removed cells."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

from drc_windows import die_size, tiles
from eco_windows import cell_box, cell_report, cell_sizes, components, def_units

MARKER_UM = 2.0
HOLLOW, SOLID, HATCHED = 1, 0, 7

# Later entries are drawn on top. Removed sites are hollow, so a new cell
# placed on one still shows.
STYLES = [
    ("GRID", 0xc8c8c8, HOLLOW, 1),
    ("MACROS", 0x707070, HATCHED, 1),
    ("DIE", 0x000000, HOLLOW, 2),
    ("SPARE", 0x1f4fd0, SOLID, 1),
    ("FUNCTIONAL", 0xe01818, SOLID, 1),
    ("REMOVED", 0x000000, HOLLOW, 2),
]


def marker(box):
    left, bottom, right, top = box
    x, y = (left + right) / 2, (bottom + top) / 2
    half_width = max(right - left, MARKER_UM) / 2
    half_height = max(top - bottom, MARKER_UM) / 2
    return db.DBox(x - half_width, y - half_height, x + half_width, y + half_height)


def released_places(path, names):
    places = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in names:
                places[words[0]] = (words[4], int(words[1]), int(words[2]), words[3])
    missing = set(names) - set(places)
    if missing:
        raise SystemExit(f"eco_picture: {path} lacks {len(missing)} removed cells, such as {sorted(missing)[0]}")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO layout")
    parser.add_argument("--cells", required=True, help="the ECO's report of cells added and removed")
    parser.add_argument("--released", required=True, help="every released cell with its place")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    units = def_units(args.def_file)
    sizes = cell_sizes(args.lef)
    placed = components(args.def_file)
    added, removed = cell_report(args.cells)
    width, height = die_size(args.def_file)

    layout = db.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(db.LayerInfo(index, 0, name)) for index, (name, *_) in enumerate(STYLES)}

    # OUTLINE, GRID AND MACROS
    top.shapes(layers["DIE"]).insert(db.DBox(0, 0, width, height))
    columns, rows, xs, ys = tiles(width, height)
    for column in range(columns):
        for row in range(rows):
            top.shapes(layers["GRID"]).insert(db.DBox(xs[column], ys[row], xs[column + 1], ys[row + 1]))
    macros = [place for place in placed.values() if place[0].startswith("fakeram")]
    if not macros:
        raise SystemExit("eco_picture: no SRAM macro in the DEF")
    for place in macros:
        top.shapes(layers["MACROS"]).insert(db.DBox(*cell_box(place, sizes, units)))

    # ECO CELLS
    counts = {"FUNCTIONAL": 0, "SPARE": 0, "REMOVED": 0}
    for name in added:
        if name not in placed:
            raise SystemExit(f"eco_picture: added cell {name} is not in the DEF")
        kind = "SPARE" if name.startswith("spare_") else "FUNCTIONAL"
        top.shapes(layers[kind]).insert(marker(cell_box(placed[name], sizes, units)))
        counts[kind] += 1
    for place in released_places(args.released, removed).values():
        top.shapes(layers["REMOVED"]).insert(marker(cell_box(place, sizes, units)))
        counts["REMOVED"] += 1
    print(", ".join(f"{count} {kind.lower()}" for kind, count in counts.items()))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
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

    view.zoom_box(db.DBox(0, 0, width, height).enlarged(1.0, 1.0))
    view.save_image(args.out, args.width, round(args.width * (height + 2) / (width + 2)))
    if not os.path.getsize(args.out):
        raise SystemExit("eco_picture: no picture written")


if __name__ == "__main__":
    main()
