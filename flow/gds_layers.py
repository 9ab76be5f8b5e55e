import argparse
import sys

import klayout.db as kdb

# GDS layers of the metal and via masks, by the layer map of the kit's
# platform. Every other layer is a base layer.
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
    50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2",
}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS files of one block.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"GDS LAYERS FAIL: no cell {top_name} in {path}")
    return layout, top


def layer_map(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


def texts(layout, top, index):
    found = []
    shapes = kdb.RecursiveShapeIterator(layout, top, index)
    shapes.shape_flags = kdb.Shapes.STexts
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_text():
            text = shape.text.transformed(shapes.trans())
            found.append((text.string, text.x, text.y))
        shapes.next()
    return sorted(found)


def main():
    args = parse_arguments()
    before, before_top = read(args.before, args.top)
    after, after_top = read(args.after, args.top)
    before_layers = layer_map(before)
    after_layers = layer_map(after)
    store = kdb.DeepShapeStore()

    rows = []
    base_changed = []
    for key in sorted(set(before_layers) | set(after_layers)):
        layer, datatype = key
        if key in before_layers:
            first = kdb.Region(before_top.begin_shapes_rec(before_layers[key]), store)
            first_texts = texts(before, before_top, before_layers[key])
        else:
            first, first_texts = kdb.Region(), []
        if key in after_layers:
            second = kdb.Region(after_top.begin_shapes_rec(after_layers[key]), store)
            second_texts = texts(after, after_top, after_layers[key])
        else:
            second, second_texts = kdb.Region(), []
        difference = first ^ second
        polygons = difference.count()
        area = difference.area() * before.dbu * before.dbu
        labels = len(set(first_texts) ^ set(second_texts))
        kind = METAL_LAYERS.get(layer, "base")
        changed = polygons > 0 or labels > 0
        rows.append((layer, datatype, kind, polygons, area, labels, changed))
        if changed and layer not in METAL_LAYERS:
            base_changed.append(f"{layer}/{datatype}")

    with open(args.out, "w", encoding="utf-8") as report:
        report.write(f"# XOR of {args.before} and {args.after}, cell {args.top}, by GDS layer and datatype\n")
        report.write("layer\tdatatype\tmask\txor_polygons\txor_area_um2\tlabels_changed\tchanged\n")
        for layer, datatype, kind, polygons, area, labels, changed in rows:
            report.write(f"{layer}\t{datatype}\t{kind}\t{polygons}\t{area:.3f}\t{labels}\t{'yes' if changed else 'no'}\n")

    masks = sorted({METAL_LAYERS[row[0]] for row in rows if row[6] and row[0] in METAL_LAYERS},
                   key=lambda name: list(METAL_LAYERS.values()).index(name))
    print(f"Layers compared: {len(rows)}; metal and via masks that differ: {', '.join(masks) or 'none'}")
    if base_changed:
        print(f"GDS LAYERS FAIL: base layers differ: {', '.join(base_changed)}")
        return 1
    print("GDS LAYERS PASS: no base layer differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
