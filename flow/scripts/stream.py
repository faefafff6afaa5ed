# GDS of a level: its DEF read with the platform's layer map, the standard cells' own GDS merged in as instances
# (klayout -zz -rd design=... -rd def_file=... -rd out=... -rd tech=... -rd lefs=... -rd gds_files=...)
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The technology's LEF path counts from the DEF's folder, so every LEF is named here with its full path.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
# Every LEF macro gets its LEF body, FOREIGN or not: standard cells and hardened blocks are cleared below and
# filled from their GDS, and a macro without GDS keeps it. With the reader's default a macro that names a
# FOREIGN cell came out empty (the bank on the top).
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cell bodies from LEF are dropped and filled from the kit's GDS; DEF vias stay. A macro that the kit ships
# without GDS (lef_only) keeps the body that its LEF gives, its pins and obstructions.
lef_only_cells = set(lef_only.split()) if "lef_only" in globals() else set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and cell.name not in lef_only_cells:
        cell.clear()
for name in gds_files.split():
    layout.read(name)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
print("stream: %d cells, %d instances in %s" % (output.cells() - 1, output.top_cell().child_instances(), design))
output.write(out)
sys.exit(1 if errors else 0)
