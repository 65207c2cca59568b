"""Lists the GDS layers whose drawn shapes differ between two layouts of the same top cell, named by the
kit's layer properties file if one is given."""
import re
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def layer_names(path):
    text = open(path).read()
    pattern = r"<name>\s*\d+\s*/\s*\d+\s+(\S+)[^<]*</name>\s*<source>(\d+)/(\d+)@\d+</source>"
    return {(int(layer), int(datatype)): name for name, layer, datatype in re.findall(pattern, text)}


def main():
    arguments = sys.argv[1:]
    kept = []
    if "--keep" in arguments:
        index = arguments.index("--keep")
        kept = arguments[index + 1].split(",")
        del arguments[index:index + 2]
    if len(arguments) not in (2, 3):
        sys.exit("usage: gds_layer_diff.py BEFORE.gds AFTER.gds [LAYERS.lyp] [--keep NAME,NAME]")
    before, after = load(arguments[0]), load(arguments[1])
    names = layer_names(arguments[2]) if len(arguments) == 3 else {}
    if kept and not names:
        sys.exit("--keep needs the layer properties file")
    top_before, top_after = before.top_cell(), after.top_cell()
    if top_before.name != top_after.name:
        sys.exit(f"top cells differ: {top_before.name} and {top_after.name}")
    layers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    changed = 0
    differing = set()
    seen = set()
    print(f"{'layer':>8} {'name':>6} {'before':>10} {'after':>10} {'xor polygons':>13} {'xor area um2':>13}")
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
        name = names.get((layer, datatype), "")
        if datatype == 0:
            seen.add(name)
        if count:
            changed += 1
            differing.add(name)
        print(f"{layer:>5}/{datatype:<2} {name:>6} {regions[0].count():>10} {regions[1].count():>10} {count:>13} {area:>13.4f}")
    print(f"{changed} of {len(layers)} layers differ")
    failures = [name for name in kept if name not in seen or name in differing]
    for name in failures:
        print(f"FAIL: kept layer {name} " + ("differs" if name in differing else "is missing"))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
