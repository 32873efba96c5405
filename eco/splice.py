"""Splice the rerouted nets into the released DEF.

splice.py RELEASED_DEF ROUTED_DEF NETS_FILE OUT_DEF

Every net named in NETS_FILE takes its entry (connections and wiring) from ROUTED_DEF, the scratch session's
output; every other line of RELEASED_DEF is kept as it is. The connections of each net and the via
definitions must be the same in both files, or the splice stops.
"""
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def sections(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def net_entries(lines):
    start, end = sections(lines, "NETS")
    entries = {}
    i = start + 1
    while i < end:
        match = NET_START.match(lines[i])
        if not match:
            raise SystemExit(f"splice: unparsed line {i + 1} in NETS: {lines[i].rstrip()}")
        j = i
        while not lines[j].rstrip().endswith(";"):
            j += 1
        entries[match.group(1)] = (i, j + 1)
        i = j + 1
    return entries


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    return text.split(" + ")[0]


def main():
    released_file, routed_file, nets_file, out_file = sys.argv[1:5]
    released = open(released_file).readlines()
    routed = open(routed_file).readlines()
    names = [line.strip() for line in open(nets_file) if line.strip()]
    if not names:
        raise SystemExit("splice: no net to splice")
    via_a = released[slice(*sections(released, "VIAS"))]
    via_b = routed[slice(*sections(routed, "VIAS"))]
    if via_a != via_b:
        raise SystemExit("splice: the routed DEF defines other vias than the released one")
    old = net_entries(released)
    new = net_entries(routed)
    replace = {}
    for name in names:
        if name not in old or name not in new:
            raise SystemExit(f"splice: net {name} missing from a DEF")
        entry_old = released[slice(*old[name])]
        entry_new = routed[slice(*new[name])]
        if connections(entry_old) != connections(entry_new):
            raise SystemExit(f"splice: net {name} has other connections in the routed DEF")
        if "ROUTED" not in "".join(entry_new):
            raise SystemExit(f"splice: net {name} has no wiring in the routed DEF")
        replace[old[name][0]] = (old[name][1], entry_new)
    out = []
    i = 0
    while i < len(released):
        if i in replace:
            end, entry = replace[i]
            out.extend(entry)
            i = end
        else:
            out.append(released[i])
            i += 1
    with open(out_file, "w") as handle:
        handle.writelines(out)
    print(f"splice: {len(names)} nets taken from {routed_file}, {len(out)} lines written")


if __name__ == "__main__":
    main()
