"""Lists the GDS layers whose drawn shapes differ between two layouts of the same top cell."""
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_layer_diff.py BEFORE.gds AFTER.gds")
    before, after = load(sys.argv[1]), load(sys.argv[2])
    top_before, top_after = before.top_cell(), after.top_cell()
    if top_before.name != top_after.name:
        sys.exit(f"top cells differ: {top_before.name} and {top_after.name}")
    layers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    changed = 0
    print(f"{'layer':>8} {'before':>10} {'after':>10} {'xor polygons':>13} {'xor area um2':>13}")
    for layer, datatype in layers:
        regions = []
        for layout, top in ((before, top_before), (after, top_after)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * before.dbu * before.dbu
        if count:
            changed += 1
        print(f"{layer:>5}/{datatype:<2} {regions[0].count():>10} {regions[1].count():>10} {count:>13} {area:>13.4f}")
    print(f"{changed} of {len(layers)} layers differ")


if __name__ == "__main__":
    main()
