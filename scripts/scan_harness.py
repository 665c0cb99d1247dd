#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from vt_share import ParseError, statements, strip_comments

MARGIN = 64  # edges beyond the longest chain, so that every flip-flop holds a pattern bit
SNAPSHOTS = 16  # last edges of the first pass after which every flip-flop is read
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL")  # lockup latch, transparent while its clock is low


def verilog_name(name):
    return name if IDENTIFIER.match(name) else f"\\{name} "


def unescape(name):
    """Turns a database name (u_a.b\\[3\\]) into the netlist's (u_a.b[3])."""
    return re.sub(r"\\(.)", r"\1", name)


def read_netlists(paths):
    """Returns {module: {"ports": [(direction, name, width)], "instances": {name: master}}}."""
    modules = {}
    for path in paths:
        if not path.is_file():
            raise ParseError(f"{path}: no such file")
        module = None
        for statement in statements(strip_comments(path.read_text())):
            while True:
                head = re.match(r"\s*endmodule\b", statement)
                if not head:
                    break
                module = None
                statement = statement[head.end():]
            match = re.match(r"\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", statement)
            if match:
                module = {"ports": [], "instances": {}}
                modules[match.group(1).lstrip("\\")] = module
                continue
            if module is None:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$",
                             statement, flags=re.S)
            if match:
                width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                for name in match.group(5).split(","):
                    module["ports"].append((match.group(1), name.strip().lstrip("\\"), width))
                continue
            match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                             statement, flags=re.S)
            if match and match.group(1) not in ("assign", "wire", "reg", "supply0", "supply1", "tri"):
                module["instances"][match.group(2).lstrip("\\")] = match.group(1).lstrip("\\")
    return modules


def read_map(path):
    """Returns {chain: [(instance, inverted)]} in shift order."""
    if not path.is_file():
        raise ParseError(f"{path}: no such chain map")
    chains = {}
    header = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == ["chain", "position", "instance", "inverted"]:
            header = True
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("0", "1"):
            raise ParseError(f"{path}:{number}: unparsed line {line[:80]!r}")
        chain, position = int(fields[0]), int(fields[1])
        flops = chains.setdefault(chain, [])
        if position != len(flops) + 1:
            raise ParseError(f"{path}:{number}: chain {chain} has position {position} after {len(flops)}")
        flops.append((unescape(fields[2]), int(fields[3])))
    if not header:
        raise ParseError(f"{path}: no header line (chain, position, instance, inverted)")
    if not chains:
        raise ParseError(f"{path}: no chains")
    return chains


def read_chain_clocks(path):
    """Reads SCAN_CHAINS from a flow configuration: {index: [clock, ...]}, the clocks in shift order."""
    if not path.is_file():
        raise ParseError(f"{path}: no such flow configuration")
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?SCAN_CHAINS\s*[:?]?=\s*(.*)$", line)
        if match:
            clocks = {}
            for word in match.group(1).split():
                index, _, names = word.partition(":")
                if not index.isdigit() or not all(names.split("+")):
                    raise ParseError(f"{path}: SCAN_CHAINS entry {word!r} is not INDEX:CLOCK[+CLOCK]")
                clocks[int(index)] = names.split("+")
            return clocks
    raise ParseError(f"{path}: no SCAN_CHAINS setting")


def split_chain(index, rows, clocks, instances, source, module):
    """Parts a chain's map rows into flip-flops [(instance, inverted)] and lockup latches
    [(flip-flops before it, instance, inverted)], one latch at each change of clock."""
    flops = []
    latches = []
    for instance, inverted in rows:
        master = instances.get(instance)
        if master is None:
            raise ParseError(f"{source}: {instance} (chain {index}) is not in the netlist of {module}")
        if LATCH.match(master):
            if not flops or (latches and latches[-1][0] == len(flops)):
                raise ParseError(f"{source}: lockup latch {instance} of chain {index} does not follow a flip-flop")
            if inverted != 1 - flops[-1][1]:
                raise ParseError(f"{source}: lockup latch {instance} of chain {index} is marked inverted = {inverted}, "
                                 f"the flip-flop before it {flops[-1][1]}")
            latches.append((len(flops), instance, inverted))
        elif FLOP.match(master):
            flops.append((instance, inverted))
        else:
            raise ParseError(f"{source}: {instance} (chain {index}) is a {master}, neither a scan flip-flop nor a latch")
    if not flops or (latches and latches[-1][0] == len(flops)):
        raise ParseError(f"{source}: chain {index} does not end on a flip-flop")
    if len(latches) != len(clocks) - 1:
        raise ParseError(f"{source}: chain {index} has {len(latches)} lockup latches and the clocks {'+'.join(clocks)}")
    return {"clocks": clocks, "flops": flops, "latches": latches, "source": source}


