import sys

import klayout.db as kdb

def main():
    views, def_file, out_file, top = sys.argv[1:5]
    with open(views) as lines:
        names = [line.strip() for line in lines if line.strip()]
    layer_map = names[0]
    lefs = [name for name in names[1:] if name.endswith(".lef")]
    gds_files = [name for name in names[1:] if name.endswith(".gds")]

    tech = kdb.Technology()
    tech.load(layer_map)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1

    layout = kdb.Layout()
    layout.read(def_file, options)

    # cells with a layout of their own take it in place of their LEF view
    cell_options = kdb.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    used = {layout.cell(index).name for index in layout.cell(top).each_child_cell()}
    drawn = set()
    for gds in gds_files:
        library = kdb.Layout()
        library.read(gds)
        drawn |= {cell.name for cell in library.each_cell()}
        layout.read(gds, cell_options)

    # the cell libraries bring every cell, used or not
    for cell in list(layout.top_cells()):
        if cell.name != top:
            layout.prune_cell(cell.cell_index(), -1)
    abstract = sorted(name for name in used - drawn if not name.startswith("VIA"))
    top_cells = [cell.name for cell in layout.top_cells()]
    if top_cells != [top]:
        sys.exit(f"gds: top cells {top_cells}, expected {top}")
    layout.write(out_file)
    print(f"gds: {out_file}, {layout.cells()} cells")
    if abstract:
        print("gds: no layout for " + " ".join(abstract))

main()
