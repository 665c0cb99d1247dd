#!/usr/bin/env python3

import argparse
import re
import shlex
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

from hold_buffers import leaf_instances, read_instances
from vt_share import ParseError

ASSIGNMENT = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?DONT_USE_CELLS\s*(?::=|::=|\?=|\+=|=)(.*)$")
SCAN_FLOP = re.compile(r"^SDFHx(\d+)_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")

# The final netlists are written without physical-only cells, so one found there means the wrong file was read.
# A netlist written from a saved step keeps the tap cells, which --allow-physical lists apart.
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*$")


def dont_use_list(path):
    """The glob patterns of the one DONT_USE_CELLS assignment in a make file."""
    lines = path.read_text().replace("\\\n", " ").splitlines()
    values = [match.group(1) for match in map(ASSIGNMENT.match, lines) if match]
    if len(values) != 1:
        raise ParseError(f"{path}: {len(values)} assignments of DONT_USE_CELLS, expected one")
    value = values[0].split("#", 1)[0]
    if "$" in value:
        raise ParseError(f"{path}: DONT_USE_CELLS refers to make variables: {value.strip()}")
    patterns = shlex.split(value)
    if not patterns:
        raise ParseError(f"{path}: DONT_USE_CELLS is empty")
    return patterns


def synthesized_masters(path):
    """{instance path: set of masters} of the synthesized netlist."""
    masters = defaultdict(set)
    for master, name in leaf_instances(path, read_instances(path)):
        masters[name].add(master)
    return masters


def swap_record(path):
    """{instance: scan master} of the scan swap's record."""
    record = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] == "instance":
            if fields[:1] == ["instance"]:
                continue
            raise ParseError(f"{path} line {number}: {line!r} is not instance, flip-flop and scan flip-flop")
        # The layout database escapes the brackets of a bus bit in a name; the netlist does not.
        record[fields[0].replace("\\[", "[").replace("\\]", "]")] = fields[2]
    if not record:
        raise ParseError(f"{path} records no swap")
    return record


def allowed_by_name(master, name, synthesized, swapped=None):
    """The reason a listed cell stands in the netlist on purpose, or None."""
    before = synthesized.get(name, set())
    scan = SCAN_FLOP.match(master)
    if scan and swapped is not None:
        return "scan swap, by its record" if swapped.get(name) == master else None
    if scan:
        flop = f"DFFHQNx{scan.group(1)}_ASAP7_75t_{scan.group(2)}"
        if before == {flop}:
            return f"scan swap of {flop}"
        return None
    if CLOCK_GATE.match(master) and before == {master}:
        return "clock gate of the synthesized netlist"
    return None


def main():
    parser = argparse.ArgumentParser(description="Finds cells of the flow's list of cells not to use in a netlist.")
    parser.add_argument("netlist", type=Path, help="placed or final Verilog netlist")
    parser.add_argument("--config", type=Path, required=True, help="level's flow settings with DONT_USE_CELLS")
    parser.add_argument("--synth", type=Path, required=True, help="synthesized netlist of the same level")
    parser.add_argument("--label", default=None, help="name of the design in the output")
    parser.add_argument("--swap-record", type=Path, default=None,
                        help="the scan swap's record of the flip-flops it placed; without it, the synthesized netlist's")
    parser.add_argument("--allow-physical", action="store_true",
                        help="list fill, tap and decap cells apart instead of failing on them")
    args = parser.parse_args()
    label = args.label or str(args.netlist)

    try:
        for path in (args.netlist, args.config, args.synth):
            if not path.is_file():
                raise ParseError(f"{path}: no such file")
        patterns = dont_use_list(args.config)
        synthesized = synthesized_masters(args.synth)
        swapped = swap_record(args.swap_record) if args.swap_record else None
        leaves = list(leaf_instances(args.netlist, read_instances(args.netlist)))
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"dont use: FAIL: {label}: {error}")
        return 2
    if not synthesized:
        print(f"dont use: FAIL: {label}: {args.synth} has no instances")
        return 2
    if not leaves:
        print(f"dont use: FAIL: {label}: {args.netlist} has no instances")
        return 2

    violations = Counter()
    examples = defaultdict(list)
    allowed = Counter()
    physical = Counter()
    for master, name in leaves:
        if PHYSICAL.match(master):
            physical[master] += 1
            continue
        if not any(fnmatchcase(master, pattern) for pattern in patterns):
            continue
        reason = allowed_by_name(master, name, synthesized, swapped)
        if reason:
            allowed[(master, reason)] += 1
        else:
            violations[master] += 1
            examples[master].append(name)

    print(f"cells not to use in {label} ({args.netlist})")
    print(f"  list of {args.config}: {' '.join(patterns)}")
    print(f"  synthesized netlist: {args.synth}")
    if args.swap_record:
        print(f"  scan swap record: {args.swap_record}")
    for (master, reason), number in sorted(allowed.items()):
        print(f"  allowed by name {master:24s} {number:7d}  {reason}")
    for master, number in sorted(violations.items()):
        names = ", ".join(examples[master][:3]) + (", ..." if number > 3 else "")
        print(f"  violation       {master:24s} {number:7d}  {names}")
    for master, number in sorted(physical.items()):
        note = "listed apart, not judged" if args.allow_physical else "not expected in this netlist"
        print(f"  physical-only   {master:24s} {number:7d}  {note}")

    total = sum(violations.values())
    failures = []
    if total:
        failures.append(f"{total} instances of {len(violations)} listed masters")
    if physical and not args.allow_physical:
        failures.append(f"{sum(physical.values())} physical-only cells")
    summary = f"{sum(allowed.values())} allowed by name of {len(leaves)} instances"
    if physical and args.allow_physical:
        summary += f", {sum(physical.values())} physical-only cells listed apart"
    if failures:
        print(f"dont use: FAIL: {label}: {', '.join(failures)} ({summary})")
        return 1
    print(f"dont use: PASS: {label}: no listed cell outside the exceptions ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
