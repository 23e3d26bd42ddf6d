#!/usr/bin/env python3
# ============================================================================
# report_spares.py : spare-cell inventory, reach and area of a layout
# ============================================================================

import argparse
import math
import os
import re
import sys

import numpy

LIBRARY = "sky130_fd_sc_hd__"
KINDS = {
    "dff":   LIBRARY + "sdfrtp_1",
    "nand2": LIBRARY + "nand2_1",
    "nor2":  LIBRARY + "nor2_1",
    "inv":   LIBRARY + "inv_2",
    "aoi21": LIBRARY + "a21oi_1",
    "oai21": LIBRARY + "o21ai_1",
    "mux2":  LIBRARY + "mux2_1",
    "buf":   LIBRARY + "buf_8",
}
TIE = LIBRARY + "conb_1"

spare_name = re.compile(r"^spare_c(\d{2})_([a-z0-9]+)_(\d+)$")
low_net = re.compile(r"^spare_c(\d{2})_lo_(\d+)$")
register_master = re.compile(r"^" + LIBRARY + r"(sdf|df)")
skipped_master = re.compile(r"^" + LIBRARY + r"(fill|tapvpwrvgnd|decap)_")


def stop(text):
    print(f"FAIL {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--limit", type=float, default=200.0, help="register to nearest spare of each kind, um")
parser.add_argument("--out", required=True)
parser.add_argument("--spares-used", dest="used", default=os.environ.get("SPARES_USED", ""),
                    help="spares that a metal-only change connects, one a line with its use")
args = parser.parse_args()

# ============================================================================
# Used spares
# ============================================================================

# Without a list every spare must stay tied. A list that is named must be
# read, or the spares it covers would be checked as free.
used = {}
if args.used:
    try:
        listing = open(args.used).read().splitlines()
    except OSError as error:
        stop(f"cannot read the used spares list {args.used}: {error}")
    for number, line in enumerate(listing, 1):
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        name = fields[0]
        match = spare_name.match(name)
        if not match or match.group(2) not in KINDS:
            stop(f"{args.used}:{number}: {name} names no spare that a change can use (spare_c<NN>_<kind>_<i>, not a tie)")
        if len(fields) < 2 or not fields[1].strip():
            stop(f"{args.used}:{number}: {name} has no reason")
        if name in used:
            stop(f"{args.used}:{number}: {name} is listed twice")
        used[name] = fields[1].strip()

# ============================================================================
# Cells of the LEF files
# ============================================================================
sizes = {}
outputs = {}
inputs = {}
sites = {}
for path in args.lef:
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for match in re.finditer(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        outputs[name] = set()
        inputs[name] = set()
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            if direction and direction.group(1) == "OUTPUT":
                outputs[name].add(pin.group(1))
            elif direction and direction.group(1) == "INPUT":
                inputs[name].add(pin.group(1))
for master in list(KINDS.values()) + [TIE]:
    if master not in sizes:
        stop(f"no LEF size for {master}")

# ============================================================================
# Rows, components and spare nets of the DEF
# ============================================================================
try:
    channel = open(args.def_file)
except OSError as error:
    stop(f"cannot read {args.def_file}: {error}")

dbu = None
rows = []
cells = []
declared = None
section = None
net = None
net_text = []
connections = {}
net_pins = {}


def close_net():
    text = " ".join(net_text)
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
    for instance, pin in pins:
        if instance.startswith("spare_"):
            connections[instance, pin] = net
            net_pins[net] = len(pins)


with channel:
    pending = ""
    for line in channel:
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(stripped.split()[3])
            elif stripped.startswith("ROW "):
                fields = stripped.split()
                rows.append((fields[2], int(fields[3]), int(fields[4]), int(fields[7]), int(fields[9]),
                             int(fields[11])))
            elif stripped.startswith("COMPONENTS "):
                declared = int(stripped.split()[1])
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
        elif section == "components":
            if stripped.startswith("END COMPONENTS"):
                section = None
                continue
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            fields = pending.split()
            pending = ""
            placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(fields))
            if fields[0] != "-" or len(fields) < 3:
                stop(f"unparsed component in {args.def_file}: {' '.join(fields)!r}")
            if placed:
                cells.append((fields[1], fields[2], int(placed.group(2)), int(placed.group(3)), placed.group(4)))
            else:
                cells.append((fields[1], fields[2], None, None, None))
        elif section == "nets":
            if stripped.startswith("END NETS"):
                if net is not None:
                    close_net()
                break
            if stripped.startswith("- "):
                if net is not None:
                    close_net()
                net = stripped.split()[1]
                net_text = []
                reading = True
            if net is not None and reading:
                cut = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)
                net_text.append(cut[0])
                if len(cut) > 1:
                    reading = False
    else:
        if section is not None:
            stop(f"{args.def_file} ends inside its {section.upper()} section")

