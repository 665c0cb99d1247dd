#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as kdb


def lef_size(path, macro):
    """SIZE of one macro of a LEF, in micrometres."""
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                match = re.match(r"SIZE\s+(\S+)\s+BY\s+(\S+)", line.strip())
                if not match:
                    raise ValueError(f"{path}: unparsed SIZE line: {line.strip()}")
                return float(match.group(1)), float(match.group(2))
            elif inside and words[:2] == ["END", macro]:
                break
    raise ValueError(f"{path}: no SIZE of macro {macro}")


def main():
    parser = argparse.ArgumentParser(
        description="Reads a hand-off GDS and checks its one top cell, its outline against the LEF abstract, and "
                    "that the named cells are placed in it, with layout of their own where asked. Exits 1 on any "
                    "failure.")
    parser.add_argument("gds")
    parser.add_argument("cell")
    parser.add_argument("--lef", help="LEF abstract whose SIZE the top cell's outline must match")
    parser.add_argument("--contains", nargs="*", default=[], help="cells that must be placed under the top cell")
    parser.add_argument("--drawn", nargs="*", default=[], help="cells among those that must hold shapes")
    parser.add_argument("--match", nargs="*", default=[], metavar="CELL=LEF",
                        help="cells whose layout must fill the outline of that LEF abstract, as handed off")
    args = parser.parse_args()

    failures = []
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"handoff: FAIL {args.gds}: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.cell]:
        failures.append(f"top cells {tops}, not [{args.cell}]")
        top = layout.cell(args.cell)
    else:
        top = layout.top_cell()
    if top is None:
        print(f"handoff: FAIL {args.gds}: no cell {args.cell}")
        return 1

    box = top.dbbox()
    if args.lef:
        try:
            width, height = lef_size(args.lef, args.cell)
        except (OSError, ValueError) as error:
            print(f"handoff: FAIL {error}")
            return 1
        # Shapes may stand on the edge but never beyond it, and the layout must reach every edge.
        if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
            failures.append(f"layout {box} reaches beyond the LEF outline {width} x {height}")
        if box.width() < width - 1 or box.height() < height - 1:
            failures.append(f"layout {box} is smaller than the LEF outline {width} x {height}")

    for name in sorted(set(args.drawn) - set(args.contains)):
        failures.append(f"--drawn names {name}, which --contains does not")
    for name in args.contains:
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
        elif name in args.drawn and cell.bbox().empty():
            failures.append(f"cell {name} holds no shapes")
        elif not top.is_top() or name not in {layout.cell(index).name for index in top.called_cells()}:
            failures.append(f"cell {name} is not placed under {args.cell}")

    # A block's layout inside the parent must be the block that is handed off beside it.
    for item in args.match:
        name, _, lef = item.partition("=")
        cell = layout.cell(name)
        try:
            width, height = lef_size(lef, name)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        if cell is None:
            failures.append(f"no cell {name}")
        elif abs(cell.dbbox().width() - width) > 0.001 or abs(cell.dbbox().height() - height) > 0.001:
            failures.append(f"cell {name} is {cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um, "
                            f"and its abstract {lef} {width} x {height} um")

    for failure in failures:
        print(f"handoff: FAIL {args.gds}: {failure}")
    if failures:
        return 1
    print(f"handoff: {args.gds}: top cell {args.cell}, {box.width():.3f} x {box.height():.3f} um, "
          f"{len(top.called_cells())} cells below it{', holding ' + ', '.join(args.contains) if args.contains else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
