#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
           "FW": "MX90", "FE": "MY90"}
KEEP_OUT_LAYERS = ("M1", "M2", "M3", "M4", "M5")
SLICE_UTILISATION = {"base": 50.0, "narrow": 56.0}
PIN_LIMIT = 0.97


class InputError(Exception):
    pass


# LEF

def read_lef(paths):
    """Routing layers in order with their widths, via layers, and macros."""
    lef = {"layers": [], "widths": {}, "vias": {}, "macros": {}, "grid": None}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        lines = iter(text.splitlines())
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MANUFACTURINGGRID":
                lef["grid"] = float(words[1].rstrip(";"))
            elif words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                kind = None
                for inner in lines:
                    inner_words = inner.replace(";", " ").split()
                    if inner_words[:1] == ["TYPE"]:
                        kind = inner_words[1]
                    elif inner_words[:1] == ["WIDTH"] and kind == "ROUTING" and name not in lef["widths"]:
                        lef["widths"][name] = float(inner_words[1])
                    elif inner_words[:2] == ["END", name]:
                        break
                if kind == "ROUTING" and name not in lef["layers"]:
                    lef["layers"].append(name)
            elif words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                layers = set()
                for inner in lines:
                    inner_words = inner.replace(";", " ").split()
                    if inner_words[:1] == ["LAYER"]:
                        layers.add(inner_words[1])
                    elif inner_words[:2] == ["END", name]:
                        break
                lef["vias"][name] = layers
            elif words[0] == "PROPERTYDEFINITIONS":
                for inner in lines:
                    if inner.split()[:2] == ["END", "PROPERTYDEFINITIONS"]:
                        break
            elif words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                pin = None
                layer = None
                for inner in lines:
                    inner_words = inner.replace(";", " ").split()
                    if not inner_words:
                        continue
                    if inner_words[0] == "CLASS" and pin is None:
                        macro["class"] = " ".join(inner_words[1:])
                    elif inner_words[0] == "SIZE":
                        macro["size"] = (float(inner_words[1]), float(inner_words[3]))
                    elif inner_words[0] == "PIN":
                        pin = {"name": inner_words[1], "use": "SIGNAL", "shapes": []}
                    elif inner_words[0] == "USE" and pin is not None:
                        pin["use"] = inner_words[1]
                    elif inner_words[0] == "LAYER" and pin is not None:
                        layer = inner_words[1]
                    elif inner_words[0] == "RECT" and pin is not None and layer:
                        numbers = [float(value) for value in inner_words[1:] if value != "MASK"][-4:]
                        pin["shapes"].append((layer, tuple(numbers)))
                    elif inner_words[0] == "END" and pin is not None and inner_words[1:] == [pin["name"]]:
                        macro["pins"][pin["name"]] = pin
                        pin = None
                    elif inner_words[0] == "OBS":
                        pin = None
                    elif inner_words[:2] == ["END", name]:
                        break
                lef["macros"][name] = macro
    return lef


# DEF

def tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


def section(words, index, name):
    """Statements of a section, each a word list without its semicolon, and the index after its END."""
    items = []
    current = []
    index = words.index(";", index) + 1
    while index < len(words):
        word = words[index]
        if word == "END" and not current and index + 1 < len(words) and words[index + 1] == name:
            return items, index + 2
        if word == ";":
            items.append(current)
            current = []
        else:
            current.append(word)
        index += 1
    raise InputError(f"section {name} has no end")


def points(words):
    """(x, y) pairs in parentheses, '*' taking the previous value."""
    result = []
    index = 0
    last = (0, 0)
    while index < len(words):
        if words[index] == "(":
            x = words[index + 1]
            y = words[index + 2]
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            result.append(point)
            last = point
            index = words.index(")", index) + 1
        else:
            index += 1
    return result


