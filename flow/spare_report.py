"""Spare cell reach"""

import argparse
import collections
import re

UNITS = (["u_lane0", "u_lane1"] + ["u_bank%d" % index for index in range(8)]
         + ["u_readout", "u_regfile", "u_arbiter", "u_run_control", "u_counters", "u_clock_reset"])
CELL_PREFIX = "sg13g2_"
FILLER_MASTERS = ("sg13g2_fill_", "sg13g2_decap_")
FILLER_NAMES = ("FILLER_", "TAP_", "PHY_", "WELLTAP_", "ANTENNA_")

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
FLOP = re.compile(r"^spare_flop_\d+$")
FLOP_TIE = re.compile(r"^spare_flop_\d+_(low|high)$")


def fail(message):
    raise SystemExit("FAIL " + message)


def read_sizes(path):
    print("reading %s" % path, flush=True)
    sizes = {}
    master = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    except OSError as error:
        fail("%s: %s" % (path, error.strerror))
    return sizes


def read_components(path):
    """Stream a DEF up to the end of COMPONENTS and give every placed component."""
    print("reading %s" % path, flush=True)
    units_per_micron = None
    components = []
    statement = ""
    first_line = 0
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail("%s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            if not inside:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units_per_micron = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            text = line.strip()
            if text.startswith("END COMPONENTS"):
                if statement:
                    fail("%s line %d: component not closed by ';': %s" % (path, first_line, statement[:80]))
                break
            if not text or text.startswith("#"):
                continue

            # Gather a component's statement, which may span lines
            if not statement:
                first_line = number
            statement = statement + " " + text if statement else text
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement[:-1])
            if not match:
                fail("%s line %d: cannot parse component: %s" % (path, first_line, statement[:80]))
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            if place:
                components.append((name.replace("\\", ""), master, int(place.group(2)), int(place.group(3)),
                                   place.group(4)))
            elif "UNPLACED" not in rest:
                fail("%s line %d: cannot parse component: %s" % (path, first_line, statement[:80]))
            statement = ""
        else:
            fail("%s: %s" % (path, "no COMPONENTS section" if not inside else "COMPONENTS section not closed"))
    if units_per_micron is None:
        fail("%s: no UNITS DISTANCE MICRONS statement" % path)
    return units_per_micron, components


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit) and name[len(unit):len(unit) + 1] in (".", "/"):
            return unit
    return None


def box(component, units_per_micron, sizes):
    """Give a component's box in um, or its origin as a point without a size."""
    _, master, x, y, orientation = component
    left = x / units_per_micron
    bottom = y / units_per_micron
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return left, bottom, left + width, bottom + height


def centre(cell_box):
    return (cell_box[0] + cell_box[2]) / 2, (cell_box[1] + cell_box[3]) / 2


def spare_group(name):
    if FLOP.match(name):
        return "scan flop"
    if FLOP_TIE.match(name):
        return "flop tie"
    if name == "spare_scan_enable":
        return "scan enable"
    if name.endswith("_tie"):
        return "gate tie"
    return "gate"


def main():
    parser = argparse.ArgumentParser(description="Spare cell inventory and reach of a final DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell LEF for the cells' sizes (else the cells' origins are used)")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("report", metavar="REPORT")
    arguments = parser.parse_args()

    # Read the cell sizes and the layout
    sizes = {}
    for path in arguments.lef:
        sizes.update(read_sizes(path))
    units_per_micron, components = read_components(arguments.def_file)
    print("read %d components" % len(components), flush=True)

    # Sort the spares and the units' standard cells
    spares = []
    unit_cells = collections.defaultdict(list)
    outside = 0
    for component in components:
        name, master = component[0], component[1]
        if name.startswith("spare_"):
            spares.append(component)
            continue
        if not master.startswith(CELL_PREFIX) or master.startswith(FILLER_MASTERS) \
                or name.startswith(FILLER_NAMES) or "tap" in master.lower():
            continue
        unit = unit_of(name)
        if unit:
            unit_cells[unit].append(centre(box(component, units_per_micron, sizes)))
        else:
            outside += 1
    if not spares:
        fail("%s: no spare cell (spare_*) in COMPONENTS" % arguments.def_file)
    missing = [unit for unit in UNITS if not unit_cells[unit]]
    if missing:
        fail("%s: no standard cell of %s" % (arguments.def_file, ", ".join(missing)))

    # Count the spares by group and master
    inventory = collections.Counter((spare_group(name), master) for name, master, *_ in spares)
    flop_ties = sorted(name for name, *_ in spares if FLOP_TIE.match(name))

    # Bound the spares
    boxes = [box(spare, units_per_micron, sizes) for spare in spares]
    left = min(cell_box[0] for cell_box in boxes)
    bottom = min(cell_box[1] for cell_box in boxes)
    right = max(cell_box[2] for cell_box in boxes)
    top = max(cell_box[3] for cell_box in boxes)
    spare_x = (left + right) / 2
    spare_y = (bottom + top) / 2

    # List the inventory and the spares' place
    lines = ["Spare cells of %s" % arguments.def_file, ""]
    lines.append("%-12s %-18s %5s" % ("group", "master", "cells"))
    order = ["gate", "gate tie", "scan flop", "flop tie", "scan enable"]
    for group, master in sorted(inventory, key=lambda key: (order.index(key[0]), key[1])):
        lines.append("%-12s %-18s %5d" % (group, master, inventory[group, master]))
    lines.append("%-12s %-18s %5d" % ("total", "", len(spares)))
    lines.append("flop ties present: %s" % (" ".join(flop_ties) if flop_ties else "none"))
    lines.append("")
    lines.append("positions: %s" % ("cell centres" if sizes else "cell origins (no LEF given)"))
    lines.append("spare box: (%.2f, %.2f) to (%.2f, %.2f) um, %.2f x %.2f um"
                 % (left, bottom, right, top, right - left, top - bottom))
    lines.append("spare centre: (%.2f, %.2f) um" % (spare_x, spare_y))
    lines.append("")

    # Measure each unit's reach from the spares' centre
    lines.append("Manhattan distance from the spare centre, um")
    lines.append("%-14s %6s %10s %10s %9s %8s %9s" % ("unit", "cells", "centroid_x", "centroid_y",
                                                     "centroid", "nearest", "farthest"))
    for unit in UNITS:
        cells = unit_cells[unit]
        centroid_x = sum(x for x, _ in cells) / len(cells)
        centroid_y = sum(y for _, y in cells) / len(cells)
        reaches = [abs(x - spare_x) + abs(y - spare_y) for x, y in cells]
        lines.append("%-14s %6d %10.1f %10.1f %9.1f %8.1f %9.1f"
                     % (unit, len(cells), centroid_x, centroid_y,
                        abs(centroid_x - spare_x) + abs(centroid_y - spare_y), min(reaches), max(reaches)))
    lines.append("standard cells of no unit (renamed gates, buffers, clock tree): %d" % outside)

    # Write the report
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s: %d spare cells, %d units" % (arguments.report, len(spares), len(UNITS)), flush=True)


if __name__ == "__main__":
    main()
