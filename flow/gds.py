"""Stream a routed DEF to GDS, with the cells' own layouts and, at the top, the partition's GDS."""

import os
import sys

import klayout.db as db


def main():
    def_file, gds_file, top = sys.argv[1:4]
    macro_files = sys.argv[4:]
    platform = os.environ["PLATFORM_DIR"]

    # the technology's layer map, with every LEF named by its full path: relative paths would be
    # taken from the DEF's folder, and vias lost with a warning only
    technology = db.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeram_256x128.lef"]
    lefs += [os.path.abspath(path) for path in macro_files if path.endswith(".lef")]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()

    # cell views from the DEF give way to the cells' layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    gds_files = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
    gds_files += [path for path in macro_files if path.endswith(".gds")]
    for path in gds_files:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    # the kit's SRAM models have no layout; any other empty cell is an error
    empty = [cell.name for cell in result.each_cell()
             if cell.cell_index() != result.cell(top).cell_index() and cell.is_empty()
             and not cell.name.startswith("VIA_") and not cell.name.startswith("fakeram_")]
    if empty:
        print(f"error: cells without a layout: {' '.join(sorted(empty))}")
        return 1

    result.write(gds_file)
    print(f"{gds_file}: {sum(1 for _ in result.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
