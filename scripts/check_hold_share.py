#!/usr/bin/env python3
# ============================================================================
# check_hold_share.py : hold buffer area against cell area
# ============================================================================

import argparse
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
args = parser.parse_args()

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

spare_name = re.compile(r"^spare_c\d+_\w+_\d+$")

cell_area = 0.0
spare_area = 0.0
spare_cells = 0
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

    # Spare cells and their ties carry no logic until an ECO uses them, so
    # the share is of the design's own cells.
    if spare_name.match(name):
        if name.replace("\\", "") in synth_names:
            fail(f"{name} is named as a spare cell but stands in the synthesized netlist")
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
print(f"spare cells left out: {spare_cells}, {spare_area:.1f} um2")
