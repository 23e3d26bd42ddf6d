#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains of a netlist for the shift testbench
# ============================================================================

import argparse
import os
import re
import sys

CHAINS = 8
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
BUFFERS = ("buf_", "bufbuf_", "clkbuf_", "dlygate", "dlymetal", "clkdlybuf", "dlybuf")
INVERTERS = ("inv_", "clkinv_", "clkinvlp_", "bufinv_")
SCAN_FLOPS = ("sdfxtp_", "sdfrtp_", "sdfstp_")
CELL_PREFIX = "sky130_fd_sc_hd__"
SPARE = re.compile(r"^spare_c\d{2}_[a-z0-9]+_\d+$")

IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENT + r")\s*=\s*(" + IDENT + r")\s*$")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*(" + CELL_PREFIX + r"\w+)\s+(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(" + IDENT + r"|[^()]*?)\s*\)", re.S)


def read_netlist(path):
    """Returns instances as {name: (cell, {pin: net})}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for statement in split_statements(text):
        match = ASSIGN.match(statement)
        if match:
            target, source = (name.strip() for name in match.groups())
            instances[f"assign {target}"] = ("assign", {"A": source, "X": target})
            continue
        if re.match(r"^\s*assign\s", statement):
            sys.exit(f"scan_chains: cannot read '{statement.strip()}'")
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name.strip()] = (cell[len(CELL_PREFIX):], pins)
    return instances


def modules(path):
    """Names of the modules that a netlist defines."""
    return MODULE.findall(open(path).read())


def split_statements(text):
    """Splits at semicolons that are not inside an escaped name."""
    statement, index, size = [], 0, len(text)
    while index < size:
        char = text[index]
        if char == "\\":
            end = index
            while end < size and not text[end].isspace():
                end += 1
            statement.append(text[index:end])
            index = end
            continue
        if char == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(char)
        index += 1


def walk(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, cell, pin)

    chains = []
    for chain in range(CHAINS):
        source = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        flops, inversion, steps = [], 0, 0
        while net != source:
            steps += 1
            if steps > len(instances):
                sys.exit(f"scan_chains: chain {chain} is a loop")
            if net not in drivers:
                sys.exit(f"scan_chains: chain {chain} is cut at net '{net}' after {len(flops)} flops")
            name, cell, pin = drivers[net]
            if cell.startswith(SCAN_FLOPS) and pin == "Q":
                flops.append((name, inversion))
                net = instances[name][1].get("SCD", "")
            elif cell.startswith(BUFFERS) or cell == "assign":
                net = instances[name][1].get("A", "")
            elif cell.startswith(INVERTERS):
                inversion ^= 1
                net = instances[name][1].get("A", "")
            else:
                sys.exit(f"scan_chains: chain {chain} meets {cell} {name} at net '{net}'")

        # Inversions were counted from scan_out, so each flop's own parity
        # from scan_in is the total less what lies behind it.
        total = inversion
        order = [(name, total ^ behind) for name, behind in reversed(flops)]
        chains.append((order, total))
    return chains


def stitch_lengths(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"stitch: chain (\d+), (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def used_spares(path):
    """Names of the spares that a metal-only change connects."""
    names = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"scan_chains: cannot read the used spares list {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        if not SPARE.match(fields[0]) or len(fields) < 2:
            sys.exit(f"scan_chains: {path}:{number}: expected a spare name and its reason")
        names.add(fields[0])
    return names


def write_include(path, design, chains):
    longest = max(len(order) for order, _ in chains)
    lines = [
        "// Generated by tests/scan/scan_chains.py from the netlist under test.",
        f"`define SCAN_DESIGN {design}",
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int LONGEST = {longest};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{"
        + ", ".join(str(len(order)) for order, _ in chains) + "};",
        "localparam bit OUT_INVERTED [CHAINS] = '{"
        + ", ".join(str(total) for _, total in chains) + "};",
        "wire [LONGEST-1:0] chain_q [CHAINS];",
    ]
    for chain, (order, _) in enumerate(chains):
        for position, (name, inverted) in enumerate(order):
            reference = f"dut.{name} .Q"
            invert = " ^ 1'b1" if inverted else ""
            lines.append(f"assign chain_q[{chain}][{position}] = {reference}{invert};")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("include")
    parser.add_argument("--top", help="module of the netlist that the testbench instantiates")
    parser.add_argument("--stitch-log")
    parser.add_argument("--spares-used", default=os.environ.get("SPARES_USED", ""))
    args = parser.parse_args()

    # The testbench takes the design's name from the include, so that one
    # testbench serves every level without a parameter.
    defined = modules(args.netlist)
    if args.top:
        if args.top not in defined:
            sys.exit(f"scan_chains: {args.netlist} defines no module {args.top}")
        design = args.top
    elif len(defined) == 1:
        design = defined[0]
    else:
        sys.exit(f"scan_chains: {args.netlist} defines {len(defined)} modules, name the design with --top")

    instances = read_netlist(args.netlist)
    chains = walk(instances)
    for chain, (order, total) in enumerate(chains):
        print(f"scan_chains: chain {chain}, {len(order)} flops, output inverted {total}")

    # A spare flop joins a chain only when a metal-only change uses it, so
    # the stitch stage's lengths grow by the used spare flops of each chain.
    used = used_spares(args.spares_used) if args.spares_used else set()
    added = [0] * CHAINS
    chained = set()
    for chain, (order, _) in enumerate(chains):
        for name, _ in order:
            if not SPARE.match(name):
                continue
            if name not in used:
                sys.exit(f"scan_chains: chain {chain} holds spare flop {name}, which is not listed as used")
            added[chain] += 1
            chained.add(name)
            print(f"scan_chains: chain {chain} holds used spare flop {name}")
    for name in sorted(used - chained):
        if name not in instances:
            sys.exit(f"scan_chains: used spare {name} is not in {args.netlist}")
        if instances[name][0].startswith(SCAN_FLOPS):
            sys.exit(f"scan_chains: used spare flop {name} is on no chain")

    if args.stitch_log:
        expected = stitch_lengths(args.stitch_log)
        if len(expected) != CHAINS:
            sys.exit(f"scan_chains: {args.stitch_log} reports {len(expected)} chains, not {CHAINS}")
        for chain, (order, _) in enumerate(chains):
            if len(order) != expected[chain] + added[chain]:
                sys.exit(f"scan_chains: chain {chain} has {len(order)} flops, "
                         f"the stitch stage reports {expected[chain]} and the change adds {added[chain]}")

    print(f"scan_chains: design {design}")
    write_include(args.include, design, chains)


if __name__ == "__main__":
    main()
