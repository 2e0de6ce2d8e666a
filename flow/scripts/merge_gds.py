# GDS of a routed level from its DEF, with the kit's cell layouts merged in

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = False

# Wires and placement from the DEF, each cell first as its LEF abstract
layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cell()
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros |= set(re.findall(r"^MACRO (\S+)", lef.read(), re.M))
used = {layout.cell(index).name for index in top.each_child_cell()} & macros

# Cell layouts replace the abstracts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in gds.split():
    probe = pya.Layout()
    probe.read(path)
    drawn |= {cell.name for cell in probe.each_cell() if not cell.bbox().empty()}
    layout.read(path, merge)

# Every cell needs a drawn layout, but for those that the kit ships empty
missing = sorted(name for name in used if name not in drawn and not re.fullmatch(allow_empty, name))
empty = sorted(name for name in used if name not in drawn and re.fullmatch(allow_empty, name))
print(f"gds: {len(used)} masters, {len(empty)} left as abstracts ({', '.join(empty)})")
if missing:
    print(f"gds: no layout for {len(missing)} masters: {', '.join(missing[:20])}")
    sys.exit(1)

# Only the level and what it places, not the rest of the kit's cells
top.name = level
selection = pya.SaveLayoutOptions()
selection.select_cell(top.cell_index())
layout.write(out, selection)
print(f"gds: wrote {out}")
