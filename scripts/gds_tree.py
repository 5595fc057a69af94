"""Compare the flattened trees of macros in a merged GDS with their own GDS files."""

import argparse
import collections
import sys
import time

import klayout.db as db


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"FAIL {path} can't be read: {str(error).splitlines()[0]}")
        sys.exit(2)
    return layout


def layers_of(layout):
    layers = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        layers.setdefault((info.layer, info.datatype), []).append(layer_index)
    return layers


# flat shape count from the hierarchy, without flattening
def flat_count(layout, cell_index, layer_indexes, memo):
    if cell_index in memo:
        return memo[cell_index]
    cell = layout.cell(cell_index)
    count = sum(cell.shapes(layer_index).size() for layer_index in layer_indexes)
    for inst in cell.each_inst():
        count += inst.size() * flat_count(layout, inst.cell_index, layer_indexes, memo)
    memo[cell_index] = count
    return count


def flat_labels(layout, cell, layer_indexes):
    labels = []
    for layer_index in layer_indexes:
        texts = db.Texts(cell.begin_shapes_rec(layer_index))
        labels.extend((text.string, text.x, text.y) for text in texts.each())
    return labels


# one pass over the tiles for all layers, each layer's XOR to its own region
def xor_counts(final, final_cell, source, source_cell, keys, final_layers, source_layers, threads, tile):
    processor = db.TilingProcessor()
    processor.dbu = final.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    differences = []
    script = []
    for number, key in enumerate(keys):
        operands = []
        for side, layout, cell, layers in (("a", final, final_cell, final_layers),
                                           ("b", source, source_cell, source_layers)):
            names = []
            for layer_index in layers.get(key) or [empty_layer(layout)]:
                names.append(f"{side}{number}_{len(names)}")
                processor.input(names[-1], layout, cell.cell_index(), layer_index)
            operands.append("(" + " + ".join(names) + ")")
        differences.append(db.Region())
        processor.output(f"o{number}", differences[-1])
        script.append(f"_output(o{number}, {operands[0]} ^ {operands[1]}, true);")
    processor.queue("\n".join(script))
    processor.execute("gds tree xor")
    return [region.merged().count() for region in differences]


def empty_layer(layout):
    if not hasattr(layout, "empty_index"):
        layout.empty_index = layout.insert_layer(db.LayerInfo())
    return layout.empty_index


def label_count(final_labels, source_labels):
    final_counter = collections.Counter(final_labels)
    source_counter = collections.Counter(source_labels)
    return sum((final_counter - source_counter).values()) + sum((source_counter - final_counter).values())


def compare(name, final, source, threads, tile):
    final_cell = final.cell(name)
    source_cell = source.cell(name)
    if final_cell is None:
        print(f"{name} missing from the merged GDS FAIL")
        return False
    final_layers = layers_of(final)
    source_layers = layers_of(source)

    start = time.time()
    keys = []
    counts = {}
    for key in sorted(set(final_layers) | set(source_layers)):
        final_count = flat_count(final, final_cell.cell_index(), final_layers.get(key, []), {})
        source_count = flat_count(source, source_cell.cell_index(), source_layers.get(key, []), {})
        if final_count or source_count:
            keys.append(key)
            counts[key] = (final_count, source_count)
    polygon_differences = xor_counts(final, final_cell, source, source_cell, keys, final_layers, source_layers,
                                     threads, tile)

    differences = 0
    layer_lines = []
    for key, polygons in zip(keys, polygon_differences):
        labels = label_count(flat_labels(final, final_cell, final_layers.get(key, [])),
                             flat_labels(source, source_cell, source_layers.get(key, [])))
        if polygons or labels:
            differences += polygons + labels
            layer_lines.append(f"  layer {key[0]}/{key[1]} shapes {counts[key][0]} against {counts[key][1]}, "
                               f"xor polygons {polygons}, labels {labels}")
    shapes = sum(counts[key][1] for key in keys)

    verdict = "PASS" if differences == 0 else "FAIL"
    print(f"{name} layers {len(keys)} shapes {shapes} differences {differences} "
          f"time {time.time() - start:.1f} s {verdict}")
    for line in layer_lines:
        print(line)
    return differences == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final", help="merged GDS")
    parser.add_argument("sources", nargs="+", help="GDS files of the macros and partitions it holds")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tile", type=float, default=50.0, help="XOR tile size in um")
    arguments = parser.parse_args()

    start = time.time()
    final = read_layout(arguments.final)
    tops = [final.cell(cell_index).name for cell_index in final.each_top_cell()]
    print(f"merged {arguments.final}, top cell {' '.join(tops)}")
    passed = 0
    failed = 0
    for path in arguments.sources:
        source = read_layout(path)
        names = [source.cell(cell_index).name for cell_index in source.each_top_cell()]
        if not names:
            print(f"FAIL {path} holds no cell")
            failed += 1
        for name in names:
            if compare(name, final, source, arguments.threads, arguments.tile):
                passed += 1
            else:
                failed += 1

    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"gds tree: {passed + failed} cells compared, {passed} passed, {failed} failed, "
          f"{time.time() - start:.0f} s {verdict}")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
