"""Placed top coloured by unit: reads the placed DEF's components and the LEF cell sizes, writes a PNG."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS BY COLOUR
# In the order of the data flow: partitions, bank writers with their register files, engines, request
# queues and scheduler, crossbar, output buffers, APB bridge and registers.
UNITS = [
    ("partitions", r"u_slice", 0xb0c4de),
    ("bank writers and register files", r"u_bank", 0x2e8b57),
    ("engines, slot lists, JC router", r"u_engine|u_slotlist|u_jc_router", 0x1f77b4),
    ("request queues and scheduler", r"u_scheduler", 0xff7f0e),
    ("crossbar", r"u_crossbar", 0xd62728),
    ("output buffers", r"u_outbuf", 0x9467bd),
    ("APB bridge and registers", r"u_apb|u_regs", 0xe6c229),
    ("other (tree, repair, taps)", r"", 0x606060),
]


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(def_file):
    units = 1000
    placed = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as text:
        inside = False
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    placed.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return placed


def main():
    lef_files = os.environ["PICTURE_LEFS"].split()
    sizes = cell_sizes(lef_files)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lodm_top")
    layers = [layout.layer(index, 0) for index in range(len(UNITS))]
    count = 0
    for name, master, x, y, orient in components(os.environ["PICTURE_DEF"]):
        if master not in sizes:
            sys.exit(f"picture: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        unit = next(index for index, (_, rule, _) in enumerate(UNITS) if re.match(rule, name))
        top.shapes(layers[unit]).insert(db.DBox(x, y, x + width, y + height))
        count += 1
    if count == 0:
        sys.exit("picture: no placed component in the DEF")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for position, (label, _, colour) in enumerate(UNITS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{position}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = label
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(os.environ["PICTURE"], 900, 990)
    print(f"picture: {count} components in {len(UNITS)} units")


if __name__ == "__main__":
    main()
