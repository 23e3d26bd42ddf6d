#!/usr/bin/env python3
# ============================================================================
# points_touched.py : touched registers and outputs against unproved points
# ============================================================================

import argparse
import re
import sys


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


parser = argparse.ArgumentParser()
parser.add_argument("--points", required=True)
parser.add_argument("--names", required=True)
parser.add_argument("--registers", required=True)
parser.add_argument("--netlist")
args = parser.parse_args()

# ============================================================================
# Unproved points
# ============================================================================

# One point a line: its status, its kind and its name. A line of any other
# shape stops the check, because a point it hides would pass unseen.
unproved = {}
for number, line in enumerate(read_lines(args.points), 1):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 3:
        fail(f"{args.points}:{number}: unparsed line '{line}'")
    status, kind, name = fields
    unproved[name] = f"{status} {kind}"

# ============================================================================
# Compare points of the design
# ============================================================================

# A register that synthesis removed or merged is no compare point of its
# own, so it is not counted as proved.
points = {}
for number, line in enumerate(read_lines(args.registers), 1):
    if not line or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) < 2:
        fail(f"{args.registers}:{number}: unparsed line '{line}'")
    if fields[1] == "kept":
        points[fields[0]] = "register"

# Both equivalence checks hold scan_en low and leave scan_out uncompared,
# so its bits are no compare point.
if args.netlist:
    port = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")
    for line in read_lines(args.netlist):
        match = port.match(line)
        if not match:
            continue
        high, low, name = match.groups()
        if name == "scan_out":
            continue
        if high is None:
            points[name] = "output"
            continue
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            points[f"{name}[{bit}]"] = "output"

if not points:
    fail(f"no register or output read from {args.registers}")

# ============================================================================
# Listed names
# ============================================================================
names = []
for line in read_lines(args.names):
    name = line.split("#", 1)[0].strip()
    if name:
        names.append(name)
if not names:
    fail(f"no name listed in {args.names}")

missed = 0
for name in names:
    if name in unproved:
        print(f"  not proved  {name:<40} {unproved[name]}")
        missed += 1
    elif name not in points:
        print(f"  unknown     {name:<40} no kept register or output of that name")
        missed += 1
    else:
        print(f"  proved      {name:<40} {points[name]}")

if missed:
    fail(f"{missed} of {len(names)} listed names are not proved")
print(f"PASS {len(names)} listed names proved, none among {len(unproved)} unproved points")