if dbu is None or not rows or declared is None:
    stop(f"{args.def_file} has no UNITS, ROW or COMPONENTS lines")
if len(cells) != declared:
    stop(f"{len(cells)} components read, {declared} declared in {args.def_file}")

# ============================================================================
# Spares, registers and areas
# ============================================================================
failures = []
spares = []
ties = []
registers = []
cell_area = 0.0
macro_area = 0.0
for name, master, x, y, orient in cells:
    if skipped_master.match(master):
        continue
    if master not in sizes:
        stop(f"no LEF size for {master} ({name})")
    if x is None:
        failures.append(f"{name} is not placed")
        continue
    width, height = sizes[master]
    if master.startswith(LIBRARY):
        cell_area += width * height
    else:
        macro_area += width * height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    centre = (x / dbu + width / 2.0, y / dbu + height / 2.0)
    if name.startswith("spare_"):
        match = spare_name.match(name)
        kind = match.group(2) if match else None
        if kind == "tie":
            if master != TIE:
                failures.append(f"{name} is a {master}, a tie must be {TIE}")
            ties.append((name, master, match.group(1), centre, width * height))
        elif kind in KINDS:
            if master != KINDS[kind]:
                failures.append(f"{name} is a {master}, kind {kind} must be {KINDS[kind]}")
            spares.append((name, master, match.group(1), kind, centre, width * height))
        else:
            failures.append(f"{name} has an unknown kind" + (f" ({kind})" if kind else ""))
    if register_master.match(master) and (not name.startswith("spare_") or name in used):
        registers.append((name, centre))

if not spares:
    stop(f"{args.def_file} holds no spare cells (spare_c<NN>_<kind>_<i>)")
unknown = sorted(set(used) - {spare[0] for spare in spares})
for name in unknown:
    failures.append(f"used spare {name} of {args.used} is not in {args.def_file}")
if not registers:
    stop(f"{args.def_file} holds no registers")

# ============================================================================
# Connections
# ============================================================================

# A free spare keeps its outputs open and every input on its cluster's tie
# net. A used spare must drive a load and take at least one input off the
# tie net. An input that the change leaves on the tie net is allowed (the
# A0 input of a mux2 used as an AND gate), but it must still be on the
# cluster's own tie net.
tied_inputs = {}
for name, master, cluster, kind, centre, area in spares:
    if name not in used:
        for pin in sorted(outputs.get(master, ())):
            if (name, pin) in connections:
                failures.append(f"output {name}/{pin} is connected to net {connections[name, pin]}")
        for pin in sorted(inputs.get(master, ())):
            tied = low_net.match(connections.get((name, pin), ""))
            if not tied or tied.group(1) != cluster:
                failures.append(f"input {name}/{pin} is on {connections.get((name, pin), 'no net')}, "
                                f"not on a tie net of cluster {cluster}")
        continue

    loads = 0
    for pin in sorted(outputs.get(master, ())):
        net = connections.get((name, pin))
        if net is None:
            continue
        if low_net.match(net):
            failures.append(f"output {name}/{pin} of used spare {name} drives tie net {net}")
        loads += net_pins.get(net, 1) - 1
    if loads == 0:
        failures.append(f"used spare {name} drives no load, its outputs are open")
    tied_inputs[name] = []
    for pin in sorted(inputs.get(master, ())):
        net = connections.get((name, pin))
        if net is None:
            failures.append(f"input {name}/{pin} of used spare {name} is on no net")
            continue
        tied = low_net.match(net)
        if tied:
            tied_inputs[name].append(pin)
            if tied.group(1) != cluster:
                failures.append(f"input {name}/{pin} is on {net}, not on a tie net of cluster {cluster}")
    if inputs.get(master) and len(tied_inputs[name]) == len(inputs[master]):
        failures.append(f"used spare {name} is still tied, every input on a tie net")
    elif kind == "dff":
        for pin in ("CLK", "RESET_B"):
            if pin in tied_inputs[name]:
                failures.append(f"used spare flop {name} has {pin} on tie net {connections[name, pin]}")
for name, master, cluster, centre, area in ties:
    tied = low_net.match(connections.get((name, "LO"), ""))
    if not tied or tied.group(1) != cluster:
        failures.append(f"tie {name}/LO drives {connections.get((name, 'LO'), 'no net')}, "
                        f"not a tie net of cluster {cluster}")
    if (name, "HI") in connections:
        failures.append(f"tie output {name}/HI is connected to net {connections[name, 'HI']}")