def label(chain, instance):
    return (chain["path"].strip().lstrip("\\") + instance).replace("\\", "\\\\").replace('"', '\\"')


def main():
    parser = argparse.ArgumentParser(
        description="Writes a shift-mode testbench that flushes a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--level", required=True, help="top module of the level")
    parser.add_argument("--netlist", type=Path, action="append", required=True,
                        help="stitched netlist of the level, then those of its hardened blocks")
    parser.add_argument("--map", type=Path, required=True, help="the level's scan_chains.tsv")
    parser.add_argument("--config", type=Path, required=True, help="the level's flow configuration (SCAN_CHAINS)")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE:FIRST:CLOCK=MAP",
                        help="a hardened block whose chain k is the level's chain FIRST+k, shifted by CLOCK")
    parser.add_argument("--out", type=Path, required=True, help="harness file to write")
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlist)
        if args.level not in modules:
            raise ParseError(f"no module {args.level} in {', '.join(map(str, args.netlist))}")
        level = modules[args.level]

        # CHAINS OF THE LEVEL
        clocks_by_chain = read_chain_clocks(args.config)
        own_chains = read_map(args.map)
        if set(own_chains) != set(clocks_by_chain):
            raise ParseError(f"{args.map} has chains {sorted(own_chains)}, "
                             f"{args.config} sets SCAN_CHAINS for {sorted(clocks_by_chain)}")
        chains = {}
        for index, rows in own_chains.items():
            chains[index] = split_chain(index, rows, clocks_by_chain[index], level["instances"], args.map, args.level)
            chains[index]["path"] = ""

        # CHAINS OF HARDENED BLOCKS
        for block in args.block:
            match = re.match(r"^([^:=]+):(\d+):(\w+)=(.+)$", block)
            if not match:
                raise ParseError(f"--block {block!r} is not INSTANCE:FIRST:CLOCK=MAP")
            instance, first, clock, map_path = match.group(1), int(match.group(2)), match.group(3), Path(match.group(4))
            master = level["instances"].get(instance)
            if master is None:
                raise ParseError(f"no instance {instance} in {args.level}")
            if master not in modules:
                raise ParseError(f"no netlist given for {master} ({instance})")
            for block_index, rows in read_map(map_path).items():
                index = first + block_index
                if index in chains:
                    raise ParseError(f"chain {index} comes from both {chains[index]['source']} and {map_path}")
                chains[index] = split_chain(index, rows, [clock], modules[master]["instances"], map_path, master)
                chains[index]["path"] = verilog_name(instance) + "."

        # PORTS
        ports = {name: (direction, width) for direction, name, width in level["ports"]}
        for name in ("scan_en", "scan_in", "scan_out"):
            if name not in ports:
                raise ParseError(f"{args.level} has no port {name}")
        count = ports["scan_in"][1]
        if ports["scan_out"][1] != count:
            raise ParseError(f"scan_in has {count} bits and scan_out {ports['scan_out'][1]}")
        if sorted(chains) != list(range(count)):
            missing = sorted(set(range(count)) - set(chains))
            extra = sorted(set(chains) - set(range(count)))
            raise ParseError(f"scan_in has {count} bits; chains missing {missing}, beyond the ports {extra}")
        clocks = sorted({clock for chain in chains.values() for clock in chain["clocks"]})
        for clock in clocks:
            if ports.get(clock, ("", 0)) != ("input", 1):
                raise ParseError(f"chain clock {clock} is not a one-bit input of {args.level}")
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"scan harness: FAIL: {error}")
        return 1

    lengths = [len(chains[index]["flops"]) for index in range(count)]
    out_inverted = [1 - chains[index]["flops"][-1][1] for index in range(count)]
    clock_mask = [sum(1 << clocks.index(clock) for clock in chains[index]["clocks"]) for index in range(count)]
    out_clock = [clocks.index(chains[index]["clocks"][-1]) for index in range(count)]
    latch_count = [len(chains[index]["latches"]) for index in range(count)]
    chain_clocks = [" then ".join(chains[index]["clocks"]) for index in range(count)]
    edges = max(lengths) + MARGIN
    clock_names = ", ".join(f'"{clock}"' for clock in clocks)
    chain_clock_names = ", ".join(f'"{name}"' for name in chain_clocks)

    lines = [f"// Generated by scripts/scan_harness.py from {', '.join(sorted({str(c['source']) for c in chains.values()}))}",
             "`timescale 1ns/1ps",
             "module scan_harness;",
             f"  localparam int CHAINS = {count};",
             f"  localparam int CLOCKS = {len(clocks)};",
             f"  localparam int EDGES = {edges};",
             f"  localparam int SNAPSHOTS = {SNAPSHOTS};",
             f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
             f"  localparam bit OUT_INVERTED [CHAINS] = '{{{', '.join(map(str, out_inverted))}}};",
             f"  localparam int CLOCK_MASK [CHAINS] = '{{{', '.join(map(str, clock_mask))}}};",
             f"  localparam int OUT_CLOCK [CHAINS] = '{{{', '.join(map(str, out_clock))}}};",
             f"  localparam int LATCHES [CHAINS] = '{{{', '.join(map(str, latch_count))}}};",
             f"  localparam string CLOCK_NAME [CLOCKS] = '{{{clock_names}}};",
             f"  localparam string CHAIN_CLOCKS [CHAINS] = '{{{chain_clock_names}}};",
             ""]
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    lines += ["  logic [CHAINS-1:0] scan_in = '0;",
              "  wire [CHAINS-1:0] scan_out;",
              "  int first_known [CHAINS];",
              "  int errors [CHAINS];",
              "  int flop_errors;",
              "",
              "  // DESIGN",
              "  // Every other input is held at 0, and scan_en at 1 for the whole run.",
              f"  {args.level} dut ("]
    connections = []
    for direction, name, width in level["ports"]:
        if name in ("scan_in", "scan_out") or name in clocks:
            value = name
        elif name == "scan_en":
            value = "1'b1"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{verilog_name(name)}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );",
              "",
              "  function automatic bit pattern(int pass, int chain, int index);",
              "    int unsigned x;",
              "    x = (pass * 32'd1000003 + chain * 32'd7919 + index + 1) * 32'h9E3779B1;",
              "    x = x ^ (x >> 15);",
              "    x = x * 32'h85EBCA77;",
              "    x = x ^ (x >> 13);",
              "    return x[7];",
              "  endfunction",
              "",
              "  // One edge of the running clocks, with scan_in set a quarter period ahead. The clocks in late rise",
              "  // and fall 1 ns after the others, as a capturing tree later than the launching one would.",
              "  task automatic shift(input bit [CLOCKS-1:0] run, input bit [CLOCKS-1:0] late);",
              "    #2.5;"]
    for number, clock in enumerate(clocks):
        lines.append(f"    if (!late[{number}]) {clock} = run[{number}];")
    lines.append("    #1;")
    for number, clock in enumerate(clocks):
        lines.append(f"    if (late[{number}]) {clock} = run[{number}];")
    lines.append("    #4;")
    for number, clock in enumerate(clocks):
        lines.append(f"    if (!late[{number}]) {clock} = 1'b0;")
    lines.append("    #1;")
    for number, clock in enumerate(clocks):
        lines.append(f"    if (late[{number}]) {clock} = 1'b0;")
    lines += ["    #1.5;",
              "  endtask",
              "",
              "  // A chain whose clocks all run must give scan_in back after exactly LENGTH edges, and one whose last",
              "  // clock stops must hold. A chain of several clocks with only some running is not judged at scan_out.",
              "  task automatic shift_pass(input int pass, input bit [CLOCKS-1:0] run, input bit [CLOCKS-1:0] late,",
              "                            input int count, input string clocks);",
              "    logic [CHAINS-1:0] held;",
              "    logic expected;",
              "    held = scan_out;",
              "    for (int k = 1; k <= count; k++) begin",
              "      for (int i = 0; i < CHAINS; i++)",
              "        scan_in[i] = pattern(pass, i, k - 1);",
              "      shift(run, late);",
              "      if (pass == 0 && k > count - SNAPSHOTS)",
              "        check_contents(k);",
              "      for (int i = 0; i < CHAINS; i++) begin",
              "        if ((run & CLOCK_MASK[i]) == CLOCK_MASK[i]) begin",
              "          if (pass == 0 && first_known[i] == 0 && !$isunknown(scan_out[i]))",
              "            first_known[i] = k;",
              "          if (k >= LENGTH[i]) begin",
              "            expected = pattern(pass, i, k - LENGTH[i]) ^ OUT_INVERTED[i];",
              "            if (scan_out[i] !== expected) begin",
              "              if (errors[i] == 0)",
              "                $error(\"scan chain %0d: scan_out is %b after edge %0d with %s, %b expected\",",
              "                       i, scan_out[i], k, clocks, expected);",
              "              errors[i]++;",
              "            end",
              "          end",
              "        end else if (!run[OUT_CLOCK[i]] && scan_out[i] !== held[i]) begin",
              "          if (errors[i] == 0)",
              "            $error(\"scan chain %0d (clock %s) moved with %s\", i, CHAIN_CLOCKS[i], clocks);",
              "          errors[i]++;",
              "        end",
              "      end",
              "    end",
              "  endtask",
              "",
              "  // After edge k of pass 0, the flip-flop at position p holds the bit of edge k-p+1, and QN its complement.",
              "  // Reading them after several edges finds two swapped entries of the map whatever their bits.",
              "  task automatic check_flop(input int k, input int chain, input int position, input bit inverted,",
              "                            input logic qn, input string name);",
              "    logic expected;",
              "    expected = ~(pattern(0, chain, k - position) ^ inverted);",
              "    if (qn !== expected) begin",
              "      if (flop_errors < 20)",
              "        $error(\"scan chain %0d position %0d (%s): QN is %b after edge %0d, %b expected\",",
              "               chain, position, name, qn, k, expected);",
              "      flop_errors++;",
              "    end",
              "  endtask",
              "",
              "  // A lockup latch after flip-flop p is open while the clocks are low, so it shows that flip-flop's QN.",
              "  task automatic check_latch(input int k, input int chain, input int position, input bit inverted,",
              "                             input logic q, input string name);",
              "    logic expected;",
              "    expected = pattern(0, chain, k - position) ^ inverted;",
              "    if (q !== expected) begin",
              "      if (flop_errors < 20)",
              "        $error(\"scan chain %0d lockup latch after flip-flop %0d (%s): Q is %b after edge %0d, %b expected\",",
              "               chain, position, name, q, k, expected);",
              "      flop_errors++;",
              "    end",
              "  endtask",
              "",
              "  task automatic check_contents(input int k);"]
    for index in range(count):
        chain = chains[index]
        for position, (instance, inverted) in enumerate(chain["flops"], 1):
            reference = f"dut.{chain['path']}{verilog_name(instance)}.QN"
            lines.append(f"    check_flop(k, {index}, {position}, {inverted}, {reference}, \"{label(chain, instance)}\");")
        for after, instance, inverted in chain["latches"]:
            reference = f"dut.{chain['path']}{verilog_name(instance)}.Q"
            lines.append(f"    check_latch(k, {index}, {after}, {inverted}, {reference}, \"{label(chain, instance)}\");")
    lines += ["  endtask",
              "",
              "  // SHIFT",
              "  initial begin",
              "    int failed;",
              f"    shift_pass(0, '1, '0, EDGES, \"{' and '.join(clocks)}\");"]
    if len(clocks) > 1:
        lines.append("    // Each clock alone: a chain that mixes clocks without being set to stops shifting in one of these")
        for number, clock in enumerate(clocks):
            run = "".join("1" if other == clock else "0" for other in reversed(clocks))
            lines.append(f"    shift_pass({number + 1}, {len(clocks)}'b{run}, '0, EDGES, \"{clock} alone\");")
        lines.append("    // Each clock late: where a chain passes to that clock, only a lockup latch that is shut while the")
        lines.append("    // launching clock is high keeps the bit of the edge before")
        for number, clock in enumerate(clocks):
            late = "".join("1" if other == clock else "0" for other in reversed(clocks))
            lines.append(f"    shift_pass({len(clocks) + number + 1}, '1, {len(clocks)}'b{late}, EDGES, \"{clock} 1 ns late\");")
    lines += ["    failed = flop_errors;",
              "    for (int i = 0; i < CHAINS; i++) begin",
              "      if (first_known[i] != LENGTH[i]) begin",
              "        $error(\"scan chain %0d: first bit out after %0d edges, the map gives %0d flip-flops\",",
              "               i, first_known[i], LENGTH[i]);",
              "        failed++;",
              "      end",
              "      failed += errors[i];",
              "      $display(\"scan chain %0d: %0d flip-flops (map %0d), %0d lockup latches, clock %s, scan_out %s, %0d mismatches\",",
              "               i, first_known[i], LENGTH[i], LATCHES[i], CHAIN_CLOCKS[i],",
              "               OUT_INVERTED[i] ? \"inverted\" : \"true\", errors[i]);",
              "    end",
              "    if (flop_errors > 0)",
              "      $display(\"scan flip-flops holding the wrong bit: %0d\", flop_errors);",
              "    if (failed > 0)",
              "      $fatal(1, \"SCAN SHIFT FAIL: %0d mismatches\", failed);",
              "    $display(\"SCAN SHIFT PASS: %0d chains, %0d flip-flops, %0d lockup latches, longest chain %0d, clocks %s\",",
              f"             CHAINS, {sum(lengths)}, {sum(latch_count)}, {max(lengths)}, \"{' '.join(clocks)}\");",
              "    $finish;",
              "  end",
              "endmodule",
              ""]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    for index in range(count):
        print(f"scan harness: chain {index}: {lengths[index]} flip-flops, {latch_count[index]} lockup latches, "
              f"clock {chain_clocks[index]}")
    print(f"scan harness: {args.out}: {count} chains, {sum(lengths)} flip-flops, {sum(latch_count)} lockup latches, "
          f"longest chain {max(lengths)}, {edges} edges a pass, clocks {' '.join(clocks)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
