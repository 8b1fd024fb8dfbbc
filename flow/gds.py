# GDS merge
#
# klayout -zz -r flow/gds.py -rd def=DEF -rd out=GDS -rd tech=LYT -rd lefs="TECH.lef CELLS.lef .." -rd gds="A.gds B.gds .."

import os
import pya

# Name the LEF files by absolute path, because the technology's own paths count from the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
config.read_lef_with_def = False

# hand the cells' and SRAMs' layouts to the DEF reader in place of their LEF outlines
libraries = []
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries

layout = pya.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.top_cells()
print("gds: %d top cell(s) %s, %d cells" % (len(top), [cell.name for cell in top], layout.cells()))

# Stop on a master without a layout. The SRAMs' own BITKIT placeholders are empty in the kit.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and "_BITKIT_" not in cell.name]
if len(top) != 1 or empty:
    print("gds: FAIL, cells without shapes %s" % empty[:10])
    raise SystemExit(1)
layout.write(out)
print("gds: wrote %s" % out)