# ============================================================================
# Clusters and reach
# ============================================================================
free = [spare for spare in spares if spare[0] not in used]
taken = [spare for spare in spares if spare[0] in used]

clusters = {}
for name, master, cluster, kind, centre, area in spares:
    clusters.setdefault(cluster, {"points": [], "free": {}, "used": 0, "ties": 0})
    clusters[cluster]["points"].append(centre)
    if name in used:
        clusters[cluster]["used"] += 1
    else:
        clusters[cluster]["free"][kind] = clusters[cluster]["free"].get(kind, 0) + 1
for name, master, cluster, centre, area in ties:
    clusters.setdefault(cluster, {"points": [], "free": {}, "used": 0, "ties": 0})
    clusters[cluster]["ties"] += 1
for cluster in clusters.values():
    points = numpy.array(cluster["points"] or [(math.nan, math.nan)])
    cluster["centre"] = points.mean(axis=0)

register_points = numpy.array([centre for name, centre in registers])


def nearest(targets):
    """Distance from every register to the nearest of the targets."""
    best = numpy.full(len(register_points), numpy.inf)
    for start in range(0, len(targets), 256):
        block = targets[start:start + 256]
        distance = numpy.hypot(register_points[:, 0:1] - block[:, 0], register_points[:, 1:2] - block[:, 1])
        best = numpy.minimum(best, distance.min(axis=1))
    return best


# The limit holds for the spares as placed. Reach to the free spares alone
# is reported without a limit, since a change may take the last spare of a
# kind in a cluster, and it is what the next change can count on.
reach = {}
free_reach = {}
for kind in KINDS:
    for pool, table in ((spares, reach), (free, free_reach)):
        targets = numpy.array([centre for _, _, _, spare_kind, centre, _ in pool if spare_kind == kind])
        if len(targets) == 0:
            continue
        distance = nearest(targets)
        worst = int(distance.argmax())
        beyond = int((distance > args.limit).sum())
        table[kind] = (float(distance[worst]), registers[worst][0], registers[worst][1], beyond, len(targets))
    if kind not in reach:
        failures.append(f"no spare of kind {kind}")
        continue
    distance, name, centre, beyond, count = reach[kind]
    if beyond:
        failures.append(f"{beyond} registers lie more than {args.limit:g} um from a spare {kind}, "
                        f"the farthest {name} at {distance:.1f} um")

cluster_centres = numpy.array([cluster["centre"] for cluster in clusters.values() if cluster["points"]])
cluster_distance = nearest(cluster_centres)
far_from_cluster = int((cluster_distance > args.limit).sum())

# ============================================================================
# Area
# ============================================================================
x_low = min(row[1] for row in rows)
y_low = min(row[2] for row in rows)
x_high = max(row[1] + row[3] * row[5] for row in rows)
try:
    y_high = max(row[2] + round(sites[row[0]][1] * dbu) for row in rows)
except KeyError as error:
    stop(f"no LEF size for site {error}")
core_area = (x_high - x_low) * (y_high - y_low) / dbu / dbu
free_area = core_area - macro_area
spare_area = sum(spare[5] for spare in free) + sum(tie[4] for tie in ties)
used_area = sum(spare[5] for spare in taken)

# ============================================================================
# Report
# ============================================================================


def rule(title):
    return ["", "=" * 78, title, "=" * 78]


lines = [
    f"Spare cells of {args.def_file}",
    f"{len(spares)} spare cells and {len(ties)} tie cells in {len(clusters)} clusters, "
    f"{len(registers)} registers, limit {args.limit:g} um",
    f"Used spares: {len(taken)}, " + (f"listed in {args.used}" if args.used else "no list given"),
]

lines += rule("Inventory by kind")
lines.append(f"{'Kind':<7} {'Master':<28} {'Count':>6} {'Used':>5} {'Free':>5} {'Free area (um2)':>16}")
for kind, master in list(KINDS.items()) + [("tie", TIE)]:
    if kind == "tie":
        count, taken_count, area = len(ties), 0, sum(tie[4] for tie in ties)
    else:
        chosen = [spare for spare in spares if spare[3] == kind]
        taken_count = sum(1 for spare in chosen if spare[0] in used)
        count, area = len(chosen), sum(spare[5] for spare in chosen if spare[0] not in used)
    lines.append(f"{kind:<7} {master:<28} {count:>6} {taken_count:>5} {count - taken_count:>5} {area:>16.1f}")
