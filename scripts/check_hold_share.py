#!/usr/bin/env python3
# ============================================================================
# check_hold_share.py : hold buffer area against cell area
# ============================================================================

import argparse
import os
import re
import sys


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--synth", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--max-pct", type=float, default=8.0)
parser.add_argument("--spares-used", dest="used", default=os.environ.get("SPARES_USED", ""),
                    help="spares that a metal-only change connects, one a line with its use")
args = parser.parse_args()

# ============================================================================
# Used spares
# ============================================================================
spare_name = re.compile(r"^spare_c\d{2}_(dff|nand2|nor2|inv|aoi21|oai21|mux2|buf)_\d+$")
used = {}
if args.used:
    try:
        listing = open(args.used).read().splitlines()
    except OSError as error:
        fail(f"cannot read the used spares list {args.used}: {error}")
    for number, line in enumerate(listing, 1):
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        if not spare_name.match(fields[0]):
            fail(f"{args.used}:{number}: {fields[0]} names no spare that a change can use")
        if len(fields) < 2 or not fields[1].strip():
            fail(f"{args.used}:{number}: {fields[0]} has no reason")
        if fields[0] in used:
            fail(f"{args.used}:{number}: {fields[0]} is listed twice")
        used[fields[0]] = fields[1].strip()

# ============================================================================
# Cell sizes
# ============================================================================
sizes = {}
for path in args.lef:
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
        if size:
            sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
if not sizes:
    fail("no cell sizes in the LEF files")

# ============================================================================
# Synthesized instances
# ============================================================================
try:
    netlist = open(args.synth).read()
except OSError as error:
    fail(f"cannot read {args.synth}: {error}")
synth_names = {
    match.group(1).lstrip("\\")
    for match in re.finditer(r"^\s*sky130_\w+\s+(\S+)\s*\(", netlist, re.M)
}
if not synth_names:
    fail(f"no cell instances in {args.synth}")

# ============================================================================
# Placed cells
# ============================================================================
try:
    layout = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")
section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", layout, re.S | re.M)
if not section:
    fail(f"no COMPONENTS section in {args.def_file}")
components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
if len(components) != int(section.group(1)):
    fail(f"{len(components)} components read, {section.group(1)} declared")

# The timing repair names every cell that it adds for hold hold<N>. Such a
# cell must also be absent from the synthesized netlist and be a buffer or
# a delay cell, or the check stops, since the naming would then be unsafe.
hold_name = re.compile(r"^hold\d+$")
hold_master = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*$")
skipped = re.compile(r"^sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_")

any_spare = re.compile(r"^spare_c\d+_\w+_\d+$")

cell_area = 0.0
spare_area = 0.0
spare_cells = 0
used_area = 0.0
used_cells = 0
hold_area = 0.0
hold_cells = 0
for name, master in components:
    if skipped.match(master):
        continue
    if master not in sizes:
        fail(f"no LEF size for {master} ({name})")
    if master.startswith("sky130_sram_"):
        continue
    area = sizes[master]

    # Free spares and their ties carry no logic, so the share is of the
    # design's own cells. A used spare is a design cell and never a hold
    # cell, even where it is a buffer.
    if any_spare.match(name):
        if name.replace("\\", "") in synth_names:
            fail(f"{name} is named as a spare cell but stands in the synthesized netlist")
        if name in used:
            used_area += area
            used_cells += 1
            cell_area += area
            continue
        spare_area += area
        spare_cells += 1
        continue
    cell_area += area
    if not hold_name.match(name):
        continue
    if name.replace("\\", "") in synth_names:
        fail(f"{name} is named as a hold cell but stands in the synthesized netlist")
    if not hold_master.match(master):
        fail(f"{name} is named as a hold cell but is a {master}")
    hold_area += area
    hold_cells += 1

missing = sorted(set(used) - {name for name, master in components})
if missing:
    fail(f"used spare {missing[0]} of {args.used} is not in {args.def_file}"
         + (f", nor {len(missing) - 1} more" if len(missing) > 1 else ""))

# ============================================================================
# Spare connections
# ============================================================================

# A used spare drives a load and has an input off the tie nets. A free one
# has its inputs on tie nets and its output open.
start = layout.find("\nNETS ")
end = layout.find("\nEND NETS", start)
if start < 0 or end < 0:
    fail(f"no NETS section in {args.def_file}")
driving = set()
untied = set()


def close_net(net_name, text):
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
    for instance, pin in pins:
        if not spare_name.match(instance):
            continue
        if pin in ("Q", "X", "Y"):
            if len(pins) > 1:
                driving.add(instance)
        elif not re.match(r"^spare_c\d{2}_lo_\d+$", net_name):
            untied.add(instance)


net_name = None
net_text = []
reading = False
for line in layout[start:end].splitlines()[1:]:
    stripped = line.strip()
    if stripped.startswith("- "):
        if net_name is not None:
            close_net(net_name, " ".join(net_text))
        net_name = stripped.split()[1]
        net_text = []
        reading = True
    if net_name is not None and reading:
        cut = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)
        net_text.append(cut[0])
        if len(cut) > 1:
            reading = False
if net_name is not None:
    close_net(net_name, " ".join(net_text))
mismatches = []
for name, master in components:
    if not spare_name.match(name):
        continue
    if name in used and (name not in driving or name not in untied):
        mismatches.append(f"used spare {name} is still tied as a spare")
    elif name not in used and (name in driving or name in untied):
        mismatches.append(f"spare {name} is connected, but not listed as used")
if mismatches:
    for line in mismatches[:20]:
        print(f"FAIL {line}")
    fail(f"{len(mismatches)} spares where the layout and the used list disagree")

if hold_cells == 0:
    fail(f"no hold cells found in {args.def_file}; the repair's naming may have changed")

# ============================================================================
# Share
# ============================================================================
share = 100.0 * hold_area / cell_area
line = (f"{hold_cells} hold cells, {hold_area:.1f} um2 of {cell_area:.1f} um2 "
        f"standard cell area ({share:.3f}%, at most {args.max_pct}%)")
if share > args.max_pct:
    fail(line)
print(f"pass {line}")
print(f"free spares and ties left out: {spare_cells}, {spare_area:.1f} um2")
print(f"used spare cells counted as design cells: {used_cells}, {used_area:.1f} um2")
