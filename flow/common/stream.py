import hashlib
import sys

import pya


# the routed design, with the cells' LEF views as placeholders; def_file,
# lefs, gds_files, map_file and out_file are given by klayout -rd
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = map_file
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_cell_outlines = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the placed cells' LEF views are emptied and marked as ghosts, to be filled
# from the GDS files
placed = []
for cell_index in list(top.each_child_cell()):
    cell = layout.cell(cell_index)
    if cell.name.startswith("VIA_"):
        continue
    cell.clear()
    cell.ghost_cell = True
    placed.append(cell.name)

layer_indexes = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    layer_indexes.setdefault((info.layer, info.datatype), layer_index)


def target_layer(info):
    key = (info.layer, info.datatype)
    if key not in layer_indexes:
        layer_indexes[key] = layout.layer(info.layer, info.datatype)
    return layer_indexes[key]


# A cell's digest covers its merged shapes and its labels on each layer and
# its instances by the digests of their cells, so two cells of the same name
# are taken as one only when their whole trees draw the same. Text size and
# alignment are left out, because the kit's SRAMs give the same cells (such
# as RSC_IHPSG13_FILL1) labels that differ in nothing else.
def digest(source, cell_index, memo):
    if cell_index in memo:
        return memo[cell_index]
    cell = source.cell(cell_index)
    regions = {}
    texts = {}
    for layer_index in source.layer_indexes():
        shapes = cell.shapes(layer_index)
        if shapes.is_empty():
            continue
        info = source.get_info(layer_index)
        key = (info.layer, info.datatype)
        regions.setdefault(key, pya.Region()).insert(shapes)
        texts.setdefault(key, []).extend(f"{text.string} {text.trans}" for text in pya.Texts(shapes).each())
    lines = []
    for key in sorted(regions):
        polygons = sorted(str(polygon) for polygon in regions[key].merged().each())
        lines.append(f"{key[0]}/{key[1]} " + ";".join(polygons) + " | " + ";".join(sorted(texts[key])))
    instances = []
    for inst in cell.each_inst():
        array = inst.cell_inst
        child = digest(source, inst.cell_index, memo)
        instances.append(f"{child} {array.cplx_trans} {array.a} {array.b} {array.na} {array.nb}")
    lines.extend(sorted(instances))
    memo[cell_index] = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    return memo[cell_index]


# every file is read into a layout of its own and the trees of the placed
# cells it brings are copied in. A cell whose name is taken by a different
# drawing is copied under the name NAME__MACRO of the placed cell above it,
# while a cell that draws the same as the one already there is shared.
merged_digests = {}
renamed = []


def copy_cell(source, source_cell, target, mapping):
    for layer_index in source.layer_indexes():
        shapes = source_cell.shapes(layer_index)
        if not shapes.is_empty():
            target.shapes(target_layer(source.get_info(layer_index))).insert(shapes)
    for inst in source_cell.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = mapping[inst.cell_index]
        if inst.prop_id:
            target.insert(array, inst.prop_id)
        else:
            target.insert(array)


def place_tree(source, cell_index, macro, mapping, source_digests):
    if cell_index in mapping:
        return
    source_cell = source.cell(cell_index)
    for child_index in source_cell.each_child_cell():
        place_tree(source, child_index, macro, mapping, source_digests)

    name = source_cell.name
    candidate = name
    number = 1
    while True:
        target = layout.cell(candidate)
        if target is None:
            target = layout.create_cell(candidate)
        elif target.ghost_cell:
            target.ghost_cell = False
        elif digest(layout, target.cell_index(), merged_digests) == digest(source, cell_index, source_digests):
            mapping[cell_index] = target.cell_index()
            return
        else:
            number += 1
            candidate = f"{name}__{macro}" if number == 2 else f"{name}__{macro}_{number}"
            continue
        copy_cell(source, source_cell, target, mapping)
        mapping[cell_index] = target.cell_index()
        if candidate != name:
            renamed.append(candidate)
        return


for file_name in gds_files.split():
    source = pya.Layout()
    source.read(file_name)
    mapping = {}
    source_digests = {}
    for name in placed:
        cell = source.cell(name)
        if cell is not None and layout.cell(name).ghost_cell:
            place_tree(source, cell.cell_index(), name, mapping, source_digests)

missing = sorted(name for name in placed if layout.cell(name).is_empty())
if missing:
    sys.exit("no layout for cells: " + " ".join(missing))
for cell_index in list(layout.each_top_cell()):
    if cell_index != top.cell_index():
        layout.prune_cell(cell_index, -1)

# the block's own pin shapes must also stand on the drawing datatype, or the
# wires of the level above can stop short of them
layers = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    layers.setdefault((info.layer, info.datatype), []).append(layer_index)


def top_region(key):
    region = pya.Region()
    for layer_index in layers.get(key, []):
        region += pya.Region(top.shapes(layer_index))
    return region


pin_copies = 0
for number, datatype in list(layers):
    if datatype != 2:
        continue
    uncovered = top_region((number, 2)) - top_region((number, 0))
    if not uncovered.is_empty():
        drawing = layers[(number, 0)][0] if (number, 0) in layers else layout.layer(number, 0)
        top.shapes(drawing).insert(uncovered)
        pin_copies += uncovered.count()

for name in sorted(renamed):
    print(f"stream: renamed {name}")
layout.write(out_file)
print(f"stream: {top.name}, {len(placed)} cells from GDS, {pin_copies} pin shapes copied to drawing, wrote {out_file}")
