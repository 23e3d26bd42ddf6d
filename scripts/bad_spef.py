#!/usr/bin/env python3
# ============================================================================
# bad_spef.py : parasitics copy with one net dropped or loaded
# ============================================================================

import argparse
import re
import sys


def fail(text):
    print(f"bad_spef: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["drop", "load"])
parser.add_argument("spef")
parser.add_argument("copy")
parser.add_argument("--net", help="drop: the net whose parasitics are left out")
parser.add_argument("--pin", help="load: INSTANCE/PIN on the net, instance matched at the end of its name")
parser.add_argument("--factor", type=float, default=100.0, help="load: scale of every capacitance of the net")
args = parser.parse_args()
if (args.mode == "drop") != bool(args.net) or (args.mode == "load") != bool(args.pin):
    fail("drop takes --net, load takes --pin")

try:
    lines = open(args.spef).read().split("\n")
except OSError as error:
    fail(f"cannot read {args.spef}: {error}")

# ============================================================================
# Name map
# ============================================================================
names = {}
for line in lines:
    if line.startswith("*D_NET"):
        break
    match = re.match(r"^(\*\d+)\s+(\S+)$", line)
    if match:
        names[match.group(2).replace("\\", "")] = match.group(1)


def lookup(name, suffix=False):
    if name in names:
        return names[name]
    if suffix:
        found = [key for key in names if key.endswith("." + name) or key.endswith("/" + name)]
        if len(found) == 1:
            return names[found[0]]
        if found:
            fail(f"{name} matches {len(found)} names of {args.spef}")
    fail(f"{args.spef} maps no name {name}")


if args.mode == "drop":
    target = lookup(args.net)
    instance_pin = None
else:
    instance, pin = args.pin.rsplit("/", 1)
    instance_pin = f"{lookup(instance, suffix=True)}:{pin}"
    target = None

# ============================================================================
# Nets
# ============================================================================
out = []
index = 0
changed = None
while index < len(lines):
    line = lines[index]
    if not line.startswith("*D_NET "):
        out.append(line)
        index += 1
        continue
    end = index
    while end < len(lines) and lines[end] != "*END":
        end += 1
    if end == len(lines):
        fail(f"{args.spef} ends inside {line}")
    block = lines[index:end + 1]
    net = line.split()[1]
    index = end + 1

    if args.mode == "drop" and net == target:
        changed = net
        continue
    if args.mode == "load" and changed is None and any(
            entry.startswith(f"*I {instance_pin} ") for entry in block):
        changed = net
        scaled = []
        section = None
        for entry in block:
            fields = entry.split()
            if entry.startswith("*"):
                section = fields[0]
                if section == "*D_NET":
                    entry = f"*D_NET {fields[1]} {float(fields[2]) * args.factor:g}"
            elif section == "*CAP" and len(fields) in (3, 4):
                entry = " ".join(fields[:-1] + [f"{float(fields[-1]) * args.factor:g}"])
            scaled.append(entry)
        block = scaled
    out.extend(block)

if changed is None:
    fail(f"no net of {args.spef} holds " + (f"net {args.net}" if args.net else f"pin {args.pin}"))
open(args.copy, "w").write("\n".join(out))
action = "left out" if args.mode == "drop" else f"capacitance scaled by {args.factor:g}"
print(f"bad_spef: net {changed} of {args.spef} {action}, written to {args.copy}")
