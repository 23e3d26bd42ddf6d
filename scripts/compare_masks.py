# ============================================================================
# compare_masks.py : mask layers of a metal ECO against its base
# ============================================================================
# Run by KLayout: klayout -zz -r compare_masks.py -rd base=GDS -rd eco=GDS
# -rd allowed="met1 via met2"

import sys

import pya

# ============================================================================
# sky130 layer names
# ============================================================================
LAYER_NAMES = {
    (64, 20): "nwell", (64, 16): "nwell.pin", (64, 5): "nwell.label",
    (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1",
    (67, 20): "li1", (67, 16): "li1.pin", (67, 5): "li1.label", (67, 44): "mcon",
    (68, 20): "met1", (68, 16): "met1.pin", (68, 5): "met1.label", (68, 44): "via",
    (69, 20): "met2", (69, 16): "met2.pin", (69, 5): "met2.label", (69, 44): "via2",
    (70, 20): "met3", (70, 16): "met3.pin", (70, 5): "met3.label", (70, 44): "via3",
    (71, 20): "met4", (71, 16): "met4.pin", (71, 5): "met4.label", (71, 44): "via4",
    (72, 20): "met5", (72, 16): "met5.pin", (72, 5): "met5.label",
    (78, 44): "hvtp", (81, 4): "areaid.standardc", (93, 44): "nsdm", (94, 20): "psdm",
    (95, 20): "npc", (235, 4): "prBoundary",
}


# KLayout ends with status 0 on sys.exit with a message, so a failure is
# printed and ends with status 1.
def fail(message):
    print(f"compare_masks: {message}", file=sys.stderr)
    sys.exit(1)


def layer_name(key):
    return LAYER_NAMES.get(key, f"{key[0]}/{key[1]}")


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


def local_region(layout, cell, keys, key):
    if key not in keys:
        return pya.Region()
    return pya.Region(cell.shapes(keys[key]))


def placements(layout, cell):
    names = {index: layout.cell_name(index) for index in range(layout.cells())}
    placed = {}
    for inst in cell.each_inst():
        array = (str(inst.a), str(inst.b), inst.na, inst.nb) if inst.is_regular_array() else None
        placed.setdefault((names[inst.cell_index], str(inst.cplx_trans), array), []).append(inst.bbox())
    return placed


# ============================================================================
# Layouts
# ============================================================================
base = read(globals()["base"])
eco = read(globals()["eco"])
allowed = set(globals().get("allowed", "").split())
if base.dbu != eco.dbu:
    fail(f"database units differ: {base.dbu} and {eco.dbu}")
base_top = base.top_cell()
eco_top = eco.top_cell()
if base_top.name != eco_top.name:
    fail(f"top cells differ: {base_top.name} and {eco_top.name}")
base_keys = layer_keys(base)
eco_keys = layer_keys(eco)
keys = sorted(set(base_keys) | set(eco_keys))

# ============================================================================
# Cells below the top
# ============================================================================

# A cell of the same name must be the same in both layouts. A cell that
# differs, or that only one layout holds, counts wherever the top places it.
changed_cells = set()
for cell in base.each_cell():
    if cell.cell_index() == base_top.cell_index():
        continue
    other = eco.cell(cell.name)
    if other is None:
        changed_cells.add(cell.name)
        continue
    if set(placements(base, cell)) != set(placements(eco, other)):
        changed_cells.add(cell.name)
        continue
    for key in keys:
        if not (local_region(base, cell, base_keys, key) ^ local_region(eco, other, eco_keys, key)).is_empty():
            changed_cells.add(cell.name)
            break
for cell in eco.each_cell():
    if base.cell(cell.name) is None:
        changed_cells.add(cell.name)

# ============================================================================
# Top cell
# ============================================================================

# The flat layouts can only differ where the top's own shapes differ or
# where the top places a cell differently, so that area bounds the flat
# comparison.
suspect = pya.Region()
for key in keys:
    suspect += local_region(base, base_top, base_keys, key) ^ local_region(eco, eco_top, eco_keys, key)

base_placed = placements(base, base_top)
eco_placed = placements(eco, eco_top)
moved = set(base_placed) ^ set(eco_placed)
for placed in (base_placed, eco_placed):
    for key, boxes in placed.items():
        if key in moved or key[0] in changed_cells:
            for box in boxes:
                suspect.insert(box)
suspect.merge()
print(f"compare_masks: {len(changed_cells)} cells below the top differ, {len(moved)} placements differ")


def flat_region(layout, top, layer_keys_of, key, area):
    if key not in layer_keys_of or area.is_empty():
        return pya.Region()
    shapes = top.begin_shapes_rec(layer_keys_of[key])
    shapes.confine_region(area)
    return pya.Region(shapes) & area


# ============================================================================
# Layers
# ============================================================================
um2 = base.dbu * base.dbu
rows = []
for key in keys:
    before = flat_region(base, base_top, base_keys, key, suspect)
    after = flat_region(eco, eco_top, eco_keys, key, suspect)
    added = (after - before).area() * um2
    removed = (before - after).area() * um2
    if added == 0 and removed == 0:
        continue
    rows.append((layer_name(key), key, added, removed))

print(f"{'layer':<18} {'gds':>7} {'added um2':>12} {'removed um2':>12}  verdict")
unexpected = []
for name, key, added, removed in rows:
    verdict = "allowed" if name in allowed else "NOT ALLOWED"
    if name not in allowed:
        unexpected.append(name)
    print(f"{name:<18} {key[0]:>3}/{key[1]:<3} {added:>12.3f} {removed:>12.3f}  {verdict}")
unchanged = [layer_name(key) for key in keys if layer_name(key) not in {row[0] for row in rows}]
print(f"compare_masks: {len(rows)} layers changed, {len(unchanged)} unchanged ({', '.join(unchanged)})")

if unexpected:
    fail(f"layers outside the allowed list changed: {', '.join(unexpected)}")
print(f"compare_masks: PASS, only {', '.join(sorted(allowed))} may change")
