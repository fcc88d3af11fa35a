#!/usr/bin/env python3
"""Hold the 1024-pixel derivative to the base's place on the chip."""

import fnmatch
import os
import re
import sys

from check_outline import read_def, pin_place, edge_order, keepout, finish, two_defs
from check_compact_outline import routed_points_inside
from feed_points import feed_points, read_stripes

# Specification, 1024-pixel derivative: outline
DIE_UM = (2306.88, 1784.16)
KEEPOUT_UM = 200.0

# Specification, 1024-pixel derivative: west edge moves
LANE1_PINS = "evt1_*"
LANE1_SHIFT_UM = 145.32
PIN_PITCH_UM = 0.84
NEW_PINS = {"evt0_pixel[9]": "evt0_pixel[8]", "evt1_pixel[9]": "evt1_pixel[8]"}
PUSHED_PINS = ("evt0_ready", "evt0_tof[*]", "evt0_valid")

# Specification, 1024-pixel derivative: macros
BANK_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
BANK_COUNT = 8
TABLE_MASTER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
TABLE_UM = (784.48, 336.46)

# Specification, 1024-pixel derivative: signal routing
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"),
              "TopVia2": ("TopMetal1", "TopMetal2")}
WIRE_WORDS = {"RECT", "VIRTUAL", "TAPER"}
WIRE_WORDS_WITH_VALUE = {"MASK", "STYLE", "TAPERRULE"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_rows(path):
    """Return the lowest row, the row pitch and the top of the highest row, in database units."""
    rows = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("ROW "):
                rows.add(int(line.split()[4]))
            elif line.startswith("COMPONENTS "):
                break
    if len(rows) < 2:
        sys.exit("FAIL %s has no rows" % path)
    rows = sorted(rows)
    pitch = min(upper - lower for lower, upper in zip(rows, rows[1:]))
    return rows[0], pitch, rows[-1] + pitch


def signal_wiring(path):
    """Return the wiring statements of the signal nets and the layers that each one touches."""
    via_layers = {}
    statements = []
    section = None
    nets = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if re.match(r"(VIAS|NETS) \d+ ;", text):
                section = text.split()[0]
                nets = nets or section == "NETS"
                continue
            if text in ("END VIAS", "END NETS"):
                section = None
                continue

            # Read the vias that the DEF makes for itself
            if section == "VIAS":
                match = re.match(r"- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)", text)
                if match:
                    via_layers[match.group(1)] = (match.group(2), match.group(3))
                elif text.startswith("- "):
                    sys.exit("FAIL unparsed via in %s: %s" % (path, text))
                continue
            if section != "NETS" or not text or text == ";":
                continue

            # Split a wiring statement into its layer and the vias it drops
            match = re.match(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (\S+)(.*)$", text)
            if match is None:
                if text.startswith(("- ", "(", "+ ")):
                    continue
                sys.exit("FAIL unparsed net line in %s: %s" % (path, text))
            layers = {match.group(1)}
            words = re.sub(r"\([^)]*\)", " ", match.group(2)).replace(";", " ").split()
            index = 0
            while index < len(words):
                word = words[index]
                index += 1
                if word in WIRE_WORDS or word in ORIENTATIONS:
                    continue
                if word in WIRE_WORDS_WITH_VALUE:
                    index += 1
                    continue
                if word == "+":
                    break
                prefix = re.match(r"(TopVia[12]|Via[1-4])(?:_|[A-Z]|$)", word)
                if word in via_layers:
                    layers.update(via_layers[word])
                elif prefix:
                    layers.update(VIA_LAYERS[prefix.group(1)])
                else:
                    sys.exit("FAIL unknown via %s in %s: %s" % (word, path, text))
            statements.append((text, layers))
    if not nets:
        sys.exit("FAIL %s has no NETS section" % path)
    return statements


def matches(name, pattern):
    """Match a pin name to a pattern in which brackets stand for themselves."""
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def is_supply(text):
    return "+ USE POWER" in text or "+ USE GROUND" in text


def unplaced(name, text):
    """Return a pin's text without its name and placement."""
    return re.sub(r"\+ PLACED \( -?\d+ -?\d+ \) \w+", "", text).replace(name, "PIN", 2)


def pin_layers(text):
    return sorted(set(re.findall(r"\+ LAYER (\S+)", text)))


def um(value, units):
    return "%.2f" % (value / units)


def main():
    arguments = two_defs(__doc__)
    layouts = []
    for path in (arguments.base_def, arguments.layout_def):
        print("Reading %s" % path)
        layouts.append(read_def(path))
    (base_units, base_die, base_pins, base_blockages, base_srams), (units, die, pins, blockages, srams) = layouts
    if units != base_units:
        sys.exit("FAIL %d database units per um here, %d in the base" % (units, base_units))
    failures = []

    def check(label, good, detail=""):
        print("PASS %s" % label if good else "FAIL %s%s" % (label, ": " + detail if detail else ""))
        if not good:
            failures.append(label)

    def place_text(point):
        return "(%s, %s)" % (um(point[0], units), um(point[1], units))

    # Check the die against the base and the specification
    size = (die[2] - die[0], die[3] - die[1])
    check("die %s x %s um, the base's and the specified %.2f x %.2f" % (um(size[0], units), um(size[1], units),
                                                                        *DIE_UM),
          die == base_die and die[:2] == (0, 0) and size == tuple(round(value * units) for value in DIE_UM),
          "base die %s, here %s" % (base_die, die))

    # Check the keep-out blockage
    corner = (die[2] - round(KEEPOUT_UM * units), die[3] - round(KEEPOUT_UM * units), die[2], die[3])
    base_keepout = keepout(base_blockages, base_die, base_units)
    check("keep-out: hard placement blockage %s over the north-east %.0f x %.0f um, as in the base"
          % (corner, KEEPOUT_UM, KEEPOUT_UM),
          corner in base_keepout and keepout(blockages, die, units) == base_keepout,
          "base %s, here %s" % (base_keepout, keepout(blockages, die, units)))

    # Check the feed points on the TopMetal1 straps
    stripes = [read_stripes(path) for path in (arguments.base_def, arguments.layout_def)]
    for net in ("VDD", "VSS"):
        base_points, points = (feed_points(found, net) for found in stripes)
        check("%s feed points (%d) as in the base" % (net, len(base_points)), points == base_points,
              "%d here, %d not in the base, %d of the base's missing" % (
                  len(points), len(set(points) - set(base_points)), len(set(base_points) - set(points))))

    # Sort the base's signal pins by edge
    base_signals = {name: text for name, text in base_pins.items() if not is_supply(text)}
    signals = {name: text for name, text in pins.items() if not is_supply(text)}
    base_edges = edge_order(base_signals, base_die)
    edges = edge_order(signals, die)
    if len(base_signals) < 200 or not base_edges["west"]:
        sys.exit("FAIL the base has only %d signal pins, %d on the west edge"
                 % (len(base_signals), len(base_edges["west"])))

    # Check the north, east and south pins against the base
    for edge in ("north", "east", "south"):
        moved = [name for name in base_edges[edge] if pins.get(name) != base_pins[name]]
        check("%s edge: %d pins with the base's places, layers and order" % (edge, len(base_edges[edge])),
              not moved and edges[edge] == base_edges[edge],
              "%d differ (%s), %d pins here" % (len(moved), ", ".join(moved[:4]), len(edges[edge])))

    # Check the pin names and layers
    expected_names = sorted(set(base_pins) | set(NEW_PINS))
    missing = sorted(set(expected_names) - set(pins))
    extra = sorted(set(pins) - set(expected_names))
    check("pin names: the base's %d and %s" % (len(base_pins), ", ".join(NEW_PINS)), not missing and not extra,
          "missing %s, extra %s" % (missing[:5], extra[:5]))

    changed = []
    for name, text in sorted(pins.items()):
        model_name = name if name in base_pins else NEW_PINS.get(name)
        if model_name not in base_pins:
            continue
        model = base_pins[model_name]
        if is_supply(model):
            same = pin_layers(text) == pin_layers(model)
        else:
            same = unplaced(name, text) == unplaced(model_name, model)
        if not same:
            changed.append(name)
    check("pin layers as in the base (signal pins with the base's shapes and directions, new pins as pixel[8])",
          not changed, "%d differ, such as %s" % (len(changed), changed[:4]))

    # Derive the places of the west pins from the base
    west = base_edges["west"]
    west_x = {pin_place(base_pins[name])[0] for name in west}
    if len(west_x) != 1:
        sys.exit("FAIL the base's west pins stand at %d x positions" % len(west_x))
    shift = round(LANE1_SHIFT_UM * units)
    pitch = round(PIN_PITCH_UM * units)
    expected = {name: pin_place(base_pins[name]) for name in west}
    lane1 = [name for name in west if matches(name, LANE1_PINS)]
    for name in lane1:
        x, y, orientation = expected[name]
        expected[name] = (x, y + shift, orientation)

    # Find the base's run of pins north of evt0_pixel[8]
    anchor = NEW_PINS["evt0_pixel[9]"]
    anchor_y = pin_place(base_pins[anchor])[1]
    pushed = [name for name in west if name.startswith("evt0_") and pin_place(base_pins[name])[1] > anchor_y]
    pushed_y = [pin_place(base_pins[name])[1] for name in pushed]
    named = [name for name in west if any(matches(name, pattern) for pattern in PUSHED_PINS)]
    check("base: %d pins north of %s (%s), a run at %.2f um from %s um" % (
              len(pushed), anchor, ", ".join(PUSHED_PINS), PIN_PITCH_UM, um(anchor_y + pitch, units)),
          pushed and sorted(pushed) == sorted(named)
          and pushed_y == [anchor_y + pitch * (index + 1) for index in range(len(pushed))],
          "pins %s at %s" % (pushed[:4], [um(y, units) for y in pushed_y[:4]]))
    for name in pushed:
        x, y, orientation = expected[name]
        expected[name] = (x, y + pitch, orientation)
    for name, after in NEW_PINS.items():
        x, y, orientation = expected[after]
        expected[name] = (x, y + pitch, orientation)

    # Check the west pins against the derived places
    def misplaced(names):
        wrong = [name for name in names if pin_place(pins[name]) != expected[name]]
        return wrong, ", ".join("%s at %s, not %s" % (name, place_text(pin_place(pins[name]) or (0, 0)),
                                                      place_text(expected[name])) for name in wrong[:3])
    present = [name for name in expected if name in pins]
    groups = [
        ("west: lane 1's %d pins (%s) %.2f um north of the base's places" % (len(lane1), LANE1_PINS, LANE1_SHIFT_UM),
         [name for name in lane1 if name in pins]),
        ("west: %d pins north of %s %.2f um north of the base's places" % (len(pushed), anchor, PIN_PITCH_UM),
         [name for name in pushed if name in pins]),
        ("west: %s %.2f um north of pixel[8] of its lane" % (", ".join(NEW_PINS), PIN_PITCH_UM),
         [name for name in NEW_PINS if name in pins]),
        ("west: the other %d pins at the base's places" % (len(west) - len(lane1) - len(pushed)),
         [name for name in present if name in west and name not in lane1 and name not in pushed]),
    ]
    for label, names in groups:
        wrong, detail = misplaced(names)
        check(label, names and not wrong, detail or "no such pins here")

    # Check the order along the west edge
    order = []
    for name in west:
        order.append(name)
        order.extend(new for new, after in NEW_PINS.items() if after == name)
    first = next((index for index, pair in enumerate(zip(order, edges["west"])) if pair[0] != pair[1]),
                 min(len(order), len(edges["west"])))
    check("west: %d pins in the base's order, %s after pixel[8]" % (len(order), ", ".join(NEW_PINS)),
          edges["west"] == order,
          "%d pins here, first difference at %d (%s)" % (
              len(edges["west"]), first, edges["west"][first] if first < len(edges["west"]) else "end"))

    # Find the banks and tables
    def find(macros, prefix):
        found = [name for name in macros if name.startswith(prefix)]
        return found[0] if len(found) == 1 else None

    base_tables = [find(base_srams, "u_lane%d." % lane) for lane in (0, 1)]
    base_banks = sorted(name for name, sram in base_srams.items() if sram[0] == BANK_MASTER)
    if None in base_tables or len(base_banks) != BANK_COUNT or len(base_srams) != BANK_COUNT + 2:
        sys.exit("FAIL the base holds %d SRAMs, not %d banks and a table in each lane" % (len(base_srams), BANK_COUNT))
    check("SRAM names (%d) as in the base" % len(base_srams), sorted(srams) == sorted(base_srams),
          "missing %s, extra %s" % (sorted(set(base_srams) - set(srams)), sorted(set(srams) - set(base_srams))))

    # Check the banks against the base
    moved = [name for name in base_banks if srams.get(name) != base_srams[name]]
    check("%d banks (%s) at the base's places and orientations" % (len(base_banks), BANK_MASTER), not moved,
          ", ".join("%s is %s, base %s" % (name, srams.get(name), base_srams[name]) for name in moved[:3]))

    # Derive lane 0's table place from the base's core top and rows
    row_bottom, row_pitch, core_top = read_rows(arguments.base_def)
    table_height = round(TABLE_UM[1] * units)
    lane0_y = row_bottom + (core_top - table_height - row_bottom) // row_pitch * row_pitch
    _, base_x, _, base_orientation = base_srams[base_tables[0]]
    lane1_table = base_srams[base_tables[1]]
    wanted = [
        (base_tables[1], (TABLE_MASTER,) + lane1_table[1:],
         "lane 1's table %s %s at the base's place %s, %s" % (
             base_tables[1], TABLE_MASTER, place_text(lane1_table[1:3]), lane1_table[3])),
        (base_tables[0], (TABLE_MASTER, base_x, lane0_y, base_orientation),
         "lane 0's table %s %s at %s, %s: the base's x, y the core top %s less %.2f snapped down to the "
         "%s um rows from %s" % (base_tables[0], TABLE_MASTER, place_text((base_x, lane0_y)), base_orientation,
                                 um(core_top, units), TABLE_UM[1], um(row_pitch, units), um(row_bottom, units))),
    ]
    for name, model, label in wanted:
        found = srams.get(name)
        check(label, found == model, "here %s %s, %s" % (
            found[0], place_text(found[1:3]), found[3]) if found else "missing")

    # Check the routing, on a routed layout only
    statements = signal_wiring(arguments.layout_def)
    if not statements:
        placed = not os.path.basename(arguments.layout_def).endswith("final.def")
        for label in ("keep-out free of wires and vias", "signal wires and vias on %s to %s only"
                      % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1])):
            if placed:
                print("N/A %s (placed layout, no signal routing)" % label)
            else:
                check(label, False, "a final layout without signal routing")
    else:
        points, signal_points, inside = routed_points_inside(arguments.layout_def, corner)
        check("keep-out %s holds none of the %d wire and via points (%d of signal nets)"
              % (corner, points, signal_points), inside == 0, "%d lie in it" % inside)
        allowed = set(SIGNAL_LAYERS)
        stray = [(text, layers) for text, layers in statements if not layers <= allowed]
        stray_layers = sorted(set().union(*[layers for _, layers in stray]) - allowed) if stray else []
        check("%d signal wires and vias on %s to %s only" % (len(statements), SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]),
              not stray, "%d touch %s, such as %s" % (len(stray), ", ".join(stray_layers),
                                                      stray[0][0] if stray else ""))

    finish(failures, "die, keep-out, feed points, pins and macros hold the 1024-pixel outline%s"
           % ("" if statements else ", routing not checked on a placed layout"))


if __name__ == "__main__":
    main()
