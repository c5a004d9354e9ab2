import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="cell and macro LEF files")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts to merge")
    parser.add_argument("--layers", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--block", nargs="*", default=[], metavar="NAME=GDS",
                        help="hardened blocks, each with a GDS whose top cell has the block's name")
    parser.add_argument("--abstract", nargs="*", default=[],
                        help="kit macros that ship no layout; they keep their LEF abstract")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYER MAP AND LEF FILES
    # The LEF files are named with their full paths, because a technology file's own paths count from
    # the DEF's folder and the vias would be lost without an error.
    technology = db.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [args.tech_lef] + args.lef
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: the DEF holds no cell {args.top}")

    # CELL LAYOUTS
    # The DEF reader draws each placed cell from its LEF abstract. That abstract is replaced by the
    # cell's own layout from the kit's GDS, and the via cells are kept as they are.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    shells = {cell.name: cell for cell in layout.each_cell() if cell.name in macros}
    merged = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = shells.get(source.name)
            if target is None or source.name in merged:
                continue
            target.clear()
            target.copy_tree(source)
            merged.add(source.name)

    # HARDENED BLOCKS
    # A block's GDS holds the same kit cells, which map onto the cells merged above by name. Its other
    # cells (vias, fill) are renamed first, since the top's DEF can give another via the same name.
    for entry in args.block:
        name, path = entry.split("=", 1)
        target = shells.get(name)
        if target is None:
            sys.exit(f"merge: the DEF places no block {name}")
        library = db.Layout()
        library.read(path)
        source = library.cell(name)
        if source is None:
            sys.exit(f"merge: {path} has no cell {name}")
        for cell in library.each_cell():
            if cell.cell_index() != source.cell_index() and cell.name not in macros:
                cell.name = f"{name}_{cell.name}"
        target.clear()
        children = {}
        for inst in source.each_inst():
            child = inst.cell
            if child.name not in children:
                existing = layout.cell(child.name)
                if existing is None:
                    existing = layout.create_cell(child.name)
                    existing.copy_tree(child)
                children[child.name] = existing.cell_index()
            array = inst.cell_inst.dup()
            array.cell_index = children[child.name]
            target.insert(array)
        for index in library.layer_indexes():
            target.shapes(layout.layer(library.get_info(index))).insert(source.shapes(index))
        merged.add(name)

    # KIT MACROS WITHOUT LAYOUT
    # The kit's SRAM models ship no layout, so their LEF abstract (pins and obstructions) stands in
    # the GDS as a black box.
    for name in args.abstract:
        if name in shells:
            merged.add(name)

    # MISSING LAYOUTS
    # A placed cell without layout would leave opens that only LVS finds, so the merge stops on it.
    missing = sorted(set(shells) - merged)
    if missing:
        sys.exit(f"merge: {len(missing)} placed cells have no layout, first: {', '.join(missing[:5])}")

    # No time stamps, so that the same layout always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge: {args.out} with {len(merged)} cell layouts from {len(args.gds)} files")


if __name__ == "__main__":
    main()
