"""Global-route overflow map of the top: the register files and partitions of the placed DEF in outline, and
each gcell edge that the global router reports over its capacity, coloured by how many tracks it is short.
Reads PICTURE_LEFS, PICTURE_DEF and CONGESTION (the router's congestion report), writes PICTURE."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_units import cell_sizes, components  # noqa: E402

# Blocks in grey outline, then overflow of 1, 2 to 3, and 4 or more tracks.
LEVELS = [
    ("register files, partitions", 0xa0a0a0),
    ("over by 1 track", 0xffd700),
    ("over by 2 to 3 tracks", 0xff8c00),
    ("over by 4 or more tracks", 0xd62728),
]


def overflow(report):
    found = []
    text = open(report).read()
    pattern = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                         r"\(([\d.]+), ([\d.]+)\)")
    for match in pattern.finditer(text):
        over = int(match.group(3))
        found.append((over, *[float(value) for value in match.groups()[3:]]))
    if "violation type" in text and not found:
        sys.exit("picture: congestion entries that could not be read")
    return found


def main():
    sizes = cell_sizes(os.environ["PICTURE_LEFS"].split())
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lodm_top")
    layers = [layout.layer(index, 0) for index in range(len(LEVELS))]
    blocks = 0
    for name, master, x, y, orient in components(os.environ["PICTURE_DEF"]):
        if master.startswith("fakeregfile_") or master == "lodm_slice":
            width, height = sizes[master]
            top.shapes(layers[0]).insert(db.DBox(x, y, x + width, y + height))
            blocks += 1
    if blocks == 0:
        sys.exit("picture: no register file or partition in the DEF")
    edges = overflow(os.environ["CONGESTION"])
    for over, x0, y0, x1, y1 in edges:
        level = 1 if over <= 1 else (2 if over <= 3 else 3)
        top.shapes(layers[level]).insert(db.DBox(x0, y0, x1, y1))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for position, (label, colour) in enumerate(LEVELS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{position}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if position == 0 else 0
        properties.name = label
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(os.environ["PICTURE"], 600, 660)
    print(f"picture: {blocks} blocks, {len(edges)} gcell edges over capacity, {sum(edge[0] for edge in edges)} tracks")


main()
