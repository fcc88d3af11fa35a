#!/usr/bin/env python3
"""Hold a layout to the base's place in the chip floorplan."""

import argparse
import re
import sys

from feed_points import feed_points, read_stripes

KEEPOUT_UM = 200.0
SRAM_PREFIX = "RM_IHPSG13_"


def read_def(path):
    """Return the units, die box, pins, hard placement blockages and SRAMs of a DEF."""
    units = None
    die = None
    pins = {}
    blockages = []
    srams = {}
    section = None
    pin = None
    component = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = tuple(int(value) for value in re.findall(r"-?\d+", text))
            elif re.match(r"(PINS|BLOCKAGES|COMPONENTS) \d+ ;", text):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
            elif section == "PINS":
                start = re.match(r"- (\S+) \+ NET (\S+)", text)
                if start:
                    pin = start.group(1)
                    pins[pin] = []
                if pin is None:
                    sys.exit("FAIL unparsed pin line in %s: %s" % (path, text))
                pins[pin].append(text)
                if text.endswith(";"):
                    pin = None
            elif section == "BLOCKAGES" and text.startswith("- PLACEMENT RECT"):
                blockages.append(tuple(int(value) for value in re.findall(r"-?\d+", text)))
            elif section == "COMPONENTS":
                component = component + " " + text
                if not text.endswith(";"):
                    continue
                fields = component.split()
                component = ""
                if len(fields) < 3 or not fields[2].startswith(SRAM_PREFIX):
                    continue
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(fields))
                if place is None:
                    sys.exit("FAIL unplaced SRAM in %s: %s" % (path, " ".join(fields)))
                srams[fields[1]] = (fields[2], int(place.group(1)), int(place.group(2)), place.group(3))
    if units is None or die is None or not pins or not srams:
        sys.exit("FAIL %s has no units, die area, pins or SRAMs" % path)
    # A fixed pin stands where a placed one does
    return units, die, {name: " ".join(lines).replace("+ FIXED (", "+ PLACED (") for name, lines in pins.items()}, \
        blockages, srams


def pin_place(text):
    """Return a pin's placed point and orientation."""
    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
    return (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None


def edge_order(pins, die):
    """Return the signal pins of each edge, in order along it."""
    edges = {"north": [], "south": [], "east": [], "west": []}
    for name, text in pins.items():
        place = pin_place(text)
        if place is None:
            continue
        x, y, _ = place
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        along = x if edge in ("north", "south") else y
        edges[edge].append((along, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def keepout(blockages, die, units):
    """Return the hard placement blockages that reach into the north-east keep-out."""
    corner_x = die[2] - KEEPOUT_UM * units
    corner_y = die[3] - KEEPOUT_UM * units
    return sorted(box for box in blockages if box[2] > corner_x and box[3] > corner_y)


def two_defs(description):
    """Read the command line: the base's DEF, then the layout's."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("base_def")
    parser.add_argument("layout_def")
    return parser.parse_args()


def finish(failures, summary):
    """End a check: fail with the count of failed items, or pass with the summary."""
    if failures:
        print("FAIL %d of the checks above" % len(failures))
        sys.exit(1)
    print("PASS %s" % summary)


def main():
    arguments = two_defs(__doc__)
    failures = []

    def compare(label, base, layout):
        if base == layout:
            print("PASS %s" % label)
        else:
            failures.append(label)
            print("FAIL %s differs" % label)

    print("Reading %s" % arguments.base_def)
    base_units, base_die, base_pins, base_blockages, base_srams = read_def(arguments.base_def)
    print("Reading %s" % arguments.layout_def)
    units, die, pins, blockages, srams = read_def(arguments.layout_def)

    # Compare outline and pins
    compare("units (%d per um)" % base_units, base_units, units)
    compare("die area %s" % (base_die,), base_die, die)
    compare("pin names (%d pins)" % len(base_pins), sorted(base_pins), sorted(pins))
    moved = [name for name in base_pins if name in pins and base_pins[name] != pins[name]]
    for name in moved[:5]:
        print("    %s: %s" % (name, pins[name]))
    compare("pin shapes, places and directions", [], moved)
    base_edges = edge_order(base_pins, base_die)
    edges = edge_order(pins, die)
    for edge in ("north", "east", "south", "west"):
        compare("pin order on the %s edge (%d pins)" % (edge, len(base_edges[edge])), base_edges[edge], edges[edge])

    # Compare keep-out
    base_keepout = keepout(base_blockages, base_die, base_units)
    if not base_keepout:
        failures.append("keep-out")
        print("FAIL the base has no hard blockage in the keep-out")
    compare("keep-out blockages %s" % base_keepout, base_keepout, keepout(blockages, die, units))

    # Compare SRAM places and orientations
    moved = [name for name in sorted(base_srams) if srams.get(name) != base_srams[name]]
    for name in moved:
        print("    %s: %s in the base, %s here" % (name, base_srams[name], srams.get(name)))
    compare("SRAM names, places and orientations (%d SRAMs)" % len(base_srams), (sorted(base_srams), []),
            (sorted(srams), moved))

    # Compare feed points
    base_stripes = read_stripes(arguments.base_def)
    stripes = read_stripes(arguments.layout_def)
    for net in ("VDD", "VSS"):
        base_points = feed_points(base_stripes, net)
        compare("%s feed points (%d)" % (net, len(base_points)), base_points, feed_points(stripes, net))

    finish(failures, "outline, pins, keep-out, SRAMs and feed points equal the base's")


if __name__ == "__main__":
    main()