def transform(rect, origin, orient):
    x0, y0, x1, y1 = rect
    ox, oy = origin
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            corners.append((x, y))
        elif orient == "S":
            corners.append((-x, -y))
        elif orient == "FN":
            corners.append((-x, y))
        elif orient == "FS":
            corners.append((x, -y))
        elif orient == "E":
            corners.append((y, -x))
        elif orient == "W":
            corners.append((-y, x))
        elif orient == "FE":
            corners.append((y, x))
        elif orient == "FW":
            corners.append((-y, -x))
        else:
            raise InputError(f"unknown orientation {orient}")
    xs = sorted(c[0] for c in corners)
    ys = sorted(c[1] for c in corners)
    return (xs[0] + ox, ys[0] + oy, xs[1] + ox, ys[1] + oy)


def wire_shapes(words, special):
    """Segments and vias of a routed net: (layer, width or None, p0, p1) and (via, point)."""
    segments = []
    vias = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(words) \
                and words[index + 1] not in ("(",):
            layer = words[index + 1]
            index += 2
            width = None
            if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index])
                index += 1
            last = None
            while index < len(words) and words[index] != "NEW":
                word = words[index]
                if word == "+":
                    if index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        index += 3
                        continue
                    break
                if word in ("(", "VIRTUAL"):
                    start = index + 1 if word == "VIRTUAL" else index
                    close = words.index(")", start)
                    values = words[start + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None and word == "(":
                        segments.append((layer, width, last, (x, y)))
                    last = (x, y)
                    index = close + 1
                elif word == "RECT":
                    index = words.index(")", index) + 1
                elif word == "MASK":
                    index += 2
                elif last is not None and not re.fullmatch(r"-?\d+", word):
                    vias.append((word, last))
                    index += 1
                else:
                    index += 1
            continue
        index += 1
    return segments, vias


def read_def(path):
    try:
        words = tokens(Path(path).read_text())
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    design = {"name": None, "units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "specialnets": [], "nets": [], "vias": {}}
    index = 0
    try:
        while index < len(words):
            word = words[index]
            if word == "DESIGN" and design["name"] is None:
                design["name"] = words[index + 1]
                index += 2
            elif word == "UNITS":
                design["units"] = int(words[index + 3])
                index += 4
            elif word == "DIEAREA":
                end = words.index(";", index)
                corners = points(words[index + 1:end])
                xs = [c[0] for c in corners]
                ys = [c[1] for c in corners]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
                index = end + 1
            elif word == "ROW":
                end = words.index(";", index)
                row = words[index + 1:end]
                count_x = int(row[row.index("DO") + 1]) if "DO" in row else 1
                step = int(row[row.index("STEP") + 1]) if "STEP" in row else 0
                design["rows"].append({"name": row[0], "site": row[1], "x": int(row[2]), "y": int(row[3]),
                                       "count": count_x, "step": step})
                index = end + 1
            elif word in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS") \
                    and index + 1 < len(words) and re.fullmatch(r"\d+", words[index + 1]):
                items, index = section(words, index, word)
                for item in items:
                    if not item or item[0] != "-":
                        continue
                    if word == "COMPONENTS":
                        status = next((w for w in item if w in ("PLACED", "FIXED", "FIRM", "COVER")), None)
                        where = None
                        orient = "N"
                        if status:
                            at = item.index(status)
                            where = (int(item[at + 2]), int(item[at + 3]))
                            orient = item[at + 5]
                        design["components"][item[1]] = {"master": item[2], "status": status,
                                                         "origin": where, "orient": orient}
                    elif word == "PINS":
                        design["pins"][item[1]] = parse_pin(item)
                    elif word == "BLOCKAGES":
                        kind = item[1]
                        layer = item[2] if kind == "LAYER" else None
                        for at, value in enumerate(item):
                            if value == "RECT":
                                (x0, y0), (x1, y1) = points(item[at + 1:at + 9])
                                design["blockages"].append((kind, layer, (min(x0, x1), min(y0, y1),
                                                                          max(x0, x1), max(y0, y1))))
                    elif word == "VIAS":
                        layers = set()
                        if "LAYERS" in item:
                            at = item.index("LAYERS")
                            layers.update(item[at + 1:at + 4])
                        for at, value in enumerate(item):
                            if value in ("RECT", "POLYGON"):
                                layers.add(item[at + 1])
                        design["vias"][item[1]] = layers
                    else:
                        segments, vias = wire_shapes(item, word == "SPECIALNETS")
                        use = item[item.index("USE") + 1] if "USE" in item else "SIGNAL"
                        design[word.lower()].append({"name": item[1], "use": use, "segments": segments,
                                                     "vias": vias})
            else:
                index += 1
    except (ValueError, IndexError) as error:
        raise InputError(f"cannot parse DEF {path} near word {index}: {error}")
    if design["name"] is None or design["units"] is None or design["die"] is None:
        raise InputError(f"DEF {path} lacks DESIGN, UNITS or DIEAREA")
    return design


def parse_pin(item):
    pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": [], "status": None}
    ports = []
    current = {"layers": [], "place": None}
    index = 2
    while index < len(item):
        word = item[index]
        if word == "+" and index + 1 < len(item):
            key = item[index + 1]
            if key == "NET":
                pin["net"] = item[index + 2]
            elif key == "DIRECTION":
                pin["direction"] = item[index + 2]
            elif key == "USE":
                pin["use"] = item[index + 2]
            elif key == "PORT":
                if current["layers"] or current["place"]:
                    ports.append(current)
                current = {"layers": [], "place": None}
            elif key == "LAYER":
                layer = item[index + 2]
                (x0, y0), (x1, y1) = points(item[index + 3:index + 3 + 20])[:2]
                current["layers"].append((layer, (x0, y0, x1, y1)))
            elif key in ("FIXED", "PLACED", "COVER"):
                (x, y), = points(item[index + 2:index + 6])
                current["place"] = ((x, y), item[index + 6])
                pin["status"] = key
        index += 1
    ports.append(current)
    for port in ports:
        if not port["place"]:
            continue
        origin, orient = port["place"]
        for layer, rect in port["layers"]:
            pin["shapes"].append((layer, transform(rect, origin, orient)))
    return pin


# SHAPES AND SETTINGS

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(box, bound):
    """The part of box inside bound, or None."""
    result = (max(box[0], bound[0]), max(box[1], bound[1]), min(box[2], bound[2]), min(box[3], bound[3]))
    return result if result[0] < result[2] and result[1] < result[3] else None


def union_area(boxes):
    """Exact area of a union of rectangles, summed over the grid that their edges make."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        spans = [box for box in boxes if box[0] <= x0 and x1 <= box[2]]
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[1] <= y0 and y1 <= box[3] for box in spans):
                area += (x1 - x0) * (y1 - y0)
    return area


def counts_as_cell(macro):
    """Standard cells that carry logic: fill, decap and tap cells are left out."""
    kind = macro["class"].split()
    return kind[:1] == ["CORE"] and not set(kind[1:]) & {"SPACER", "WELLTAP"}


def placed_cell_area(design, lef, units, region=None):
    area = 0
    for component in design["components"].values():
        macro = lef["macros"].get(component["master"])
        if macro is None:
            raise InputError(f"no LEF for master {component['master']}")
        if component["origin"] is None or not counts_as_cell(macro):
            continue
        box = component_box(component, lef, units)
        if region is None or box[3] <= region[3]:
            area += (box[2] - box[0]) * (box[3] - box[1])
    return area


def component_box(component, lef, units):
    macro = lef["macros"].get(component["master"])
    if macro is None:
        raise InputError(f"no LEF for master {component['master']}")
    width = round(macro["size"][0] * units)
    height = round(macro["size"][1] * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def side_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                 "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def make_settings(config, variant, names, overrides):
    rules = "".join(f"print-{name}:\n\t@echo '{name}=$({name})'\n" for name in names)
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as extra:
        extra.write(rules)
    try:
        run = subprocess.run(["make", "-s", "--no-print-directory", "-f", config, "-f", extra.name,
                              f"VARIANT={variant}", *overrides] + [f"print-{name}" for name in names],
                             capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"cannot read settings from {config}: {error}")
    finally:
        os.unlink(extra.name)
    if run.returncode != 0:
        raise InputError(f"cannot read settings from {config}: {run.stderr.strip()}")
    settings = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    return settings


class Report:
    def __init__(self):
        self.failures = []
        self.figures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def figure(self, name, value):
        self.figures.append((name, value))


def layer_index(lef, layer):
    if layer not in lef["layers"]:
        raise InputError(f"layer {layer} is not a routing layer of the LEF")
    return lef["layers"].index(layer)


# CHECKS FOR BOTH LEVELS

def check_layers(design, lef, settings, report):
    low = layer_index(lef, settings["MIN_ROUTING_LAYER"])
    high = layer_index(lef, settings["MAX_ROUTING_LAYER"])
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, _ in pin["shapes"]:
            report.check(layer_index(lef, layer) <= high, f"pin {name} on {layer}, above {settings['MAX_ROUTING_LAYER']}")
    wrong = {}
    for net in design["nets"]:
        for layer, _, _, _ in net["segments"]:
            position = layer_index(lef, layer)
            if position > high or (position < low and layer != lef["layers"][0]):
                wrong.setdefault(layer, []).append(net["name"])
    for layer, nets in wrong.items():
        report.failures.append(f"{len(nets)} signal nets routed on {layer}, outside "
                               f"{settings['MIN_ROUTING_LAYER']}-{settings['MAX_ROUTING_LAYER']}, such as {nets[0]}")
    report.figure("signal_layers", f"{settings['MIN_ROUTING_LAYER']}-{settings['MAX_ROUTING_LAYER']}")


def check_placed(design, report):
    unplaced = [name for name, component in design["components"].items() if component["origin"] is None]
    report.check(not unplaced, f"{len(unplaced)} instances are not placed, such as {unplaced[:3]}")
    report.check(len(design["components"]) > 0, "the DEF has no instances")


def check_macro_grid(design, macros, lef, report):
    if lef["grid"]:
        grid = round(lef["grid"] * design["units"])
        for name, component in macros.items():
            x, y = component["origin"]
            report.check(x % grid == 0 and y % grid == 0, f"macro {name} is off the manufacturing grid")
    rows = design["rows"]
    if not report.check(rows, "the DEF has no rows, so the placement grid is unknown"):
        return
    site = min(row["step"] for row in rows if row["step"] > 0)
    ys = sorted({row["y"] for row in rows})
    row_height = min(b - a for a, b in zip(ys, ys[1:]) if b > a) if len(ys) > 1 else None
    x0 = min(row["x"] for row in rows)
    y0 = ys[0]
    for name, component in macros.items():
        x, y = component["origin"]
        report.check(component["status"] in ("FIXED", "FIRM"), f"macro {name} is {component['status']}, not fixed")
        # SRAMs abut by their backs and are 16.72 um wide, which is no whole number of sites
        if component["master"] != "fakeram_256x128":
            report.check((x - x0) % site == 0, f"macro {name} x {x} is off the site grid ({site} from {x0})")
        if row_height:
            report.check((y - y0) % row_height == 0, f"macro {name} y {y} is off the row grid")


def check_pin_sides(design, rules, report):
    die = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            if pin["use"] not in ("POWER", "GROUND"):
                report.failures.append(f"pin {name} has no placed shape")
            continue
        box = pin["shapes"][0][1]
        side = side_of(box, die)
        sides[name] = (side, box)
        for pattern, wanted in rules:
            if re.match(pattern, name):
                report.check(side == wanted, f"pin {name} is on the {side} edge, not {wanted}")
                break
        else:
            report.failures.append(f"pin {name} has no side in the floorplan rules")
    return sides


# TOP

TOP_SIDES = [(r"key\d+_", "north"), (r"res\d+_", "south"), (r"(clk|rst_n)$", "south"),
             (r"(s_axi_|aclk$|aresetn$)", "west"), (r"(irq$|scan_)", "east")]


def check_top(design, lef, settings, variant, report):
    units = design["units"]
    die = design["die"]
    wanted_die = tuple(round(float(value) * units) for value in settings["DIE_AREA"].split())
    report.check(die == wanted_die, f"die {die} differs from DIE_AREA {wanted_die}")
    report.figure("die_um", f"{(die[2] - die[0]) / units:g} x {(die[3] - die[1]) / units:g}")

    slices = {}
    for name, component in design["components"].items():
        match = re.fullmatch(r"u_slice(\d+)", name)
        if match and component["master"] == "lpm_slice":
            slices[int(match.group(1))] = component
    if not report.check(sorted(slices) == list(range(8)), f"slices found: {sorted(slices)}, wanted 0 to 7"):
        return
    for index, component in slices.items():
        report.check(component["orient"] == "N", f"u_slice{index} is {ORIENTS.get(component['orient'])}, not R0")
    check_macro_grid(design, {f"u_slice{i}": c for i, c in slices.items()}, lef, report)

    boxes = {index: component_box(component, lef, units) for index, component in slices.items()}
    channel = round(float(settings["SLICE_CHANNEL"]) * units)
    row_channel = round(float(settings["ROW_CHANNEL"]) * units)
    for column in range(4):
        north, south = boxes[2 * column], boxes[2 * column + 1]
        report.check(north[0] == south[0], f"column {column}: slices {2 * column} and {2 * column + 1} "
                                          "are not aligned")
        gap = north[1] - south[3]
        report.check(0 < gap <= row_channel, f"column {column}: row channel {gap / units:g} um, wanted up to "
                                             f"{row_channel / units:g}")
        if column < 3:
            for index in (2 * column, 2 * column + 1):
                gap = boxes[index + 2][0] - boxes[index][2]
                report.check(0 < gap <= channel, f"channel east of u_slice{index} is {gap / units:g} um, wanted up "
                                                 f"to {channel / units:g}")
    widths = sorted({(box[0], box[2]) for box in boxes.values()})
    report.figure("column_channels_um", " ".join(f"{(b[0] - a[1]) / units:g}" for a, b in zip(widths, widths[1:])))
    report.figure("row_channel_um", f"{(boxes[0][1] - boxes[1][3]) / units:g}")

    # keep-out
    keep = tuple(round(float(value) * units) for value in settings["KEEPOUT_AREA"].split())
    report.figure("keep_out_pct", f"{100.0 * (keep[2] - keep[0]) * (keep[3] - keep[1]) / ((die[2] - die[0]) * (die[3] - die[1])):.2f}")
    for name, component in design["components"].items():
        if component["origin"] and overlaps(component_box(component, lef, units), keep):
            report.failures.append(f"instance {name} lies in the keep-out")
    for row in design["rows"]:
        site = row["step"] or 1
        box = (row["x"], row["y"], row["x"] + row["count"] * site, row["y"] + 1)
        report.check(not overlaps(box, keep), f"row {row['name']} crosses the keep-out")
    placement = [b for kind, _, b in design["blockages"] if kind == "PLACEMENT"]
    report.check(any(b[0] <= keep[0] and b[1] <= keep[1] and b[2] >= keep[2] and b[3] >= keep[3] for b in placement),
                 "no placement blockage covers the keep-out")
    for layer in KEEP_OUT_LAYERS:
        covered = any(kind == "LAYER" and name == layer and b[0] <= keep[0] and b[1] <= keep[1]
                      and b[2] >= keep[2] and b[3] >= keep[3] for kind, name, b in design["blockages"])
        report.check(covered, f"no {layer} routing blockage covers the keep-out")
    check_keep_out_wires(design, lef, keep, report)

    # pins
    sides = check_pin_sides(design, TOP_SIDES, report)
    base_width = round(float(settings["BASE_DIE_WIDTH"]) * units)
    limit = PIN_LIMIT * base_width
    for name, (side, box) in sides.items():
        if side in ("north", "south", "west"):
            report.check(box[2] <= limit, f"pin {name} ends at {box[2] / units:g} um, east of 97% of the base width")
        if side == "east":
            report.check(box[2] == die[2], f"east pin {name} is off the east edge")
    report.figure("pins", len(sides))

    # strip
    strip = (die[0], die[1], die[2], min(box[1] for box in boxes.values()))
    cell_area = placed_cell_area(design, lef, units, strip)
    free = (strip[2] - strip[0]) * (strip[3] - strip[1]) - (keep[2] - keep[0]) * (keep[3] - keep[1])
    report.figure("strip_utilisation_pct", f"{100.0 * cell_area / free:.1f}")


def check_keep_out_wires(design, lef, keep, report):
    units = design["units"]
    via_layers = dict(lef["vias"])
    via_layers.update(design["vias"])
    found = set()
    for kind in ("specialnets", "nets"):
        for net in design[kind]:
            for layer, width, p0, p1 in net["segments"]:
                if layer not in KEEP_OUT_LAYERS:
                    continue
                half = (width if width is not None else round(lef["widths"].get(layer, 0) * units)) // 2
                end = 0 if kind == "specialnets" else half
                x0, x1 = sorted((p0[0], p1[0]))
                y0, y1 = sorted((p0[1], p1[1]))
                if x0 == x1:
                    box = (x0 - half, y0 - end, x1 + half, y1 + end)
                else:
                    box = (x0 - end, y0 - half, x1 + end, y1 + half)
                if overlaps(box, keep):
                    found.add((net["name"], layer))
            for via, (x, y) in net["vias"]:
                layers = via_layers.get(via)
                if layers is None:
                    raise InputError(f"via {via} of net {net['name']} is defined nowhere")
                if keep[0] < x < keep[2] and keep[1] < y < keep[3] and layers & set(KEEP_OUT_LAYERS):
                    found.add((net["name"], via))
    for name, pin in design["pins"].items():
        for layer, box in pin["shapes"]:
            if layer in KEEP_OUT_LAYERS and overlaps(box, keep):
                found.add((name, layer))
    for name, layer in sorted(found)[:20]:
        report.failures.append(f"{layer} shape of {name} lies in the keep-out")
    if len(found) > 20:
        report.failures.append(f"and {len(found) - 20} more shapes in the keep-out")


# SLICE

SLICE_SIDES = [(r"key_", "north"), (r".*", "south")]
SRAM_ORIENTS = {"s1a": "FN", "s1b": "N", "s2a": "FN", "s2b": "N", "s3a": "FN", "s3b": "N",
                "bma": "FN", "bmb": "N", "res": "FN"}


def check_slice(design, lef, settings, variant, report):
    units = design["units"]
    die = design["die"]
    srams = {}
    for name, component in design["components"].items():
        match = re.search(r"u_sram_(s1a|s1b|s2a|s2b|s3a|s3b|bma|bmb|res)([./]|$)", name)
        macro = lef["macros"].get(component["master"])
        if macro and macro["class"].startswith("BLOCK"):
            if not report.check(match is not None, f"macro {name} has no table name"):
                continue
            srams[match.group(1)] = (name, component)
    if not report.check(sorted(srams) == sorted(SRAM_ORIENTS), f"SRAMs found: {sorted(srams)}"):
        return
    for tag, (name, component) in srams.items():
        report.check(component["orient"] == SRAM_ORIENTS[tag],
                     f"SRAM {tag} is {ORIENTS.get(component['orient'])}, not {ORIENTS[SRAM_ORIENTS[tag]]}")
    check_macro_grid(design, {name: component for name, component in srams.values()}, lef, report)

    boxes = {tag: component_box(component, lef, units) for tag, (name, component) in srams.items()}
    order = sorted(boxes, key=lambda tag: boxes[tag][0])
    report.check(order == list(SRAM_ORIENTS), f"SRAMs run {order} from west to east")
    channels = []
    for west, east in zip(order, order[1:]):
        gap = boxes[east][0] - boxes[west][2]
        facing = SRAM_ORIENTS[west] == "FN" and SRAM_ORIENTS[east] == "N"
        if facing:
            report.check(0 < gap <= round(12 * units), f"channel {west}-{east} is {gap / units:g} um")
            channels.append(gap / units)
        else:
            report.check(gap == 0, f"backs of {west} and {east} are {gap / units:g} um apart, not abutted")
    report.figure("sram_channels_um", " ".join(f"{gap:g}" for gap in channels))

    # Utilisation is cell area over the core less the union of the SRAMs grown by their halos. The union
    # counts the halos of abutting backs once, and clipping drops the part of a halo outside the core.
    halo = [round(float(value) * units) for value in settings["MACRO_PLACE_HALO"].split()]
    if len(halo) == 1:
        halo *= 2
    if len(halo) != 2:
        raise InputError(f"MACRO_PLACE_HALO is {settings['MACRO_PLACE_HALO']!r}, not 'x y' in um")
    core = tuple(round(float(value) * units) for value in settings["CORE_AREA"].split())
    if len(core) != 4:
        raise InputError(f"CORE_AREA is {settings['CORE_AREA']!r}, not four numbers")
    grown = [clip((box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1]), core)
             for box in boxes.values()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = union_area([box for box in grown if box])
    free = core_area - blocked
    cell_area = placed_cell_area(design, lef, units)
    report.figure("slice_core_area_um2", f"{core_area / units ** 2:.2f}")
    report.figure("slice_sram_halo_union_um2", f"{blocked / units ** 2:.2f}")
    report.figure("slice_free_area_um2", f"{free / units ** 2:.2f}")
    report.figure("slice_cell_area_um2", f"{cell_area / units ** 2:.2f}")
    if free <= 0:
        raise InputError(f"the SRAMs and halos leave no free area in the core {settings['CORE_AREA']}")
    utilisation = 100.0 * cell_area / free
    limit = SLICE_UTILISATION[variant]
    report.check(utilisation <= limit, f"slice utilisation {utilisation:.1f}% is above {limit:g}%")
    report.figure("slice_utilisation_pct", f"{utilisation:.1f}")
    check_pin_sides(design, SLICE_SIDES, report)


# The plan allows about 1,000 flip-flops in a slice chain, which we hold to within 2%. The top's chains
# are held to the slices' longest chain instead, so that the slices set the shift length.
SLICE_CHAIN_LIMIT = 1020
LATCH = re.compile(r"D[HL]Lx")


def read_chains(chain_file):
    """Instances of each chain in the map's order."""
    path = Path(chain_file)
    if not path.is_file():
        raise InputError(f"no chain map {chain_file}")
    chains = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("chain\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise InputError(f"unparsed line in {chain_file}: {line!r}")
        chains.setdefault(int(fields[0]), []).append(fields[2])
    if not chains:
        raise InputError(f"chain map {chain_file} holds no chain")
    return chains


def longest_slice_chain(chain_file):
    """Flip-flops in the slice's longest chain. The slice has no lockup latches, so every row counts."""
    return max(len(members) for members in read_chains(chain_file).values())


def check_chains(design, chain_file, settings, limit, report):
    chains = read_chains(chain_file)
    expected = {int(item.split(":")[0]) for item in settings["SCAN_CHAINS"].split()}
    report.check(set(chains) == expected, f"chains {sorted(chains)} differ from the settings' {sorted(expected)}")
    components = design["components"]
    flops = {name for name, component in components.items() if re.match(r"(SDF|DFF)", component["master"])}
    plain = sorted(name for name in flops if components[name]["master"].startswith("DFF"))
    report.check(not plain, f"{len(plain)} flip-flops have no scan twin, such as {plain[:3]}")
    chained = [name for members in chains.values() for name in members]
    report.check(len(chained) == len(set(chained)), "a flip-flop stands in two chain places")
    missing = sorted(flops - set(chained))
    report.check(not missing, f"{len(missing)} flip-flops are in no chain, such as {missing[:3]}")

    # A lockup latch where a chain changes clock has a row of its own and adds no shift cycle.
    for index, members in sorted(chains.items()):
        length = 0
        latches = 0
        for name in members:
            master = components[name]["master"] if name in components else None
            if name in flops:
                length += 1
            elif master and LATCH.match(master):
                latches += 1
            else:
                report.failures.append(f"chain {index} holds {name} ({master or 'not in the DEF'}), "
                                       "which is no scan flip-flop or latch")
        report.check(length <= limit, f"chain {index} holds {length} flip-flops, over {limit}")
        report.figure(f"chain_{index}_length", length)
        if latches:
            report.figure(f"chain_{index}_latches", latches)


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed DEF of lpm_slice or lpm_top to the floorplan targets, with the flow settings "
                    "read from the level's config.mk through make. Exits 1 on any failure or unreadable input.")
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--variant", default="base", choices=("base", "narrow"))
    parser.add_argument("--chains", help="chain map written when the chains were stitched")
    parser.add_argument("--slice-chains", help="the slice's chain map, whose longest chain bounds the top's; "
                        "by default the one in SLICE_RUN_DIR of the top's settings")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="flow variable for make, such as SLICE_LEF=FILE")
    args = parser.parse_args()

    report = Report()
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise InputError("FLOW_HOME is not set, so the platform's LEF files can't be found")
        platform = make_settings(args.config, args.variant, ["PLATFORM"], args.set)["PLATFORM"]
        platform_dir = Path(flow_home) / "platforms" / platform
        names = ["DESIGN_NAME", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "ADDITIONAL_LEFS",
                 "DIE_AREA", "CORE_AREA", "KEEPOUT_AREA", "SLICE_CHANNEL", "ROW_CHANNEL", "BASE_DIE_WIDTH", "SCAN_CHAINS",
                 "MACRO_PLACE_HALO", "SLICE_RUN_DIR"]
        settings = make_settings(args.config, args.variant, names, [f"PLATFORM_DIR={platform_dir}", *args.set])
        lef_dir = platform_dir / "lef"
        tech = sorted(lef_dir.glob("*tech*.lef"))
        cells = sorted(path for path in lef_dir.glob("*.lef") if path not in tech)
        if not tech:
            raise InputError(f"no technology LEF in {lef_dir}")
        lef = read_lef([*tech, *cells, *settings["ADDITIONAL_LEFS"].split()])
        design = read_def(args.def_file)
        if design["name"] != settings["DESIGN_NAME"]:
            raise InputError(f"DEF holds {design['name']}, the settings are for {settings['DESIGN_NAME']}")
        check_placed(design, report)
        if design["name"] == "lpm_top":
            check_top(design, lef, settings, args.variant, report)
        elif design["name"] == "lpm_slice":
            check_slice(design, lef, settings, args.variant, report)
        else:
            raise InputError(f"no floorplan rules for {design['name']}")
        check_layers(design, lef, settings, report)
        if args.chains:
            limit = SLICE_CHAIN_LIMIT
            source = "the plan's bound for a slice chain"
            if design["name"] == "lpm_top":
                slice_chains = args.slice_chains
                if not slice_chains:
                    if not settings["SLICE_RUN_DIR"]:
                        raise InputError("no slice chain map: give --slice-chains or set SLICE_RUN_DIR")
                    slice_chains = str(Path(settings["SLICE_RUN_DIR"]) / "scan_chains.tsv")
                limit = longest_slice_chain(slice_chains)
                source = f"the longest chain of {slice_chains}"
            report.figure("chain_limit", f"{limit} ({source})")
            check_chains(design, args.chains, settings, limit, report)
    except InputError as error:
        print(f"ERROR {error}")
        return 1

    for name, value in report.figures:
        print(f"FIGURE {name} {value}")
    for failure in report.failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if report.failures else 'PASS'} {design['name']} {args.variant}: "
          f"{len(report.failures)} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
