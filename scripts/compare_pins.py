#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import InputError, read_def, read_lef, side_of  # noqa: E402

FIXED_SIDES = ("north", "south", "west")


def signal_pins(path):
    """Die box and {pin: (side, sorted shapes)} of a DEF or a one-macro LEF, in nanometres."""
    if path.endswith(".def"):
        design = read_def(path)
        scale = 1000 / design["units"]
        die = tuple(round(value * scale) for value in design["die"])
        pins = {}
        for name, pin in design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            shapes = sorted((layer, tuple(round(value * scale) for value in box)) for layer, box in pin["shapes"])
            pins[name] = shapes
    elif path.endswith(".lef"):
        macros = read_lef([path])["macros"]
        if len(macros) != 1:
            raise InputError(f"{path} holds {len(macros)} macros, not one")
        macro = next(iter(macros.values()))
        die = (0, 0, round(macro["size"][0] * 1000), round(macro["size"][1] * 1000))
        pins = {}
        for name, pin in macro["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            pins[name] = sorted((layer, tuple(round(value * 1000) for value in box)) for layer, box in pin["shapes"])
    else:
        raise InputError(f"{path} is neither DEF nor LEF")
    result = {}
    for name, shapes in pins.items():
        if not shapes:
            raise InputError(f"pin {name} of {path} has no shape")
        box = (min(s[1][0] for s in shapes), min(s[1][1] for s in shapes),
               max(s[1][2] for s in shapes), max(s[1][3] for s in shapes))
        result[name] = (side_of(box, die), shapes)
    return die, result


def describe(shapes):
    return "; ".join(f"{layer} ({box[0] / 1000:.3f} {box[1] / 1000:.3f}) ({box[2] / 1000:.3f} {box[3] / 1000:.3f})"
                     for layer, box in shapes)


def centre(shapes):
    left = min(box[0] for _, box in shapes)
    bottom = min(box[1] for _, box in shapes)
    right = max(box[2] for _, box in shapes)
    top = max(box[3] for _, box in shapes)
    return (left + right) / 2000, (bottom + top) / 2000


def microns(value):
    return f"{value / 1000:g}"


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(
        description="Compares the pins of the base and narrow revisions, both DEF or both LEF. North, south and "
                    "west pins must keep their layer and coordinates, east pins their edge, the die its west, "
                    "south and north edges, and no pin may be missing. Exits 1 on any difference or unreadable "
                    "file.")
    parser.add_argument("base")
    parser.add_argument("narrow")
    parser.add_argument("--report", help="reStructuredText report to write, pass or fail")
    parser.add_argument("--releases", nargs=2, metavar=("OLD", "NEW"),
                        help="compare two releases of one revision instead: every pin keeps its layer and "
                             "coordinates and the die is the same")
    args = parser.parse_args()
    fixed_sides = ("north", "south", "west", "east") if args.releases else FIXED_SIDES
    first, second = args.releases or ("base", "narrow")
    base_path, narrow_path = args.base, args.narrow
    try:
        base_die, base = signal_pins(base_path)
        narrow_die, narrow = signal_pins(narrow_path)
    except (InputError, ValueError) as error:
        print(f"ERROR {error}")
        return 1
    if not base:
        print(f"ERROR {base_path} has no signal pins")
        return 1

    failures = []
    if args.releases and narrow_die != base_die:
        failures.append(f"the die {narrow_die} of {second} differs from {base_die} of {first}")
    if (narrow_die[0], narrow_die[1], narrow_die[3]) != (base_die[0], base_die[1], base_die[3]):
        failures.append(f"the {second} die {narrow_die} does not keep the west, south and north edges {base_die} "
                        f"of {first}")
    for name in sorted(set(base) - set(narrow)):
        failures.append(f"{name} is missing in {second}")
    for name in sorted(set(narrow) - set(base)):
        failures.append(f"{name} is missing in {first}")
    counts = {side: 0 for side in ("north", "south", "west", "east")}
    same = {side: 0 for side in counts}
    east_moves = []
    for name in sorted(set(base) & set(narrow)):
        side, shapes = base[name]
        narrow_side, narrow_shapes = narrow[name]
        counts[side] += 1
        if side in fixed_sides or narrow_side in fixed_sides:
            if shapes != narrow_shapes:
                failures.append(f"{name} ({side}) moved: {first} {describe(shapes)}, {second} {describe(narrow_shapes)}")
            else:
                same[side] += 1
        elif narrow_side != side:
            failures.append(f"{name} moved from the {side} to the {narrow_side} edge")
        else:
            same[side] += shapes == narrow_shapes
            east_moves.append((name, centre(shapes), centre(narrow_shapes), shapes[0][0], narrow_shapes[0][0]))

    lines = [f"{first} {base_path}: die ({microns(base_die[0])} {microns(base_die[1])}) to "
             f"({microns(base_die[2])} {microns(base_die[3])}) um, {len(base)} pins",
             f"{second} {narrow_path}: die ({microns(narrow_die[0])} {microns(narrow_die[1])}) to "
             f"({microns(narrow_die[2])} {microns(narrow_die[3])}) um, {len(narrow)} pins"]
    for side, count in counts.items():
        rule = "same layer and coordinates" if side in fixed_sides else "same edge"
        lines.append(f"{side}: {count} pins, {same[side]} with the same layer and coordinates ({rule})")
    for name, (x, y), (narrow_x, narrow_y), layer, narrow_layer in east_moves:
        lines.append(f"east {name}: ({x:.3f} {y:.3f}) {layer} to ({narrow_x:.3f} {narrow_y:.3f}) {narrow_layer}, "
                     f"moved {narrow_x - x:+.3f} {narrow_y - y:+.3f} um")
    for failure in failures[:50]:
        lines.append(f"FAIL {failure}")
    if len(failures) > 50:
        lines.append(f"FAIL and {len(failures) - 50} more")
    verdict = f"{'FAIL' if failures else 'PASS'} {len(failures)} differences"
    lines.append(verdict)
    print("\n".join(lines))

    if args.report:
        title = f"Pin comparison of lpm_top, {first} and {second}"
        text = [title, "=" * len(title), "",
                f"``{base_path}`` ({first}) against ``{narrow_path}`` ({second}), written by compare_pins.py.", "",
                f"Result: {verdict}.", ""]
        text += rst_table(["layout", "die (um)", "pins"],
                          [[first, f"({microns(base_die[0])} {microns(base_die[1])}) to "
                            f"({microns(base_die[2])} {microns(base_die[3])})", str(len(base))],
                           [second, f"({microns(narrow_die[0])} {microns(narrow_die[1])}) to "
                            f"({microns(narrow_die[2])} {microns(narrow_die[3])})", str(len(narrow))]])
        text += rst_table(["edge", "pins", "same layer and coordinates", "rule"],
                          [[side, str(count), str(same[side]),
                            "unchanged" if side in fixed_sides else "on the east edge"]
                           for side, count in counts.items()])
        if east_moves:
            text += ["East pins, centre in um:", ""]
            text += rst_table(["pin", first, second, "moved"],
                              [[f"``{name}``", f"{x:.3f} {y:.3f} ({layer})", f"{nx:.3f} {ny:.3f} ({nlayer})",
                                f"{nx - x:+.3f} {ny - y:+.3f}"]
                               for name, (x, y), (nx, ny), layer, nlayer in east_moves])
        if failures:
            text += ["Differences:", ""] + [f"- {failure}" for failure in failures] + [""]
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(text))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
