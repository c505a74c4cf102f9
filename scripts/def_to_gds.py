# klayout -zz -rd def_file=FILE -rd lefs="FILES" -rd gds="FILES" -rd tech=FILE -rd out=FILE [-rd allow_empty="CELLS"] -r scripts/def_to_gds.py
# allow_empty names macros that have a LEF and no layout (the kit's fakeram SRAMs)
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = gds.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every instance must have found its cell layout
allowed = set(globals().get("allow_empty", "").split())
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index() and cell.name not in allowed]
if empty:
    print(f"def_to_gds: no layout for {', '.join(sorted(empty)[:10])}", file=sys.stderr)
    sys.exit(1)

layout.write(out)
