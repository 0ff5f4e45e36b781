import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("image")
parser.add_argument("--lef", nargs="+", default=[], help="LEFs that give the size of cells without layout")
parser.add_argument("--block", default="", help="hardened block whose outline is drawn")
parser.add_argument("--width", type=int, default=1200, help="pixels along the longer side")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)

# MARKERS
# The kit's SRAM models have no layout, so each is drawn as a box of its LEF size.
sizes = {}
for lef in args.lef:
    with open(lef) as stream:
        text = stream.read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))
sram_layer = layout.layer(1000, 0)
block_layer = layout.layer(1001, 0)
srams = 0
for cell in layout.each_cell():
    if cell.name in sizes and cell.is_empty():
        width, height = sizes[cell.name]
        cell.shapes(sram_layer).insert(db.DBox(0, 0, width, height))
        srams += 1
if args.lef and not srams:
    raise SystemExit(f"gds_image: no empty cell of {', '.join(sorted(sizes))} in {args.gds}")

if args.block:
    block = layout.cell(args.block)
    if block is None:
        raise SystemExit(f"gds_image: no cell {args.block} in {args.gds}")
    box = block.dbbox()
    for edge in (db.DBox(box.left, box.bottom, box.right, box.bottom + 1.0),
                 db.DBox(box.left, box.top - 1.0, box.right, box.top),
                 db.DBox(box.left, box.bottom, box.left + 1.0, box.top),
                 db.DBox(box.right - 1.0, box.bottom, box.right, box.top)):
        block.shapes(block_layer).insert(edge)

# LAYERS
# M2 to M7 in light colours under the markers; M8 and M9 carry only the supply and would cover the rest.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for source, colour in (("20/0", 0xd8d8d8), ("30/0", 0xc8d8e8), ("40/0", 0x9cc3e6), ("50/0", 0xa8d8a0),
                       ("60/0", 0xf6dcb8), ("70/0", 0xe89a9a), ("1000/0", 0x1f3a93), ("1001/0", 0xc00000)):
    props = lay.LayerPropertiesNode()
    props.source = f"{source}@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()

box = layout.top_cell().dbbox()
scale = args.width / max(box.width(), box.height())
view.zoom_box(box)
view.save_image(args.image, int(box.width() * scale), int(box.height() * scale))
print(f"gds_image: wrote {args.image}, {srams} SRAM cells marked")
