#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SRAM|SL|L|R)$")

# Physical-only cells carry no logic, so they are left out of the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SRAM|SL|L|R)$")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor", "assign",
                "defparam", "parameter", "localparam"}


class ParseError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(text):
    """Splits Verilog into statements at semicolons, keeping escaped identifiers whole."""
    current = []
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char == "\\":
            end = position
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[position:end])
            position = end
        elif char == ";":
            yield "".join(current).strip()
            current = []
            position += 1
        else:
            current.append(char)
            position += 1
    rest = "".join(current).strip()
    if rest:
        yield rest


def first_tokens(statement):
    match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(\s*\[[^\]]*\])?)?\s*(\()?",
                     statement, flags=re.S)
    return match


def read_verilog(path):
    """Returns {module: Counter of instantiated cell or module names}."""
    modules = {}
    module = None
    for statement in statements(strip_comments(path.read_text())):
        # endmodule has no semicolon and leads the next statement
        while True:
            head = re.match(r"\s*endmodule\b", statement)
            if not head:
                break
            if module is None:
                raise ParseError(f"{path}: endmodule outside a module")
            module = None
            statement = statement[head.end():]
        if not statement.strip():
            continue
        match = re.match(r"\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", statement)
        if match:
            if module is not None:
                raise ParseError(f"{path}: module {match.group(1)} inside module {module}")
            module = match.group(1)
            modules[module] = Counter()
            continue
        if module is None:
            if re.match(r"\s*`", statement):
                continue
            raise ParseError(f"{path}: unparsed text outside a module: {statement[:80]!r}")
        tokens = first_tokens(statement)
        if tokens is None:
            raise ParseError(f"{path}: unparsed statement in {module}: {statement[:80]!r}")
        keyword = tokens.group(1)
        if keyword in DECLARATIONS:
            continue
        if tokens.group(3) is None or tokens.group(5) is None:
            raise ParseError(f"{path}: unparsed statement in {module}: {statement[:80]!r}")
        modules[module][keyword] += 1
    if module is not None:
        raise ParseError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise ParseError(f"{path}: no module found")
    return modules


def flatten(modules, top):
    """Counts leaf cells below top, expanding modules that the file defines."""
    totals = Counter()
    stack = [(top, 1, (top,))]
    while stack:
        name, count, path = stack.pop()
        for child, number in modules[name].items():
            if child in modules:
                if child in path:
                    raise ParseError(f"module {child} instantiates itself")
                stack.append((child, count * number, path + (child,)))
            else:
                totals[child] += count * number
    return totals


def verilog_cells(path, top):
    modules = read_verilog(path)
    if top is None:
        children = {child for counts in modules.values() for child in counts}
        roots = [name for name in modules if name not in children]
        if len(roots) != 1:
            raise ParseError(f"{path}: cannot tell the top module among {', '.join(roots) or 'none'}; give --top")
        top = roots[0]
    elif top not in modules:
        raise ParseError(f"{path}: no module {top}")
    return top, flatten(modules, top)


def def_cells(path):
    design = None
    declared = None
    cells = Counter()
    found = 0
    in_components = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN" and len(words) >= 2:
            design = words[1]
        elif words[0] == "COMPONENTS":
            if len(words) < 2 or not words[1].isdigit():
                raise ParseError(f"{path}:{number}: unparsed COMPONENTS line")
            declared = int(words[1])
            in_components = True
        elif in_components and words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components and words[0] == "-":
            if len(words) < 3:
                raise ParseError(f"{path}:{number}: unparsed component line")
            cells[words[2]] += 1
            found += 1
        elif in_components and not words[0].startswith("+"):
            raise ParseError(f"{path}:{number}: unparsed line in COMPONENTS: {line.strip()[:80]!r}")
    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if in_components:
        raise ParseError(f"{path}: COMPONENTS section has no end")
    if found != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared} and lists {found}")
    return design or path.stem, cells


def main():
    parser = argparse.ArgumentParser(
        description="Counts the standard cells of a netlist or DEF by threshold-voltage flavour and holds SLVT to its share.")
    parser.add_argument("files", nargs="+", type=Path, help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--top", help="top module of a Verilog netlist (default: the one nothing instantiates)")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    parser.add_argument("--macro", action="append", default=["fakeram_256x128", "lpm_slice"],
                        help="instance master left out as a macro (repeatable)")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            if not path.is_file():
                raise ParseError(f"{path}: no such file")
            if path.suffix == ".def":
                design, cells = def_cells(path)
            elif path.suffix in (".v", ".sv"):
                design, cells = verilog_cells(path, args.top)
            else:
                raise ParseError(f"{path}: neither .v nor .def")
        except (ParseError, OSError, UnicodeDecodeError) as error:
            print(f"vt share: FAIL: {error}")
            failed = True
            continue

        counts = Counter()
        excluded = Counter()
        unknown = Counter()
        for master, number in cells.items():
            if master in args.macro:
                excluded[f"macro {master}"] += number
            elif PHYSICAL.match(master):
                excluded[f"physical {master.split('_')[0]}"] += number
            elif CELL_NAME.match(master):
                counts[FLAVOURS[CELL_NAME.match(master).group(1)]] += number
            else:
                unknown[master] += number

        print(f"vt share of {design} ({path})")
        if unknown:
            print(f"vt share: FAIL: cells of no known flavour: "
                  f"{', '.join(f'{name} ({number})' for name, number in sorted(unknown.items()))}")
            failed = True
            continue
        total = sum(counts.values())
        if total == 0:
            print("vt share: FAIL: no standard cells counted")
            failed = True
            continue
        for flavour in ("SLVT", "LVT", "RVT", "SRAM"):
            print(f"  {flavour:5s} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.2f}%")
        print(f"  total {total:8d}")
        for name, number in sorted(excluded.items()):
            print(f"  excluded {name}: {number}")
        share = 100.0 * counts["SLVT"] / total
        if share > args.max_slvt_pct:
            print(f"vt share: FAIL: SLVT is {share:.2f}% of cells, above {args.max_slvt_pct:g}%")
            failed = True
        else:
            print(f"vt share: PASS: SLVT is {share:.2f}% of cells, limit {args.max_slvt_pct:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
