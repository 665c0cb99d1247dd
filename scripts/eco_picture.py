#!/usr/bin/env python3
"""Draws the cells of a window of a DEF, with the cells named in an ECO's cell list in colour."""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import InputError, component_box, read_def, read_lef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("cells", help="tab-separated list whose first column names the new cells")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--centre", required=True, help="cell at the centre of the window")
    parser.add_argument("--window", type=float, default=60.0, help="width of the window in um")
    parser.add_argument("--width", type=int, default=1200, help="width of the picture in pixels")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file)
    except InputError as error:
        print(f"ERROR {error}")
        return 1
    units = design["units"]
    new = {line.split("\t")[0] for line in Path(args.cells).read_text().splitlines()[1:] if line}
    components = design["components"]
    missing = sorted(name for name in new if name not in components)
    if missing or args.centre not in components:
        print(f"ERROR cells not in {args.def_file}: {(missing + [args.centre])[:5]}")
        return 1

    # WINDOW
    x0, y0, x1, y1 = component_box(components[args.centre], lef, units)
    half = args.window * units / 2
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    window = (cx - half, cy - half / 2, cx + half, cy + half / 2)

    # CELLS
    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("window")
    old_layer = layout.layer(1, 0)
    new_layer = layout.layer(2, 0)
    block_layer = layout.layer(3, 0)
    shown = 0
    for name, component in components.items():
        macro = lef["macros"].get(component["master"])
        if macro is None or component.get("origin") is None:
            continue
        box = component_box(component, lef, units)
        if box[2] < window[0] or box[0] > window[2] or box[3] < window[1] or box[1] > window[3]:
            continue
        if name in new:
            layer = new_layer
            shown += 1
        elif macro.get("class", "").startswith("BLOCK"):
            layer = block_layer
        elif component["master"].startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        else:
            layer = old_layer
        top.shapes(layer).insert(kdb.Box(*[round(value) for value in box]))

    # PICTURE
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    for layer, fill, frame in ((1, 0xb0b0b0, 0x808080), (3, 0xd8e8f8, 0x6080a0), (2, 0xe02020, 0x800000)):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = kdb.DBox(*[value / units for value in window])
    height = round(args.width * (window[3] - window[1]) / (window[2] - window[0]))
    view.zoom_box(box)
    view.save_image_with_options(args.png, args.width, height, 0, 0, 0, box, False)
    print(f"eco picture: {shown} new cells in the window of {args.window:g} um around {args.centre}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
