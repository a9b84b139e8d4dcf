# ============================================================================
# gds_merge.py - routed DEF and cell layouts into one GDS
# ============================================================================
#
#   python3 scripts/gds_merge.py --def final.def --lyt sg13g2.lyt \
#     --lef tech.lef --lef cells.lef --lef sram.lef \
#     --gds cells.gds --gds sram.gds --top maglic_prf --out final.gds
#
# The DEF's wires, vias and pins are drawn through the technology's layer
# map, and every cell is taken from the kit's own layout. A cell that no
# layout holds, or a layout that holds no cell the DEF places, stops the
# merge, so that no cell is left as an empty abstract.

import argparse
import os
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with cell layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = kdb.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology's own paths count from the DEF's folder: give every
    # path in full
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.lyt)), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF has no cell {args.top}")

    # Cells that the DEF places, by name, as abstracts from their LEF
    placed = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        placed[cell.name] = cell

    # Read each cell layout into the same layout: cells of equal names are
    # joined, so the abstracts take the drawn shapes
    found = set()
    for path in args.gds:
        library = kdb.Layout()
        library.read(path)
        names = {cell.name for cell in library.each_cell()}
        used = names & set(placed)
        if not used:
            sys.exit(f"gds_merge: {path} holds no cell that the DEF places")
        for name in sorted(used):
            target = placed[name]
            target.clear()
            source = library.cell(name)
            target.copy_tree(source)
            found.add(name)

    missing = sorted(set(placed) - found)
    # Via cells come from the DEF itself
    missing = [name for name in missing if not name.startswith("VIA_")]
    if missing:
        sys.exit("gds_merge: no layout for " + ", ".join(missing[:20]))

    layout.write(args.out)
    print(f"gds_merge: {args.out}: {len(found)} cells from {len(args.gds)} layouts, "
          f"top {args.top}")


if __name__ == "__main__":
    main()
