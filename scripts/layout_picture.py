"""Render a DEF with its LEF views to a PNG for the run records."""
import sys

import klayout.db as db
import klayout.lay as lay


# Cells listed in BOXES (x1 y1 x2 y2 name, in microns) are drawn as red
# squares of at least 12 um, so that single cells show on a whole die.
def mark(view, cell, path):
    layout = view.active_cellview().layout()
    layer = layout.layer(1000, 0)
    shapes = cell.shapes(layer)
    count = 0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"layout_picture: unread line in {path}: {line.strip()}")
            x1, y1, x2, y2 = (float(value) for value in fields[:4])
            x = (x1 + x2) / 2
            y = (y1 + y2) / 2
            half = max(6.0, (x2 - x1) / 2, (y2 - y1) / 2)
            shapes.insert(db.DBox(x - half, y - half, x + half, y + half))
            count += 1
    if count == 0:
        sys.exit(f"layout_picture: {path} lists no cell")
    properties = lay.LayerPropertiesNode()
    properties.source = "1000/0"
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)


def main():
    arguments = sys.argv[1:]
    marks = None
    if len(arguments) > 1 and arguments[0] == "--marks":
        marks = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 4:
        sys.exit("usage: layout_picture.py [--marks BOXES] DEF PNG LYP LEF [LEF ...]")
    def_path, png_path, lyp_path = arguments[:3]
    lef_paths = arguments[3:]

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_paths
    lefdef.macro_resolution_mode = 1
    lefdef.produce_cell_outlines = True
    options.lefdef_config = lefdef

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_path, options, True)
    view.load_layer_props(lyp_path)
    view.max_hier()
    view.zoom_fit()

    cell = view.active_cellview().cell
    if cell is None or cell.bbox().empty():
        sys.exit(f"layout_picture: nothing drawn in {def_path}")
    if marks is not None:
        mark(view, cell, marks)
    view.save_image(png_path, 900, int(900 * cell.bbox().height() / cell.bbox().width()))


main()
