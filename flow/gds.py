import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed level to GDS with each cell's layout.")
    parser.add_argument("technology")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layout", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = arguments.lef
    config.macro_layout_files = arguments.layout
    # Cells come from their layouts, never from LEF geometry.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(arguments.def_file, options)

    # Memories have no layout and stay as empty cells, which the decks read as black boxes.
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.def_file}")
    missing = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() and child.child_cells() == 0:
            missing.append(child.name)
    for extra in [cell for cell in layout.top_cells() if cell.name != arguments.top]:
        extra.prune_cell()

    # The library and cell dates stay zero, so that a rebuild from the same database gives the same file.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.out, save_options)
    print(f"{arguments.out}: top {arguments.top}, {top.child_cells()} cells used, "
          f"empty: {' '.join(sorted(missing)) if missing else 'none'}")


if __name__ == "__main__":
    main()
