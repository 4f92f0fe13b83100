#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : GDS of a routed level with the kit's cells
# ============================================================================
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def reader_options(technology_file, lef_files, cell_layouts):
    """The kit's LEF and DEF reader settings, with every path made absolute.
    The technology file gives its LEF paths relative to the DEF's folder, so
    they are replaced by the given files."""
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.macro_layout_files = [os.path.abspath(path) for path in cell_layouts]
    config.macro_resolution_mode = 0
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF with the kit's cell layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", nargs="*", default=[],
                        help="masters with no layout, such as a memory whose kit ships none")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, reader_options(args.technology, args.lef, args.cells))
    if not layout.has_cell(args.top):
        print(f"{args.def_file} gives no cell {args.top}", file=sys.stderr)
        return 1
    top = layout.cell(args.top)

    # A master that no cell layout holds comes out empty
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.parent_cells() > 0
                   and not any(fnmatch.fnmatchcase(cell.name, name) for name in args.allow_empty))
    if empty:
        print(f"cells without layout: {' '.join(empty[:10])}", file=sys.stderr)
        return 1

    # Cells of the libraries that no instance uses stay out of the file
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    options.gds2_write_timestamps = False
    top.write(args.out, options)
    print(f"{args.out}: {top.name}, {top.child_instances()} instances, "
          f"{len(list(layout.each_cell()))} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
