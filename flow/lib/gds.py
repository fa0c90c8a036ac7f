"""Stream a routed DEF to GDS with the cells' own layouts merged in."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    # macros come in empty, to be filled from the cell layouts below
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    wanted = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.is_empty():
            wanted[cell.name] = cell

    filled = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        for name, cell in wanted.items():
            if name in filled or not source.has_cell(name):
                continue
            cell.clear()
            cell.copy_tree(source.cell(name))
            filled.add(name)

    missing = sorted(name for name in wanted if name not in filled
                     and not any(fnmatch.fnmatch(name, pattern) for pattern in args.empty))
    if missing:
        sys.exit("no layout for %d cells: %s" % (len(missing), ", ".join(missing[:10])))

    empty = sorted(name for name in wanted if name not in filled)
    layout.write(args.out)
    print("gds: %d cells merged, %d left empty (%s), top %s" % (len(filled), len(empty), ", ".join(empty), top.name))


if __name__ == "__main__":
    main()
