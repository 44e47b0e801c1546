import re
import sys
import tkinter

import klayout.db as db

# Macros that the kit ships without a layout stay empty cells, which sign-off reads as black boxes.
EMPTY_ALLOWED = re.compile(r"^fakeram7_")


def settings():
    tcl = tkinter.Tcl()
    tcl.eval("source flow/settings.tcl")
    return {name: [str(item) for item in tcl.splitlist(tcl.getvar(name))]
            for name in ("lef_files", "gds_files", "platform", "design_name")}


def main(def_file, gds_file):
    flow = settings()
    platform = flow["platform"][0]
    design = flow["design_name"][0]

    # The DEF is read with the platform's layer map. The LEF paths are given in full, since the technology
    # file's own are relative and would lose the vias.
    technology = db.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    options.lefdef_config.lef_files = flow["lef_files"]
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"no cell {design} in {def_file}")

    # CELL LAYOUTS
    # The LEF views of the cells are emptied and the kit's GDS fills them; vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for cells in flow["gds_files"]:
        layout.read(cells)

    # Only what the top uses is written.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(layout.cell(design))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if EMPTY_ALLOWED.match(cell.name):
                print(f"Black box: {cell.name} has no layout in the kit")
            else:
                print(f"Error: cell {cell.name} has no layout")
                errors += 1
        elif cell.name != design and cell.parent_cells() == 0:
            print(f"Error: cell {cell.name} is not placed in {design}")
            errors += 1
    if errors:
        sys.exit(f"{errors} cells without a layout or a parent")

    merged.write(gds_file)
    print(f"Wrote {gds_file}: {merged.cells()} cells")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DEF GDS")
    main(sys.argv[1], sys.argv[2])
