#!/usr/bin/env python3
# ============================================================================
# layer_diff.py - layers on which two layouts differ
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb

# The layers that a change in metal and vias alone may touch
METAL_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"}


def layer_names(path):
    """Layer names by (layer, datatype) from the kit's KLayout layer
    properties, such as Metal1.drawing for 8/0."""
    names = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", open(path).read(), re.S):
        name = re.search(r"<name>([^<]+)</name>", entry)
        source = re.search(r"<source>(\d+)/(\d+)", entry)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        sys.exit(f"layer diff: no layer names in {path}")
    return names


def flat_regions(path, top_name, keep):
    """Merged shapes of each layer of the flattened top. The layout goes
    into keep, since its regions read from it."""
    layout = kdb.Layout()
    keep.append(layout)
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"layer diff: no cell {top_name} in {path}")
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        regions[(info.layer, info.datatype)] = kdb.Region(top.begin_shapes_rec(index))
    return regions


def compare(args):
    names = layer_names(args.layers)
    layouts = []
    base = flat_regions(args.base, args.top, layouts)
    changed = flat_regions(args.changed, args.top, layouts)
    rows = []
    outside = []
    for key in sorted(set(base) | set(changed)):
        first = base.get(key, kdb.Region())
        second = changed.get(key, kdb.Region())
        first.merged_semantics = True
        second.merged_semantics = True
        difference = first ^ second
        area = difference.area() / 1e6
        name = names.get(key, f"{key[0]}/{key[1]}")
        rows.append((name, key, first.count(), second.count(), area))
        if area > 0 and name.split(".")[0] not in METAL_LAYERS:
            outside.append(name)
    with open(args.out, "w") as handle:
        handle.write("# Layers of the two revisions, written by scripts/layer_diff.py\n")
        handle.write(f"{'layer':18s} {'gds':>7s} {'shapes base':>12s} {'shapes changed':>15s} {'differing um2':>14s}\n")
        for name, key, first, second, area in rows:
            handle.write(f"{name:18s} {key[0]:>3d}/{key[1]:<3d} {first:12d} {second:15d} {area:14.3f}\n")
        changed_layers = [name for name, key, first, second, area in rows if area > 0]
        handle.write(f"layers that differ: {', '.join(changed_layers) if changed_layers else 'none'}\n")
        handle.write(f"layers outside Metal1 to Metal5 and their vias that differ: "
                     f"{', '.join(outside) if outside else 'none'}\n")
    print(open(args.out).read())
    return 1 if outside else 0


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def small_layout(path, wire_shift, active_shift):
    """A top with one Activ box in a child cell and one Metal2 wire."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    child = layout.create_cell("cell")
    child.shapes(layout.layer(1, 0)).insert(kdb.Box(active_shift, 0, 1000 + active_shift, 500))
    top.insert(kdb.CellInstArray(child.cell_index(), kdb.Trans(0, 0)))
    top.shapes(layout.layer(10, 0)).insert(kdb.Box(wire_shift, 2000, 5000 + wire_shift, 2200))
    layout.write(path)


def selftest(args):
    import os
    import tempfile
    folder = tempfile.mkdtemp(prefix="layer_diff_")
    cases = (("wires moved", 400, 0, 0), ("a cell's Activ moved", 0, 200, 1))
    small_layout(os.path.join(folder, "base.gds"), 0, 0)
    faults = 0
    for name, wire_shift, active_shift, expected in cases:
        changed = os.path.join(folder, "changed.gds")
        small_layout(changed, wire_shift, active_shift)
        case = argparse.Namespace(base=os.path.join(folder, "base.gds"), changed=changed, top="top",
                                  layers=args.layers, out=os.path.join(folder, "layers.txt"))
        result = compare(case)
        if result != expected:
            print(f"selftest: {name}: exit {result}, expected {expected}")
            faults += 1
        else:
            print(f"selftest: {name}: exit {result} as expected")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", help="GDS of the base revision")
    parser.add_argument("--changed", help="GDS of the changed revision")
    parser.add_argument("--top")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--out")
    parser.add_argument("--selftest", action="store_true",
                        help="passes only when a moved Activ box fails and moved wires pass")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args)
    if not (args.base and args.changed and args.top and args.out):
        parser.error("give --base, --changed, --top and --out")
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
