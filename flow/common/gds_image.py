"""Render a level's GDS to a PNG, partitions drawn with their own layout.

The supply straps (M4 to M9) and the fill would cover everything below them,
so the picture keeps:
- the cells' active area (light grey), which shows the rows and their density;
- the signal routing on M5 to M7, each layer in its own colour: shapes whose
  narrow side is under WIDE_UM, which the grids' straps (0.4 um and wider) are
  not. M2 to M4 carry most of the short wires and would cover the cells at
  this scale, so they are left out;
- the outline of every macro: the SRAMs (dark frame) and, at the top, the
  partitions (black frame, three pixels), whose own cells and wires are drawn
  from the merged GDS like the top's.

usage: gds_image.py GDS LAYERS.lyp LEF_DIR IMAGE [WIDTH]
(the kit's layer table is read only to find the layers by name; the SRAMs'
GDS cells hold only their pins, so their outlines come from the SIZE of the
LEF of the same name in LEF_DIR)
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDE_UM = 0.1

gds, layer_table, lef_dir, image = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 900

# Layer numbers by name, from the kit's table.
numbers = {}
with open(layer_table) as table:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+) drawing</name>", table.read()):
        numbers[match.group(3)] = (int(match.group(1)), int(match.group(2)))
for needed in ("Active", "M2", "M3", "M4", "M5", "M6", "M7"):
    if needed not in numbers:
        sys.exit(f"gds_image: layer {needed} not found in {layer_table}")

source = db.Layout()
source.read(gds)
top = source.top_cell()
dbu = source.dbu
wide = int(round(WIDE_UM / dbu))

out = db.Layout()
out.dbu = dbu
picture = out.create_cell("picture")


def region_of(name):
    index = source.find_layer(*numbers[name])
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    return region


def put(region, layer, datatype):
    picture.shapes(out.layer(layer, datatype)).insert(region)


# Cells: the active area, merged.
put(region_of("Active").merged(), 1, 0)
# Signal routing: narrow shapes only.
routing = ("M2", "M3", "M4", "M5", "M6", "M7")
shown = ("M5", "M6", "M7")
for offset, name in enumerate(routing):
    if name in shown: put(region_of(name).with_bbox_min(0, wide - 1, False), 10 + offset, 0)

sizes = {}


def sram_box(name, trans):
    """The SRAM's outline from its LEF, placed as its GDS instance is."""
    if name not in sizes:
        try:
            with open(f"{lef_dir}/{name}.lef") as lef:
                match = re.search(r"MACRO\s+" + re.escape(name) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                  lef.read(), re.S)
        except OSError as error:
            sys.exit(f"gds_image: no LEF for {name}: {error}")
        if not match:
            sys.exit(f"gds_image: no SIZE for {name} in {lef_dir}/{name}.lef")
        sizes[name] = db.DBox(0, 0, float(match.group(1)), float(match.group(2))).to_itype(dbu)
    return db.Region(sizes[name].transformed(trans))


# Macro outlines: every instance of the top cell whose master has no further
# standard-cell instances of its own is an SRAM; a master that has is a
# partition.
partitions = db.Region()
srams = db.Region()
for instance in top.each_inst():
    master = source.cell(instance.cell_index)
    box = db.Region(instance.bbox())
    if master.child_instances() > 1000:
        partitions += box
        for inner in master.each_inst():
            inner_master = source.cell(inner.cell_index)
            if inner_master.name.startswith("fake"):
                srams += sram_box(inner_master.name, instance.trans * inner.trans)
    elif master.name.startswith("fake"):
        srams += sram_box(master.name, instance.trans)
# Frames of two and three pixels.
pixel = top.dbbox().width() / width / dbu
put(srams - srams.sized(-int(2 * pixel)), 30, 0)
put(partitions - partitions.sized(-int(3 * pixel)), 31, 0)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.create_layout(True)
view.cellview(cellview).layout().assign(out)
view.cellview(cellview).cell_name = "picture"

colours = [((1, 0), 0xD0D0D0), ((10, 0), 0x1E5BC6), ((11, 0), 0x2E9E44), ((12, 0), 0xD98324),
           ((13, 0), 0xC62828), ((14, 0), 0x7B3FB8), ((15, 0), 0x1B9AAA),
           ((30, 0), 0x404040), ((31, 0), 0x000000)]
for (layer, datatype), colour in colours:
    properties = lay.LayerProperties()
    properties.source = f"{layer}/{datatype}@{cellview + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if layer not in (14, 15) else 9
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

box = top.dbbox()
height = int(width * box.height() / box.width())
if not view.save_image(image, width, height):
    sys.exit(f"gds_image: could not write {image}")
print(f"gds_image: {image} {width} x {height} from {gds}")
