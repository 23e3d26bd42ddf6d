#!/usr/bin/env python3
# ============================================================================
# spare_sites.py : spare-cell cluster sites from placed registers
# ============================================================================
# Reads lines "register X Y" and "cell X Y" (um) and prints one line
# "cluster NUMBER X Y SETS" a cluster.

import argparse
import math
import sys


def fail(text):
    print(f"spare_sites: {text}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("places")
parser.add_argument("--radius", type=float, required=True)
parser.add_argument("--cells-per-set", type=float, required=True)
parser.add_argument("--merge", type=float, default=0.0)
parser.add_argument("--grid", type=float, default=10.0)
args = parser.parse_args()

# ============================================================================
# Placed registers and cells
# ============================================================================
registers, cells = [], []
with open(args.places) as places:
    for number, line in enumerate(places, 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("register", "cell"):
            fail(f"{args.places}:{number}: cannot read '{line.strip()}'")
        point = (float(fields[1]), float(fields[2]))
        (registers if fields[0] == "register" else cells).append(point)
if not registers or not cells:
    fail(f"{args.places} holds {len(registers)} registers and {len(cells)} cells")

# ============================================================================
# Candidate sites
# ============================================================================

# Sites are taken on a grid at registers, so that every site lies among
# standard cells and none falls on an SRAM.
candidates = sorted({
    (round(x / args.grid) * args.grid, round(y / args.grid) * args.grid) for x, y in registers
})

bucket_size = args.radius
buckets = {}
for index, (x, y) in enumerate(registers):
    buckets.setdefault((int(x // bucket_size), int(y // bucket_size)), []).append(index)


def within(point):
    x, y = point
    column, row = int(x // bucket_size), int(y // bucket_size)
    found = []
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for index in buckets.get((column + dx, row + dy), ()):
                rx, ry = registers[index]
                if (rx - x) ** 2 + (ry - y) ** 2 <= args.radius ** 2:
                    found.append(index)
    return found


covers = [within(point) for point in candidates]
covered_by = [[] for _ in registers]
for site, indices in enumerate(covers):
    for index in indices:
        covered_by[index].append(site)

# ============================================================================
# Greedy cover
# ============================================================================

# Each step takes the site that reaches the most registers still without a
# cluster, the first in grid order on a tie.
counts = [len(indices) for indices in covers]
open_registers = set(range(len(registers)))
sites = []
while open_registers:
    best = max(range(len(candidates)), key=lambda site: (counts[site], -site))
    if counts[best] == 0:
        fail(f"{len(open_registers)} registers are out of reach of every site")
    sites.append(candidates[best])
    for index in covers[best]:
        if index in open_registers:
            open_registers.discard(index)
            for site in covered_by[index]:
                counts[site] -= 1

# A site whose registers all lie within reach of other sites is dropped,
# the latest taken first.
chosen = [candidates.index(site) for site in sites]
reach = [0] * len(registers)
for site in chosen:
    for index in covers[site]:
        reach[index] += 1
for site in reversed(list(chosen)):
    if all(reach[index] > 1 for index in covers[site]):
        chosen.remove(site)
        for index in covers[site]:
            reach[index] -= 1
sites = [candidates[site] for site in chosen]

# Sites nearer than the merge distance become one cluster at the first.
# A register then lies at most radius plus merge distance from its cluster.
merged = []
for x, y in sites:
    if all((x - mx) ** 2 + (y - my) ** 2 >= args.merge ** 2 for mx, my in merged):
        merged.append((x, y))
sites = merged

# ============================================================================
# Sets by local cell count
# ============================================================================

# Every cell counts for its nearest cluster, and a cluster gets one set of
# spares for each cells_per_set cells that it serves, at least one.
loads = [0] * len(sites)
for x, y in cells:
    nearest = min(range(len(sites)), key=lambda site: (sites[site][0] - x) ** 2 + (sites[site][1] - y) ** 2)
    loads[nearest] += 1

for number, ((x, y), load) in enumerate(zip(sites, loads)):
    sets = max(1, int(math.floor(load / args.cells_per_set + 0.5)))
    print(f"cluster {number:02d} {x:.2f} {y:.2f} {sets} {load}")
