"""Draw a placed DEF as a PNG: macros, standard cells, soft blockages, M6 straps and pins."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

# layer in the picture, source layer in the DEF (None: drawn from instances), fill, frame, dither
# pattern (0 solid, 1 hollow, 5 hatched)
STYLES = [
    ("die", None, 0xffffff, 0x000000, 1),
    ("cells", None, 0x9ccc65, 0x9ccc65, 0),
    ("soft blockages", "PLACEMENT_BLK", 0xffa726, 0xef6c00, 5),
    ("macros", None, 0x3949ab, 0x1a237e, 0),
    ("straps", "M6", 0xcfd8dc, 0xcfd8dc, 0),
    ("pins", "M4.PIN", 0xd50000, 0xd50000, 0),
    ("pins", "M5.PIN", 0xd50000, 0xd50000, 0),
    ("supply pins", "M6.PIN", 0xcfd8dc, 0xcfd8dc, 0),
]


def main():
    def_file, png_file = sys.argv[1:3]
    platform = os.environ["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeram_256x128.lef"]
    lefs += [os.path.abspath(path) for path in sys.argv[3:]]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (1/0)"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK (2/0)"
    config.produce_labels = False
    config.produce_lef_labels = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # a flat picture with one layer for each style
    picture = db.Layout()
    picture.dbu = layout.dbu
    sheet = picture.create_cell(top.name)
    layers = {}
    for number, (name, source, *_) in enumerate(STYLES):
        layers[name, source] = picture.layer(number + 1, 0)
        if source is not None:
            for index in layout.layer_indexes():
                if layout.get_info(index).name == source:
                    sheet.shapes(layers[name, source]).insert(top.shapes(index))

    sheet.shapes(layers["die", None]).insert(top.bbox())
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(("fakeram", "flx_")):
            sheet.shapes(layers["macros", None]).insert(instance.bbox())
        elif not name.startswith(("TAPCELL", "VIA")):
            sheet.shapes(layers["cells", None]).insert(instance.bbox())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()

    for number, (name, source, fill, frame, pattern) in enumerate(STYLES):
        node = lay.LayerProperties()
        node.source = f"{number + 1}/0"
        node.name = name
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)

    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1600, 1600)


main()
