#!/usr/bin/env python3
"""Hold the compact derivative's layout to its outline.

The outline is the specification's (Compact derivative at 115 MHz): the die,
its ratio and area, the keep-out, each pin's edge, layer and order along its
edge against the base's layout, the SRAMs' places and orientations, and the
TopMetal1 straps that carry the feed points at the base's pitch. Any
difference fails.
"""

import re
import sys

from check_outline import read_def, pin_place, edge_order, finish, two_defs
from feed_points import feed_points, read_stripes

# Specification, Compact derivative at 115 MHz: die, ratio and goal
DIE_UM = (2193.60, 1685.88)
DIE_GOAL_UM2 = 3700000.0
RATIO_RANGE = (1.28, 1.32)
KEEPOUT_UM = 200.0
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Specification, Compact derivative at 115 MHz: macro places (lower-left
# corner in um) and DEF orientations. W is turned by 90 degrees with the
# pins facing east, FS is mirrored with the pins facing north, N is upright
# with the pins facing south.
MACROS = {
    "u_lane1.u_table.u_macro": (9.60, 11.34, "W"),
    "u_lane0.u_table.u_macro": (9.60, 888.30, "W"),
    "u_bank0.u_sram.u_macro": (720.96, 11.34, "FS"),
    "u_bank1.u_sram.u_macro": (720.96, 389.34, "N"),
    "u_bank2.u_sram.u_macro": (720.96, 865.62, "FS"),
    "u_bank3.u_sram.u_macro": (720.96, 1243.62, "N"),
    "u_bank4.u_sram.u_macro": (1498.08, 11.34, "FS"),
    "u_bank5.u_sram.u_macro": (1498.08, 389.34, "N"),
    "u_bank6.u_sram.u_macro": (1498.08, 865.62, "FS"),
    "u_bank7.u_sram.u_macro": (1498.08, 1243.62, "N"),
}


def layer_blockages(path):
    """Return the layer blockages of a DEF as (layer, box) in database units."""
    found = []
    section = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if re.match(r"BLOCKAGES \d+ ;", text):
                section = True
            elif text.startswith("END BLOCKAGES"):
                break
            elif section and text.startswith("- LAYER"):
                match = re.match(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                if match is None:
                    sys.exit("FAIL unparsed blockage line in %s: %s" % (path, text))
                found.append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
    return found


def routed_points_inside(path, box):
    """Count the wire and via points of every net, those of signal nets, and
    those that lie inside a box."""
    x0, y0, x1, y1 = box
    inside = 0
    points = 0
    signal_points = 0
    section = None
    point = re.compile(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)")
    last = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if re.match(r"(SPECIALNETS|NETS) \d+ ;", text):
                section = text.split()[0]
                continue
            if text.startswith("END SPECIALNETS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            if text.startswith("- "):
                last = None
            if "ROUTED" not in text and not text.startswith("NEW"):
                continue
            if "+ ROUTED" in text or text.startswith("NEW"):
                last = None
            for x, y in point.findall(text):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points += 1
                signal_points += section == "NETS"
                if x0 < x < x1 and y0 < y < y1:
                    inside += 1
    return points, signal_points, inside


def pin_layer(text):
    """Return a pin's layer."""
    match = re.search(r"\+ LAYER (\S+)", text)
    return match.group(1) if match else None


def main():
    arguments = two_defs(__doc__)
    failures = []

    def check(label, good, detail=""):
        if good:
            print("PASS %s" % label)
        else:
            failures.append(label)
            print("FAIL %s%s" % (label, (": " + detail) if detail else ""))

    print("Reading %s" % arguments.base_def)
    base_units, base_die, base_pins, _, _ = read_def(arguments.base_def)
    print("Reading %s" % arguments.layout_def)
    units, die, pins, blockages, srams = read_def(arguments.layout_def)

    # Die, area and ratio
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    check("die %.2f x %.2f um, as specified (%.2f x %.2f)" % (width, height, *DIE_UM),
          die[0] == 0 and die[1] == 0 and (round(width * units), round(height * units))
          == tuple(round(value * units) for value in DIE_UM))
    check("die area %.0f um2, at most %.0f" % (width * height, DIE_GOAL_UM2), width * height <= DIE_GOAL_UM2)
    check("width %.3f times the height, within %.2f to %.2f" % (width / height, *RATIO_RANGE),
          RATIO_RANGE[0] <= width / height <= RATIO_RANGE[1])

    # Keep-out: a hard placement blockage and a blockage on each layer over
    # the north-east 200 x 200 um
    corner = (die[2] - round(KEEPOUT_UM * units), die[3] - round(KEEPOUT_UM * units), die[2], die[3])
    check("keep-out %s blocked for cells" % (corner,), corner in blockages,
          "no hard placement blockage on it")
    # Before routing the keep-out holds a blockage on each routing layer;
    # the routed layout, whose DEF keeps no layer blockage, holds no wire or
    # via of any net in it
    points, signal_points, inside = routed_points_inside(arguments.layout_def, corner)
    if not signal_points:
        layers = layer_blockages(arguments.layout_def)
        missing = [layer for layer in KEEPOUT_LAYERS if (layer, corner) not in layers]
        check("keep-out blocked on %s" % ", ".join(KEEPOUT_LAYERS), not missing, "missing on %s" % missing)
    check("keep-out holds none of the %d wire and via points (%d of signal nets)" % (points, signal_points),
          points > 0 and inside == 0, "%d lie in it" % inside)

    # Pins: names, edges, layers and order along each edge, against the base.
    # The supply pins are the TopMetal1 straps, held below with the feed
    # points.
    def signals(all_pins):
        return {name: text for name, text in all_pins.items()
                if "+ USE POWER" not in text and "+ USE GROUND" not in text}
    base_pins = signals(base_pins)
    pins = signals(pins)
    if len(base_pins) < 200:
        sys.exit("FAIL the base has only %d signal pins" % len(base_pins))

    check("pin names (%d pins)" % len(base_pins), sorted(base_pins) == sorted(pins))
    base_edges = edge_order(base_pins, base_die)
    edges = edge_order(pins, die)
    for edge in ("north", "east", "south", "west"):
        check("pins and their order on the %s edge (%d pins)" % (edge, len(base_edges[edge])),
              base_edges[edge] == edges[edge],
              "%d pins here, first difference at %s" % (
                  len(edges[edge]),
                  next((index for index, pair in enumerate(zip(base_edges[edge], edges[edge]))
                        if pair[0] != pair[1]), min(len(edges[edge]), len(base_edges[edge])))))
    changed = [name for name in base_pins if name in pins and pin_layer(base_pins[name]) != pin_layer(pins[name])]
    check("pin layers as in the base", not changed, "%d differ, such as %s" % (len(changed), changed[:3]))
    unplaced = [name for name in pins if pin_place(pins[name]) is None]
    check("every pin placed", not unplaced, "%s" % unplaced[:5])

    # SRAM places and orientations against the specification
    wrong = []
    for name, (x, y, orientation) in sorted(MACROS.items()):
        expected = (round(x * units), round(y * units), orientation)
        found = srams.get(name)
        if found is None or found[1:] != expected:
            wrong.append("%s is %s, specified %s" % (name, found[1:] if found else "missing", expected))
    extra = sorted(set(srams) - set(MACROS))
    check("SRAM places and orientations (%d SRAMs)" % len(MACROS), not wrong and not extra,
          "; ".join(wrong[:4] + ["%s is not specified" % name for name in extra]))

    # Feed points at the base's pitch: the TopMetal1 straps stand where the
    # base's do, each one within the new core, and the chip's straps cross
    # them at the same rows
    base_stripes = read_stripes(arguments.base_def)
    stripes = read_stripes(arguments.layout_def)
    for net in ("VDD", "VSS"):
        base_x = sorted({x for x, _, _ in base_stripes[net]})
        layout_x = sorted({x for x, _, _ in stripes[net]})
        check("%s TopMetal1 straps (%d) where the base's are" % (net, len(layout_x)),
              layout_x and layout_x == [x for x in base_x if x <= layout_x[-1]] and layout_x[-1] < width,
              "%s here, %s in the base" % (layout_x[:4], base_x[:4]))
        points = feed_points(stripes, net)
        rows = sorted({y for _, y in points})
        base_rows = sorted({y for _, y in feed_points(base_stripes, net)})
        check("%s feed points (%d) on the base's rows" % (net, len(points)),
              rows and rows == [y for y in base_rows if y <= rows[-1]] and rows[-1] < height,
              "rows %s here, %s in the base" % (rows[:3], base_rows[:3]))

    finish(failures, "die, keep-out, pins, SRAMs and feed points hold the compact outline")


if __name__ == "__main__":
    main()