lines.append(f"{'total':<7} {'':<28} {len(spares) + len(ties):>6} {len(taken):>5} "
             f"{len(free) + len(ties):>5} {spare_area:>16.1f}")

lines += rule("Clusters")
lines.append("Free spares of each kind, used spares and ties")
header = (f"{'Cluster':<8} {'x (um)':>8} {'y (um)':>8}" + "".join(f" {kind:>5}" for kind in KINDS)
          + f" {'used':>5} {'tie':>5}")
lines.append(header)
for number in sorted(clusters):
    cluster = clusters[number]
    x, y = cluster["centre"]
    lines.append(f"{number:<8} {x:>8.1f} {y:>8.1f}"
                 + "".join(f" {cluster['free'].get(kind, 0):>5}" for kind in KINDS)
                 + f" {cluster['used']:>5} {cluster['ties']:>5}")

lines += rule("Used spares")
if taken:
    lines.append(f"{'Spare':<20} {'Kind':<6} {'Cluster':<8} {'Tied inputs':<12} Use")
    for name, master, cluster, kind, centre, area in sorted(taken):
        pins = ",".join(tied_inputs.get(name, [])) or "-"
        lines.append(f"{name:<20} {kind:<6} {cluster:<8} {pins:<12} {used[name]}")
else:
    lines.append("none")

lines += rule("Reach from the registers")
lines.append(f"{'Kind':<7} {'Spares':>6} {'Farthest (um)':>13} {'Beyond limit':>12}  Register at (x, y um)")
for kind in KINDS:
    if kind not in reach:
        lines.append(f"{kind:<7} {0:>6} {'none':>13}")
        continue
    distance, name, (x, y), beyond, count = reach[kind]
    lines.append(f"{kind:<7} {count:>6} {distance:>13.1f} {beyond:>12}  {name} at ({x:.1f}, {y:.1f})")
lines.append("")
lines.append("Free spares alone, no limit")
lines.append(f"{'Kind':<7} {'Free':>6} {'Farthest (um)':>13} {'Beyond limit':>12}  Register at (x, y um)")
for kind in KINDS:
    if kind not in free_reach:
        lines.append(f"{kind:<7} {0:>6} {'none':>13}")
        continue
    distance, name, (x, y), beyond, count = free_reach[kind]
    lines.append(f"{kind:<7} {count:>6} {distance:>13.1f} {beyond:>12}  {name} at ({x:.1f}, {y:.1f})")
lines.append("")
lines.append(f"Registers more than {args.limit:g} um from the nearest cluster centre: {far_from_cluster} "
             f"(farthest {cluster_distance.max():.1f} um)")

lines += rule("Area")
cells_without = cell_area - spare_area
lines += [
    f"{'Standard-cell area, spares and ties included':<48} {cell_area:>12.1f} um2",
    f"{'Free spare and tie area':<48} {spare_area:>12.1f} um2",
    f"{'Used spare area (design cells)':<48} {used_area:>12.1f} um2",
    f"{'Free spare share of standard-cell area':<48} {100.0 * spare_area / cell_area:>12.3f} %",
    f"{'Core area (rows)':<48} {core_area:>12.1f} um2",
    f"{'SRAM area':<48} {macro_area:>12.1f} um2",
    f"{'Free core area (core less SRAM)':<48} {free_area:>12.1f} um2",
    f"{'Free spare share of free core area':<48} {100.0 * spare_area / free_area:>12.3f} %",
    f"{'Standard-cell utilization with spares':<48} {100.0 * cell_area / free_area:>12.2f} %",
    f"{'Standard-cell utilization without free spares':<48} {100.0 * cells_without / free_area:>12.2f} %",
]
lines.append("")
lines.append("Fill, tap and decap cells are left out of the standard-cell area.")

lines += rule("Result")
if failures:
    lines += [f"FAIL {failure}" for failure in failures]
else:
    lines.append(f"pass every register within {args.limit:g} um of a spare of each kind, "
                 f"every free spare output open and every free spare input tied, "
                 f"{len(taken)} used spares connected")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out + ".tmp", "w") as report:
    report.write("\n".join(lines) + "\n")
os.replace(args.out + ".tmp", args.out)

for failure in failures[:20]:
    print(f"FAIL {failure}")
if len(failures) > 20:
    print(f"FAIL {len(failures) - 20} more failures in {args.out}")
if failures:
    sys.exit(1)
print(f"pass {len(spares)} spares ({len(taken)} used, {len(free)} free) and {len(ties)} ties "
      f"in {len(clusters)} clusters, "
      f"farthest register {max(value[0] for value in reach.values()):.1f} um from a spare "
      f"(at most {args.limit:g}), report {args.out}")
