# ============================================================================
# def_to_gds.py : final DEF streamed with the cell and SRAM layouts
# ============================================================================
# Run by KLayout: klayout -zz -r def_to_gds.py -rd source=DEF -rd lyt=LYT
# -rd views=VIEW_DIR -rd out=GDS

import os
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
platform = os.path.join(flow_home, "platforms", "sky130hd")
sram_dir = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros")
srams = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]


# KLayout ends with status 0 on sys.exit with a message, so a failure is
# printed and ends with status 1.
def fail(message):
    print(f"def_to_gds: {message}", file=sys.stderr)
    sys.exit(1)


# LEF views and cell layouts
lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
] + [os.path.abspath(os.path.join(views, name + ".lef")) for name in srams]
layout_files = [
    os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
] + [os.path.join(sram_dir, "gds", name + ".gds") for name in srams]
for path in lef_files + layout_files + [lyt, source]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# The technology gives the layer map and the DEF options. The LEF paths
# are given in full, because the technology's own are taken from the DEF's
# folder, and a via that is not found is lost with only a warning.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = layout_files
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()

# Every cell must have come with a layout.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
if empty:
    fail(f"{len(empty)} cells have no layout, such as {empty[:5]}")

# Pin shapes of the top cell are drawn on the metal too (datatype 16 to 20),
# since the DRC deck and the router's wires count them as metal.
copied = 0
for number in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    region = pya.Region(top.shapes(pin))
    top.shapes(drawing).insert(region)
    copied += region.count()

# KLayout dates the library and every structure with the time of writing
# unless told not to. The file is written without dates, so that a rebuild
# of the same DEF gives the same bytes and can be compared by its SHA-256.
save_options = pya.SaveLayoutOptions()
save_options.set_format_from_filename(out)
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"def_to_gds: {top.name}, {layout.cells()} cells, {copied} pin shapes copied to metal, wrote {out}")
