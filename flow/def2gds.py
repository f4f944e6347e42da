# ============================================================================
# def2gds.py : routed DEF merged with the cell GDS
# ============================================================================
# klayout -zz -rd def_file=D -rd gds_file=G -rd platform=P -rd black_boxes=RE
#   -rd lefs="L1 L2 ..." -r flow/def2gds.py
import re
import sys

import pya


def fail(message):
    print(f"def2gds: {message}")
    sys.exit(1)


# ============================================================================
# Technology and layer map
# ============================================================================
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# Cells come from the kit's GDS; a master that it lacks stays an empty cell
# and is allowed only for the memories, which the kit ships without layout.
cell_libraries = []
for vt in ("L", "SL", "R"):
    library = pya.Layout()
    library.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")
    cell_libraries.append(library)
lefdef.macro_layouts = cell_libraries
lefdef.macro_resolution_mode = 2

# ============================================================================
# Merge
# ============================================================================
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "sjc":
    fail(f"top cell is {top.name if top else 'missing'}, not sjc")

# Vias and the like are drawn by the reader, so only an empty cell is a hole.
known = set()
for library in cell_libraries:
    known.update(cell.name for cell in library.each_cell())
allowed = re.compile(black_boxes)
used = {layout.cell(index).name for index in top.each_child_cell()}
empty = sorted(name for name in used if layout.cell(name).is_empty() and name not in known)
missing = [name for name in empty if not allowed.fullmatch(name)]
if missing:
    fail(f"no layout for {len(missing)} masters: {' '.join(missing[:10])}")

layout.write(gds_file)
print(f"def2gds: {top.name} with {len(used)} masters, black boxes: {' '.join(empty) or 'none'}")
