# ============================================================================
# spare_image.py : layout picture with the spare clusters marked
# ============================================================================
# Run by KLayout: klayout -zz -r spare_image.py -rd gds=GDS -rd source=DEF
# -rd out=PNG, with SPARES_USED naming the list of used spares

import os
import re
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so a failure is
# printed and ends with status 1.
def fail(message):
    print(f"spare_image: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Spare cells and SRAMs of the DEF
# ============================================================================
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
spare_name = re.compile(r"^spare_c(\d+)_")
filler = re.compile(r"^sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_")
spares = []
srams = []
cells = []
die = None
try:
    with open(source) as channel:
        inside = False
        for line in channel:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = placed.match(line)
                if not match:
                    fail(f"unparsed component line {line.strip()!r}")
                if filler.match(match.group(2)):
                    continue
                entry = (match.group(1), match.group(2), int(match.group(3)), int(match.group(4)))
                if match.group(2).startswith("sky130_sram_"):
                    srams.append(entry)
                elif spare_name.match(match.group(1)):
                    spares.append(entry)
                else:
                    cells.append(entry)
except OSError as error:
    fail(f"cannot read {source}: {error}")
if die is None:
    fail(f"{source} has no DIEAREA")
if not spares:
    fail(f"{source} holds no spare cells")

# ============================================================================
# Used spares
# ============================================================================
used = set()
used_file = os.environ.get("SPARES_USED", "")
if used_file:
    try:
        listing = open(used_file).read().splitlines()
    except OSError as error:
        fail(f"cannot read the used spares list {used_file}: {error}")
    for line in listing:
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#"):
            used.add(fields[0])
    missing = used - {entry[0] for entry in spares}
    if missing:
        fail(f"used spares not in {source}: {', '.join(sorted(missing))}")

# ============================================================================
# Layout and marks
# ============================================================================
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
if layout.dbu != 0.001:
    fail(f"{gds} has a database unit of {layout.dbu} um, the DEF 0.001 um")

cell_layer = layout.layer(235, 4)
sram_mark = layout.layer(pya.LayerInfo(1000, 0, "SRAM"))
spare_mark = layout.layer(pya.LayerInfo(1001, 0, "spare cells"))
cluster_mark = layout.layer(pya.LayerInfo(1002, 0, "clusters"))
die_mark = layout.layer(pya.LayerInfo(1003, 0, "die"))
logic_mark = layout.layer(pya.LayerInfo(1004, 0, "logic cells"))
used_mark = layout.layer(pya.LayerInfo(1005, 0, "used spare cells"))

top.shapes(die_mark).insert(pya.Path([die.p1, pya.Point(die.right, die.bottom), die.p2,
                                      pya.Point(die.left, die.top), die.p1], 4000))
for name, master, x, y in srams:
    cell = layout.cell(master)
    if cell is None:
        fail(f"{gds} has no cell {master}")
    top.shapes(sram_mark).insert(cell.bbox().moved(x, y))

# Logic cells are drawn darker than the fill, so the spares can be seen
# against the logic that they serve.
boxes = {}
for name, master, x, y in cells:
    if master not in boxes:
        cell = layout.cell(master)
        if cell is None:
            fail(f"{gds} has no cell {master}")
        boxes[master] = cell.bbox()
    top.shapes(logic_mark).insert(boxes[master].moved(x, y))

# Each spare is drawn 8 um square, so that one stands out at the size of
# the picture, a used one in green, and each cluster gets a ring and its
# number.
clusters = {}
for name, master, x, y in spares:
    cell = layout.cell(master)
    if cell is None:
        fail(f"{gds} has no cell {master}")
    centre = cell.bbox().moved(x, y).center()
    mark = used_mark if name in used else spare_mark
    top.shapes(mark).insert(pya.Box(centre.x - 4000, centre.y - 4000, centre.x + 4000, centre.y + 4000))
    clusters.setdefault(spare_name.match(name).group(1), []).append(centre)
for number, points in sorted(clusters.items()):
    x = sum(point.x for point in points) // len(points)
    y = sum(point.y for point in points) // len(points)
    ring = pya.Polygon.ellipse(pya.Box(x - 30000, y - 30000, x + 30000, y + 30000), 48)
    top.shapes(cluster_mark).insert(pya.Region(ring) - pya.Region(ring.sized(-3000)))
    top.shapes(cluster_mark).insert(pya.Text(number, pya.Trans(x + 32000, y + 20000)))

# ============================================================================
# Picture
# ============================================================================
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#b00000")
view.set_config("default-text-size", "40")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "false")
view.set_config("grid-visible", "false")
view.max_hier()

styles = {
    (235, 4): ("#dcdcdc", 0),
    (1004, 0): ("#a0a0a0", 0),
    (1000, 0): ("#7da7d9", 0),
    (1003, 0): ("#404040", 0),
    (1001, 0): ("#e00000", 0),
    (1002, 0): ("#b00000", 0),
    (1005, 0): ("#008000", 0),
}
view.clear_layers()
for (number, datatype), (color, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

margin = 60000
view.zoom_box(pya.DBox(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin) * layout.dbu)
width = 1600
height = int(width * (die.height() + 2 * margin) / (die.width() + 2 * margin))
view.save_image(out, width, height)
print(f"spare_image: {len(spares)} spare cells ({len(used)} used) in {len(clusters)} clusters, wrote {out}")
