"""Bad merges for the self-test of gds_tree.py."""

import argparse

import klayout.db as db


# the merge as it was: one layout for all files, and the first file to bring
# a cell name keeps it
def join(arguments):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in arguments.sources:
        layout.read(path, options)
    top = layout.create_cell(arguments.top)
    for cell_index in list(layout.each_top_cell()):
        if cell_index != top.cell_index():
            top.insert(db.CellInstArray(cell_index, db.Trans()))
    layout.write(arguments.output)
    print(f"joined {len(arguments.sources)} files by cell name into {arguments.output}")


# two cells of the same name from different macros trade their drawings
def swap(arguments):
    layout = db.Layout()
    layout.read(arguments.input)
    first = layout.cell(arguments.first)
    second = layout.cell(arguments.second)
    if first is None or second is None:
        raise SystemExit(f"{arguments.input} lacks {arguments.first} or {arguments.second}")
    spare = layout.create_cell("gds_faults_spare")
    for target, source in ((spare, first), (first, second), (second, spare)):
        target.clear()
        target.copy_shapes(source)
        target.copy_instances(source)
    layout.delete_cell(spare.cell_index())
    layout.write(arguments.output)
    print(f"swapped {arguments.first} and {arguments.second} into {arguments.output}")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
join_parser = commands.add_parser("join")
join_parser.add_argument("output")
join_parser.add_argument("sources", nargs="+")
join_parser.add_argument("--top", default="joined")
join_parser.set_defaults(run=join)
swap_parser = commands.add_parser("swap")
swap_parser.add_argument("input")
swap_parser.add_argument("output")
swap_parser.add_argument("first")
swap_parser.add_argument("second")
swap_parser.set_defaults(run=swap)
arguments = parser.parse_args()
arguments.run(arguments)
