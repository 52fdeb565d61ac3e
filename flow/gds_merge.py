# ======================================================================
# gds_merge.py
# Routed DEF and kit cell GDS into one GDS
# ======================================================================

import sys

import pya

# ---------------------------------------------------------------- inputs
# Given with -rd on the KLayout command line.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()

# Macros come in as empty cells named by their LEF, to be filled from the
# cell GDS below. The technology file names its LEF relative to its own
# folder, so the list above replaces it with full paths.
lefdef.macro_resolution_mode = 2

# ---------------------------------------------------------------- read
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for gds in gds_files.split():
    layout.read(gds)

# ---------------------------------------------------------------- prune
# Cells of the kit that the design does not use become extra top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty()})
missing = [name for name in empty if not name.startswith(allow_empty)]
if missing:
    print("gds_merge: cells without layout: " + " ".join(missing))
    sys.exit(1)
print("gds_merge: %d cells, empty by design: %s" % (layout.cells(), " ".join(empty)))

# ---------------------------------------------------------------- write
# The writer would stamp the time of the run into every BGNLIB and BGNSTR
# record and take the library name from the last kit GDS read, so both are
# set here to keep the file the same from one build to the next.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_libname = lib_name
save.gds2_write_timestamps = False
save.gds2_write_cell_properties = False
save.gds2_write_file_properties = False
layout.write(out_file, save)
print("gds_merge: library %s written without time stamps" % lib_name)
