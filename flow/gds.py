import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_net_names = False
lefdef.produce_inst_names = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# The cells read from LEF hold only pins and obstructions. They are emptied and take the
# drawn layout from the kit's GDS, which is read into the same cells by name. The router's
# vias are drawn from the technology LEF and stay as they are.
placed = set()
for instance in top_cell.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        placed.add(instance.cell.name)
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and cell.name in placed:
        cell.clear()
for path in cells.split():
    layout.read(path)

# layers that the map gives no GDS number are left out
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer < 0:
        layout.delete_layer(index)

missing = sorted(name for name in placed if layout.cell(name).is_empty())
if missing:
    raise RuntimeError("cells without layout: " + " ".join(missing))

output = pya.Layout()
output.dbu = layout.dbu
copy = output.create_cell(top)
copy.copy_tree(top_cell)
# no time stamps, so that two builds of one layout give the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
output.write(gds_file, save)

print("gds: %s, %d cells, top %s, %d instances" % (gds_file, output.cells(), top, top_cell.child_instances()))
