"""Picture of the monitor's corridor: the block's M5, M6 and M7 shapes around the keep-out, with the keep-out
and the corridor's tracks outlined.

picture.py CORRIDOR DEF PNG VIEW LEF...   VIEW: cross (where the M6 and M7 tracks cross over the keep-out)
                                           or east (the M6 tracks at the block's east edge)
"""
import sys

import klayout.db as db
import klayout.lay as lay

# LAYERS SHOWN
# Drawn in this order, the corridor last so that it lies on top.
SHOWN = [("M7", 0xf4a6a6), ("M6", 0x1f77b4)]
OUTLINE = 0x000000
CORRIDOR = 0x2ca02c


def main():
    corridor_file, def_file, picture, window = sys.argv[1:5]
    spec = {}
    for line in open(corridor_file):
        line = line.split("#")[0].strip()
        if line:
            key, *values = line.split()
            spec[key] = [float(value) for value in values]
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = sys.argv[5:]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    x1, y1, x2, y2 = spec["keepout"]
    east = top.dbbox().right
    marks = layout.layer(1000, 0)
    band = layout.layer(1001, 0)
    top.shapes(marks).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2), db.DPoint(x1, y2),
                                       db.DPoint(x1, y1)], 0.1))
    first, last = spec["m6_tracks"]
    top.shapes(band).insert(db.DBox(x1, first - 0.016, east, last + 0.016))
    first, last = spec["m7_tracks"]
    top.shapes(band).insert(db.DBox(first - 0.016, y1, last + 0.016, y2))

    # Only the shown layers' shapes near the corridor, flattened into a layout of their own, so that no cell
    # frame or name is drawn.
    row = sum(spec["m6_tracks"]) / 2
    column = sum(spec["m7_tracks"]) / 2
    if window == "cross":
        frame = db.DBox(column - 5.0, row - 3.0, column + 5.0, row + 3.0)
    else:
        frame = db.DBox(east - 9.0, row - 2.7, east + 1.0, row + 2.7)
    picture_layout = db.Layout()
    picture_layout.dbu = layout.dbu
    picture_top = picture_layout.create_cell("corridor")
    search = frame.enlarged(1.0, 1.0).to_itype(layout.dbu)
    for position, (name, _) in enumerate(SHOWN):
        region = db.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name.split(".")[0] == name and not info.name.endswith("LABEL"):
                region.insert(top.begin_shapes_rec_touching(index, search))
        picture_top.shapes(picture_layout.layer(position, 0)).insert(region & db.Region(search))
    for index in (marks, band):
        info = layout.get_info(index)
        picture_top.shapes(picture_layout.layer(info.layer, info.datatype)).insert(top.shapes(index))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture_layout, False)
    view.max_hier()
    view.clear_layers()
    for position, (name, colour) in enumerate(SHOWN):
        node = lay.LayerPropertiesNode()
        node.source = f"{position}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        node.name = name
        view.insert_layer(view.end_layers(), node)
    for source, colour in (("1001/0", CORRIDOR), ("1000/0", OUTLINE)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.frame_color = colour
        node.dither_pattern = 1
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(frame)
    view.save_image(picture, 1000, 600)
    print(f"picture: {picture}")


main()
