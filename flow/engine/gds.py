import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the routed top with the layouts of its cells and partitions.")
parser.add_argument("--top", required=True)
parser.add_argument("--technology", required=True, help="KLayout technology file")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of the hardened partitions")
parser.add_argument("--abstract", default="fake(ram|regfile)_.*", help="cells that the kit gives as LEF only")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF with the kit's layer map
# The LEF files are given with full paths. The technology's own paths count from the DEF's
# folder, and a DEF read from elsewhere then loses its vias with no more than a warning.
technology = db.Technology()
technology.load(args.technology)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# standard cells from the kit, partitions from their own GDS
# The kit's memories have no drawn layout and keep the pins of their LEF abstract.
abstract = re.compile(args.abstract)
blocks = {}
for path in args.blocks:
    source = db.Layout()
    source.read(path)
    blocks[source.top_cell().name] = source
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or abstract.fullmatch(cell.name):
        continue
    cell.clear()
for path in args.cells:
    layout.read(path)
for name, source in blocks.items():
    target = layout.cell(name)
    if target is None:
        sys.exit(f"the DEF places no {name}")
    target.copy_tree(source.top_cell())

# pin metal
# The DEF's pins come in on the pin datatype alone. They are drawn as metal in the top cell as
# well, so that wires from outside meet metal at the ports and at the partitions' pins.
pin_datatype, drawn_datatype = 251, 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    shapes = db.Region(top.shapes(index))
    for instance in top.each_inst():
        if instance.cell.name in blocks:
            shapes += db.Region(instance.cell.shapes(index)).transformed(instance.cplx_trans)
    top.shapes(layout.layer(info.layer, drawn_datatype)).insert(shapes)

# every cell drawn, the kit's memories aside
empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty() and not abstract.fullmatch(cell.name)})
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty)}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(args.out)
print(f"wrote {args.out}: {len(list(top.each_inst()))} instances, {layout.cells()} cells")
