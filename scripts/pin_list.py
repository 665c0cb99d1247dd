#!/usr/bin/env python3

import argparse
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import InputError  # noqa: E402
from compare_pins import LIST_COLUMNS, LIST_HEAD, SIDES, read_layout  # noqa: E402


def list_rows(layout):
    rows = [("die", layout["design"], "-", "-", "-", "-", *layout["die"])]
    rows += [("blockage", kind, "-", "-", "-", layer, *box) for kind, layer, box in layout["blockages"]]
    pins = sorted(layout["pins"].items(), key=lambda item: (SIDES.index(item[1]["side"]), item[1]["order"]))
    for name, pin in pins:
        for layer, box in pin["shapes"]:
            rows.append(("pin", name, pin["direction"], pin["side"], pin["order"], layer, *box))
    return rows


def main():
    parser = argparse.ArgumentParser(
        description="Writes the die, the blockages and every signal pin of a DEF as a tab-separated pin list "
                    "in nm, which compare_pins.py --list holds a later layout to. Exits 1 on an unreadable "
                    "DEF or one without signal pins.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--source", help="what the DEF is, for the list's first line (default: its path)")
    args = parser.parse_args()

    try:
        if not args.def_file.endswith(".def"):
            raise InputError(f"{args.def_file} is no DEF")
        layout = read_layout(args.def_file)
        if not layout["pins"]:
            raise InputError(f"{args.def_file} has no signal pins")
        digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    except (InputError, OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1

    # The direction of a DEF pin is optional, and the list needs one for every pin.
    undirected = sorted(name for name, pin in layout["pins"].items() if pin["direction"] is None)
    if undirected:
        print(f"ERROR {len(undirected)} pins of {args.def_file} have no direction, such as {undirected[0]}")
        return 1

    lines = [f"{LIST_HEAD}{args.source or args.def_file}; do not edit.",
             f"# DEF sha256 {digest}, design {layout['design']}, {len(layout['pins'])} signal pins, "
             f"{len(layout['blockages'])} blockages, coordinates in nm from the die origin",
             "# order: place along the edge, west to east on north and south, south to north on west and east",
             "\t".join(LIST_COLUMNS)]
    lines += ["\t".join(str(field) for field in row) for row in list_rows(layout)]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    sides = ", ".join(f"{side} {sum(pin['side'] == side for pin in layout['pins'].values())}" for side in SIDES)
    print(f"{args.output}: {layout['design']}, {len(layout['pins'])} pins ({sides}), "
          f"{len(layout['blockages'])} blockages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
