"""Corridor check: the tracks of the monitor's corridor that no block shape comes near.

corridor_check.py CORRIDOR DEF REPORT LEF...

Reads the layout (DEF with its LEF files) and the corridor file. An M6 track counts as free when no shape
of the block on M6 (wire, via landing, patch, pin, obstruction or routing blockage) overlaps the track's
wire of the layer's width, grown by the spacing that the shape needs, from the keep-out's west side to the
die's east edge; an M7 track likewise over the keep-out's height. Width, spacing and the wide-metal
spacing of the layer's spacing table come from the technology LEF. End-of-line and corner rules are not
held here. The
check fails below the corridor's tracks_min on either layer, and on anything it cannot read. The report
holds FIGURE lines, one MISS line for each layer short of tracks, and the intruding shapes of each track.
"""
import re
import sys

import klayout.db as db


def fail(report, text):
    print(f"corridor: FAIL {text}")
    with open(report, "w") as handle:
        handle.write(f"FAIL {text}\n")
    sys.exit(1)


def read_corridor(path):
    spec = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            key, *values = line.split()
            spec[key] = [float(value) for value in values]
    for key in ("keepout", "m6_tracks", "m7_tracks", "tracks_min"):
        if key not in spec:
            raise ValueError(f"no {key} in {path}")
    return spec


def layer_rules(lef_files):
    """Width, spacing and pitch of M6 and M7 in microns, from the first LEF that defines them."""
    rules = {}
    for path in lef_files:
        text = open(path).read()
        for name in ("M6", "M7"):
            if name in rules:
                continue
            match = re.search(r"^LAYER %s\s*$(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
            if not match:
                continue
            body = match.group(1)
            values = {}
            for key in ("WIDTH", "SPACING", "PITCH"):
                found = re.search(r"^\s*%s\s+([0-9.]+)" % key, body, re.M)
                if not found:
                    raise ValueError(f"no {key} for {name} in {path}")
                values[key] = float(found.group(1))
            # wide-metal spacing: the rows of the spacing table, as (width above which, spacing)
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*;", body, re.S)
            values["TABLE"] = []
            if table:
                for row in re.findall(r"WIDTH\s+([0-9.]+)\s+([0-9.]+)", table.group(0)):
                    values["TABLE"].append((float(row[0]), float(row[1])))
            rules[name] = values
    for name in ("M6", "M7"):
        if name not in rules:
            raise ValueError(f"no layer {name} in the LEF files")
    return rules


def main():
    corridor_file, def_file, report = sys.argv[1:4]
    lef_files = sys.argv[4:]
    try:
        spec = read_corridor(corridor_file)
        rules = layer_rules(lef_files)
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.lef_files = lef_files
        config.read_lef_with_def = False
        config.produce_obstructions = True
        config.produce_blockages = True
        config.produce_lef_pins = True
        layout = db.Layout()
        layout.read(def_file, options)
    except Exception as error:  # any unread input fails the check
        fail(report, f"cannot read the inputs: {error}")
    dbu = layout.dbu
    top = layout.top_cell()
    die = None
    for line in open(def_file):
        match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            units = None
            die = [int(value) for value in match.groups()]
            break
    if die is None:
        fail(report, f"no DIEAREA in {def_file}")
    for line in open(def_file):
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
    if not units:
        fail(report, f"no UNITS in {def_file}")
    east = die[2] / units
    kx1, ky1, kx2, ky2 = spec["keepout"]
    minimum = int(spec["tracks_min"][0])
    layers = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        base = name.split(".")[0]
        if base in ("M6", "M7") and not name.endswith("LABEL"):
            layers.setdefault(base, []).append(index)
    if "M6" not in layers or "M7" not in layers:
        fail(report, "the layout has no M6 or M7 shape at all")

    def tracks(first, last, pitch):
        count = int(round((last - first) / pitch)) + 1
        return [first + k * pitch for k in range(count)]

    def spacing_for(layer, shape_box):
        width = min(shape_box.width(), shape_box.height()) * dbu
        space = rules[layer]["SPACING"]
        for above, table_space in rules[layer]["TABLE"]:
            if width >= above - 1e-9:
                space = max(space, table_space)
        return space

    def intruders(layer, wire):
        widest = max([rules[layer]["SPACING"]] + [row[1] for row in rules[layer]["TABLE"]])
        search = db.Box(int(round((wire[0] - widest) / dbu)), int(round((wire[1] - widest) / dbu)),
                        int(round((wire[2] + widest) / dbu)), int(round((wire[3] + widest) / dbu)))
        found = []
        for index in layers[layer]:
            shapes = top.begin_shapes_rec_touching(index, search)
            while not shapes.at_end():
                shape_box = shapes.shape().bbox().transformed(shapes.trans())
                space = spacing_for(layer, shape_box)
                box = db.Box(int(round((wire[0] - space) / dbu)), int(round((wire[1] - space) / dbu)),
                             int(round((wire[2] + space) / dbu)), int(round((wire[3] + space) / dbu)))
                # touching is not overlapping: a shape at exactly the spacing leaves the track free
                if (shape_box.right > box.left and shape_box.left < box.right and shape_box.top > box.bottom
                        and shape_box.bottom < box.top):
                    found.append((layout.get_info(index).name, shape_box))
                shapes.next()
        return found

    lines = []
    misses = []
    figures = {}
    for layer, centres, span in (
            ("M6", tracks(*spec["m6_tracks"], rules["M6"]["PITCH"]), (kx1, east)),
            ("M7", tracks(*spec["m7_tracks"], rules["M7"]["PITCH"]), (ky1, ky2))):
        half = rules[layer]["WIDTH"] / 2
        free = 0
        for centre in centres:
            if layer == "M6":
                wire = (span[0], centre - half, span[1], centre + half)
            else:
                wire = (centre - half, span[0], centre + half, span[1])
            found = intruders(layer, wire)
            if found:
                for name, shape_box in found[:5]:
                    lines.append(f"NOTE {layer} track {centre:.3f}: {name} shape {shape_box.to_dtype(dbu)}")
            else:
                free += 1
        figures[f"{layer.lower()}_tracks_free"] = free
        figures[f"{layer.lower()}_tracks_named"] = len(centres)
        if free < minimum:
            misses.append(f"{layer}: {free} of {len(centres)} tracks free, {minimum} wanted")
    with open(report, "w") as handle:
        for key, value in sorted(figures.items()):
            handle.write(f"FIGURE {key} {value}\n")
        handle.write(f"NOTE read {def_file}; M6 from x {kx1:.3f} to the east edge {east:.3f}, "
                     f"M7 over y {ky1:.3f} to {ky2:.3f}\n")
        for line in lines:
            handle.write(line + "\n")
        for miss in misses:
            handle.write(f"MISS {miss}\n")
    summary = ", ".join(f"{layer} {figures[layer.lower() + '_tracks_free']} of "
                        f"{figures[layer.lower() + '_tracks_named']} free" for layer in ("M6", "M7"))
    if misses:
        print(f"corridor: FAIL {summary} ({minimum} wanted)")
        sys.exit(1)
    print(f"corridor: PASS {summary} ({minimum} wanted)")


if __name__ == "__main__":
    main()
