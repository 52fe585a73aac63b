"""Small picture of the routed layout: macros, supply grid and signal routing."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

from drc_windows import lef_sizes

SIGNAL_COLORS = {
    "M2": 0xc6d4e6, "M3": 0xb9dcc4, "M4": 0xf0c8a8,
    "M5": 0xc04ac0, "M6": 0xe8c36a, "M7": 0x1f9fbf,
}
GRID_COLOR = 0x606060
MACRO_COLOR = 0x000000


# Signal wires and supply wires go to layers of their own, so the grid can
# be drawn apart from the routing. Standard cells give only their outlines.
def read_layout(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.routing_suffix = ".WIRE"
    config.special_routing_suffix = ".SPNET"
    config.routing_datatype = 0
    config.special_routing_datatype = 1
    for flag in ("placement_blockages", "obstructions", "pins", "lef_pins", "labels",
                 "lef_labels", "via_geometry", "blockages"):
        setattr(config, f"produce_{flag}", False)
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def add_layer(view, layout, name, color, pattern, frame_width=0):
    index = layout.find_layer(db.LayerInfo(name))
    if index is None:
        raise SystemExit(f"the layout has no layer {name}")
    info = layout.get_info(index)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    props.width = frame_width
    view.insert_layer(view.end_layers(), props)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=720)
    args = parser.parse_args()

    layout = read_layout(args.def_file, args.lef)
    top = layout.top_cell()

    # MACROS
    # The SRAMs' LEF gives only their size, so each is drawn as a block.
    sizes = lef_sizes(args.lef, block_only=True)
    macros = layout.layer(db.LayerInfo(235, 9, "MACROS"))
    count = 0
    for inst in top.each_inst():
        if inst.cell.name in sizes and sizes[inst.cell.name]:
            width, height = sizes[inst.cell.name]
            box = db.DBox(0, 0, width, height).transformed(inst.dcplx_trans)
            top.shapes(macros).insert(box)
            count += 1
    if count == 0:
        raise SystemExit("no macro found")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()

    # DRAWING ORDER
    # Layers added later are drawn on top: signal routing from M2 up, the
    # M5 to M7 supply straps, and the macros, hatched so that the wires
    # over them still show. The M8 and M9 straps cover the core at a 1.04 um
    # pitch and would hide everything at this size, so they are left out.
    for name in SIGNAL_COLORS:
        add_layer(view, layout, f"{name}.WIRE", SIGNAL_COLORS[name], 0)
    for name in ("M5", "M6", "M7"):
        add_layer(view, layout, f"{name}.SPNET", GRID_COLOR, 0)
    add_layer(view, layout, "MACROS", MACRO_COLOR, 7, frame_width=3)

    die = top.dbbox()
    view.zoom_box(die.enlarged(1.0, 1.0))
    height = round(args.width * (die.height() + 2) / (die.width() + 2))
    view.save_image(args.out, args.width, height)
    if not os.path.getsize(args.out):
        raise SystemExit("no picture written")


if __name__ == "__main__":
    main()
