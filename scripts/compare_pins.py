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


def main():
    parser = argparse.ArgumentParser(
        description="Compares the pins of the base and narrow revisions, both DEF or both LEF. North, south and "
                    "west pins must keep their layer and coordinates, east pins their edge, and no pin may be "
                    "missing. Exits 1 on any difference or unreadable file.")
    parser.add_argument("base")
    parser.add_argument("narrow")
    args = parser.parse_args()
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
    for name in sorted(set(base) - set(narrow)):
        failures.append(f"{name} is missing in the narrow revision")
    for name in sorted(set(narrow) - set(base)):
        failures.append(f"{name} is missing in the base revision")
    counts = {side: 0 for side in ("north", "south", "west", "east")}
    for name in sorted(set(base) & set(narrow)):
        side, shapes = base[name]
        narrow_side, narrow_shapes = narrow[name]
        counts[side] += 1
        if side in FIXED_SIDES or narrow_side in FIXED_SIDES:
            if shapes != narrow_shapes:
                failures.append(f"{name} ({side}) moved: base {describe(shapes)}, narrow {describe(narrow_shapes)}")
        elif narrow_side != side:
            failures.append(f"{name} moved from the {side} to the {narrow_side} edge")

    print(f"base {base_path}: die {base_die[2] / 1000:g} x {base_die[3] / 1000:g} um, {len(base)} pins")
    print(f"narrow {narrow_path}: die {narrow_die[2] / 1000:g} x {narrow_die[3] / 1000:g} um, {len(narrow)} pins")
    print("| side | pins | rule |")
    print("|---|---|---|")
    for side, count in counts.items():
        print(f"| {side} | {count} | {'same layer and coordinates' if side in FIXED_SIDES else 'same edge'} |")
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL and {len(failures) - 50} more")
    print(f"{'FAIL' if failures else 'PASS'} {len(failures)} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
