"""TopMetal2 check of the final layout."""

import re
import sys

import klayout.db as db

# TopMetal2 belongs to the chip, and so does the via that would reach it
# from TopMetal1. Their GDS layers are those of the kit's layer map.
GDS_LAYERS = {133: "TopVia2", 134: "TopMetal2"}
DEF_LAYERS = ("TopMetal2", "TopVia2")


# Count the shapes of each layer through the whole cell tree
def check_gds(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in GDS_LAYERS:
            continue
        shapes = top.begin_shapes_rec(index)
        count = 0
        first = None
        while not shapes.at_end():
            if first is None:
                first = shapes.shape().bbox().transformed(shapes.trans()) * layout.dbu
                cell = layout.cell(shapes.cell_index()).name
            count += 1
            shapes.next()
        if count:
            found.append(f"{count} shapes on {GDS_LAYERS[info.layer]} ({info.layer}/{info.datatype}), "
                         f"first in {cell} at {first}")
    print(f"GDS {path}: top cell {top.name}, {len(found)} layers with TopMetal2 shapes")
    return found


# Find every DEF statement that names either layer
def check_def(path):
    pattern = re.compile(r"\b(" + "|".join(DEF_LAYERS) + r")\b")
    found = []
    section = "header"
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES",
                                      "VIAS", "FILLS", "NONDEFAULTRULES"):
                section = words[0]
            # Tracks and the rules of wide clock wires hold no shape
            if (words and words[0] == "TRACKS") or section == "NONDEFAULTRULES":
                continue
            if pattern.search(line):
                found.append(f"line {number} in {section}: {line.strip()[:100]}")
    print(f"DEF {path}: {len(found)} statements name TopMetal2")
    return found


def main(arguments):
    if len(arguments) != 2:
        print("usage: check_topmetal2.py GDS DEF")
        return 2
    gds, def_file = arguments
    faults = check_gds(gds) + check_def(def_file)
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAILED: {len(faults)} findings on TopMetal2")
        return 1
    print("PASSED: nothing on TopMetal2")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
