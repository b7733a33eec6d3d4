import os
import re
import sys

import klayout.db as db

definition, stream = sys.argv[1], sys.argv[2]
top_name = "trc_chip"
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
failures = []

# VIEWS
# Paths stay absolute. A LEF path relative to the wrong folder loses the router's vias with only a warning.
lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
]
# The kit ships no bond pad layout, only its generator, so the pad's layout is the platform's, as its LEF is.
gds_files = [
    f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{kit}/sg13g2_io/gds/sg13g2_io.gds",
    f"{platform}/gds/bondpad_70x70.gds",
    f"{kit}/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds",
    f"{kit}/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds",
]
for path in lef_files + gds_files + [definition]:
    if not os.path.isfile(path):
        sys.exit(f"ERROR missing {path}")

# DEF
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = False

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"ERROR {definition} holds no cell {top_name}")

# The LEF views are replaced by the kit's layouts; vias stay as the DEF reader built them.
masters = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        masters.add(cell.name)
        cell.clear()

# MERGE
for path in gds_files:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(layout.cell(top_name))

# CHECKS
for cell in result.each_cell():
    if cell.name in masters and cell.is_empty():
        failures.append(f"cell {cell.name} has no layout")

if [cell.name for cell in result.top_cells()] != [top_name]:
    failures.append(f"top cells {[cell.name for cell in result.top_cells()]}, not {top_name} alone")

# Every via that the DEF's wiring names must arrive as a cell with shapes, placed in the top cell.
via_pattern = re.compile(r"\)\s+([A-Za-z_][^\s()]*)")
wiring_words = {"NEW", "RECT", "MASK", "VIRTUAL"}
named_vias = set()
with open(definition) as handle:
    in_nets = False
    for line in handle:
        if line.startswith(("NETS", "SPECIALNETS")):
            in_nets = True
        elif line.startswith(("END NETS", "END SPECIALNETS")):
            in_nets = False
        elif in_nets and ")" in line:
            named_vias.update(word for word in via_pattern.findall(line) if word not in wiring_words)

placed_vias = {}
for instance in result_top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        placed_vias[name[4:]] = placed_vias.get(name[4:], 0) + instance.cell_inst.size()

for via in sorted(named_vias):
    if placed_vias.get(via, 0) == 0:
        failures.append(f"via {via} is wired in the DEF but missing from the layout")
    elif result.cell(f"VIA_{via}").is_empty():
        failures.append(f"via {via} has no shapes")

print(f"vias: {len(named_vias)} kinds wired in the DEF, {sum(placed_vias.values())} placed in the layout")
print(f"cells: {len(masters)} masters, {result.cells()} cells in the layout")

if failures:
    for failure in failures:
        print(f"ERROR {failure}")
    sys.exit(1)

result.write(stream)
