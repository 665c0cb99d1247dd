#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from vt_share import DECLARATIONS, ParseError, first_tokens, statements, strip_comments

# The router's hold repair names every cell it inserts hold<N>.
HOLD_NAME = re.compile(r"^hold[0-9]+$")


def identifier(name):
    """An escaped identifier names the same object as the plain one, so the backslash is dropped."""
    return name[1:] if name.startswith("\\") else name


def read_instances(path):
    """Returns {module: [(master, instance), ...]} of a structural Verilog netlist."""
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
            module = identifier(match.group(1))
            modules[module] = []
            continue
        if module is None:
            if re.match(r"\s*`", statement):
                continue
            raise ParseError(f"{path}: unparsed text outside a module: {statement[:80]!r}")
        tokens = first_tokens(statement)
        if tokens is None:
            raise ParseError(f"{path}: unparsed statement in {module}: {statement[:80]!r}")
        if tokens.group(1) in DECLARATIONS:
            continue
        if tokens.group(3) is None or tokens.group(5) is None:
            raise ParseError(f"{path}: unparsed statement in {module}: {statement[:80]!r}")
        modules[module].append((identifier(tokens.group(1)), identifier(tokens.group(3))))
    if module is not None:
        raise ParseError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise ParseError(f"{path}: no module found")
    return modules


def top_module(path, modules):
    children = {master for instances in modules.values() for master, _ in instances}
    roots = [name for name in modules if name not in children]
    if len(roots) != 1:
        raise ParseError(f"{path}: cannot tell the top module among {', '.join(roots) or 'none'}")
    return roots[0]


def leaf_instances(path, modules):
    """Yields (master, instance path) of every leaf below the top, expanding the modules that the file defines."""
    top = top_module(path, modules)
    stack = [(top, "", (top,))]
    while stack:
        name, prefix, parents = stack.pop()
        for master, instance in modules[name]:
            if master in modules:
                if master in parents:
                    raise ParseError(f"{path}: module {master} instantiates itself")
                stack.append((master, f"{prefix}{instance}/", parents + (master,)))
            else:
                yield master, prefix + instance


def main():
    parser = argparse.ArgumentParser(description="Counts the cells that hold repair inserted in a netlist.")
    parser.add_argument("netlist", type=Path, help="final Verilog netlist")
    parser.add_argument("--max", type=int, required=True, help="largest count that passes")
    parser.add_argument("--label", default=None, help="name of the design in the output")
    args = parser.parse_args()
    label = args.label or str(args.netlist)

    try:
        if not args.netlist.is_file():
            raise ParseError(f"{args.netlist}: no such file")
        modules = read_instances(args.netlist)
        leaves = list(leaf_instances(args.netlist, modules))
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"hold buffers: FAIL: {label}: {error}")
        return 2
    if not leaves:
        print(f"hold buffers: FAIL: {label}: {args.netlist} has no instances")
        return 2

    masters = Counter(master for master, name in leaves if HOLD_NAME.match(name.rsplit("/", 1)[-1]))
    count = sum(masters.values())
    print(f"hold buffers of {label} ({args.netlist})")
    for master, number in sorted(masters.items()):
        print(f"  {master:24s} {number:7d}")
    print(f"  {'total':24s} {count:7d} of {len(leaves)} instances ({100.0 * count / len(leaves):.1f}%)")
    if count > args.max:
        print(f"hold buffers: FAIL: {label}: {count} cells named hold<N>, bound {args.max}")
        return 1
    print(f"hold buffers: PASS: {label}: {count} cells named hold<N>, bound {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
