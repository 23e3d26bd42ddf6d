#!/usr/bin/env python3
# ============================================================================
# wire_change.py : wire and vias added and removed per layer
# ============================================================================

import argparse
import collections
import re
import sys

VIA_LAYERS = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def via_layer(name):
    for prefix, layer in VIA_LAYERS.items():
        if name.startswith(prefix):
            return layer
    sys.exit(f"wire_change: via {name} has no known cut layer")


def parse_path(text, units):
    """Segments and vias of one ROUTED or NEW path."""
    tokens = re.findall(r"\([^)]*\)|[^\s()]+", text)
    if not tokens:
        return [], []
    layer = tokens[0]
    segments = []
    vias = []
    last = None
    patch = False
    for token in tokens[1:]:
        if patch:
            # a patch of metal at the last point counts as a shape, with no length
            segments.append((layer, last, last, token))
            patch = False
            continue
        if token == "RECT":
            patch = True
            continue
        if token.startswith("("):
            match = POINT.match(token)
            if not match:
                sys.exit(f"wire_change: cannot read point '{token}'")
            x, y = match.group(1), match.group(2)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and (x, y) != last:
                a, b = sorted([last, (x, y)])
                segments.append((layer, a, b, ""))
            last = (x, y)
        elif token in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
            continue
        elif re.match(r"^-?\d+$", token):
            continue
        elif last is not None:
            vias.append((via_layer(token), last, token))
    return segments, vias


def read_nets(path):
    """Routing of every regular net: {name: (segments, vias)}."""
    nets = {}
    units = 1000
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"wire_change: {path} has no NETS section")
    for entry in re.split(r"\n\s*-\s+", "\n" + section.group(1)):
        entry = entry.strip()
        if not entry:
            continue
        name = entry.split()[0]
        segments, vias = [], []
        for path_text in re.findall(r"(?:ROUTED|NEW)\s+(.*?)(?=\s+NEW\s|\s+\+\s|\s*;\s*$)", entry, re.S):
            more_segments, more_vias = parse_path(path_text, units)
            segments += more_segments
            vias += more_vias
        nets[name] = (segments, vias)
    return nets, units


def main():
    parser = argparse.ArgumentParser(description="Wire and vias of the changed nets, per layer.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    args = parser.parse_args()

    base, units = read_nets(args.base)
    changed, _ = read_nets(args.changed)
    names = sorted(name for name in set(base) | set(changed)
                   if base.get(name, ([], [])) != changed.get(name, ([], [])))
    if not names:
        sys.exit("wire_change: no net differs, so there is nothing to report")

    added = collections.Counter()
    removed = collections.Counter()
    vias_added = collections.Counter()
    vias_removed = collections.Counter()
    print(f"{'net':40s} {'base um':>9s} {'now um':>9s} {'added um':>9s} {'removed um':>10s}")
    for name in names:
        before_segments, before_vias = base.get(name, ([], []))
        after_segments, after_vias = changed.get(name, ([], []))
        before, after = collections.Counter(before_segments), collections.Counter(after_segments)
        length = lambda counter: sum(n * (abs(b[0] - a[0]) + abs(b[1] - a[1]))
                                     for (_, a, b, _), n in counter.items()) / units
        for (layer, a, b, _), count in (after - before).items():
            added[layer] += count * (abs(b[0] - a[0]) + abs(b[1] - a[1])) / units
        for (layer, a, b, _), count in (before - after).items():
            removed[layer] += count * (abs(b[0] - a[0]) + abs(b[1] - a[1])) / units
        via_before, via_after = collections.Counter(before_vias), collections.Counter(after_vias)
        for (layer, _, _), count in (via_after - via_before).items():
            vias_added[layer] += count
        for (layer, _, _), count in (via_before - via_after).items():
            vias_removed[layer] += count
        plus = length(after - before)
        minus = length(before - after)
        print(f"{name:40s} {length(before):9.1f} {length(after):9.1f} {plus:9.1f} {minus:10.1f}")

    print()
    print(f"{len(names)} nets changed")
    print(f"{'layer':8s} {'added um':>9s} {'removed um':>10s}")
    for layer in sorted(set(added) | set(removed)):
        print(f"{layer:8s} {added[layer]:9.1f} {removed[layer]:10.1f}")
    print(f"{'cut':8s} {'added':>9s} {'removed':>10s}")
    for layer in sorted(set(vias_added) | set(vias_removed)):
        print(f"{layer:8s} {vias_added[layer]:9d} {vias_removed[layer]:10d}")


if __name__ == "__main__":
    main()
