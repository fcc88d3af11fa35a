#!/usr/bin/env python3
"""Hand-off views of nemours_rbn against the routed block."""

import argparse
import re
import sys

# Port groups of the integration notes
GROUPS = [
    ("event lane 0", r"evt0_"),
    ("event lane 1", r"evt1_"),
    ("readout", r"rdo_"),
    ("AXI4-Lite", r"s_axi_|irq$"),
    ("resets", r"(ctrl_)?rst_n$"),
    ("phase", r"ctrl_phase$"),
    ("scan and test", r"scan_|test_mode$"),
]

CHECKS = ["setup", "hold", "output_max", "output_min"]


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def read_timing(path):
    table = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or words[0] not in CHECKS:
                sys.exit(f"FAIL {path}:{number}: cannot read '{line.strip()}'")
            check, port, value = words
            table[check, port] = None if value == "-" else float(value)
    if not table:
        sys.exit(f"FAIL {path} holds no port")
    return table


def timing(arguments):
    block = read_timing(arguments.block)
    model = read_timing(arguments.model)
    failures = []
    for key in sorted(block.keys() ^ model.keys()):
        failures.append(f"{key[1]} {key[0]}: timed in {'the block' if key in block else 'the model'} only")
    worst = {}
    for key in sorted(block.keys() & model.keys()):
        check, port = key
        ours, theirs = block[key], model[key]
        if (ours is None) != (theirs is None):
            failures.append(f"{port} {check}: {'no path' if ours is None else f'{ours:.3f} ns'} in the block, "
                            f"{'no arc' if theirs is None else f'{theirs:.3f} ns'} in the model")
            continue
        if ours is None:
            continue
        # A model that asks more of the chip than the block needs is pessimistic
        difference = theirs - ours
        pessimism = -difference if check == "output_min" else difference
        allowed = arguments.pessimistic_ps if pessimism > 0 else arguments.optimistic_ps
        if abs(pessimism) * 1000 > allowed:
            failures.append(f"{port} {check}: {ours:.3f} ns in the block, {theirs:.3f} ns in the model, "
                            f"{abs(pessimism) * 1000:.1f} ps {'pessimistic' if pessimism > 0 else 'optimistic'} "
                            f"({allowed:g} ps allowed)")
        # The earliest output is the worst one for the chip's hold
        entry = worst.setdefault((group_of(port), check), [0, None, None, 0.0, 0.0])
        entry[0] += 1
        if entry[1] is None or (ours < entry[1] if check == "output_min" else ours > entry[1]):
            entry[1], entry[2] = ours, theirs
        entry[3] = min(entry[3], pessimism)
        entry[4] = max(entry[4], pessimism)

    # Report each group's worst figure and the range of the model's pessimism
    print(f"{'group':16} {'check':10} {'ports':>5} {'block ns':>9} {'model ns':>9} {'pessimism ps':>16}")
    for name, _ in GROUPS + [("other", "")]:
        for check in CHECKS:
            if (name, check) in worst:
                count, ours, theirs, least, most = worst[name, check]
                print(f"{name:16} {check:10} {count:5} {ours:9.3f} {theirs:9.3f} {least * 1000:7.1f} to {most * 1000:5.1f}")
    for failure in failures:
        print(f"FAIL {failure}")
    untimed = sorted({port for (_, port) in block} - {port for (_, port), value in block.items() if value is not None})
    if untimed:
        print(f"untimed in the block and the model: {' '.join(untimed)}")
    timed = sum(value is not None for value in block.values())
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} timing of {arguments.model} against {arguments.block}: {len(failures)} of {timed} "
          f"figures more than {arguments.optimistic_ps:g} ps optimistic or {arguments.pessimistic_ps:g} ps pessimistic")
    return 1 if failures else 0


# Orientations of DEF and LEF, as (x, y) -> (x', y')
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Outline and {pin: {(layer, x0, y0, x1, y1)}} in database units."""
    pins, outline, units = {}, None, None
    with open(path) as stream:
        text = ""
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                outline = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS"):
                text = line
            elif text:
                text += line
                if line.startswith("END PINS"):
                    break
    if not text or outline is None or units is None:
        sys.exit(f"FAIL {path} has no outline, units or pin section")
    for entry in text.split(";")[1:]:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not place:
            sys.exit(f"FAIL {path}: pin {name[1]} is not placed")
        origin_x, origin_y, orient = int(place[1]), int(place[2]), ORIENT[place[3]]
        shapes = set()
        for layer, *corners in re.findall(r"LAYER\s+(\S+)(?:\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                          entry):
            x0, y0 = orient(int(corners[0]), int(corners[1]))
            x1, y1 = orient(int(corners[2]), int(corners[3]))
            shapes.add((layer, min(x0, x1) + origin_x, min(y0, y1) + origin_y,
                        max(x0, x1) + origin_x, max(y0, y1) + origin_y))
        pins.setdefault(name[1], set()).update(shapes)
    return outline, units, pins


def read_lef_pins(path, units):
    """Size and {pin: {(layer, x0, y0, x1, y1)}} of the one macro, in database units."""
    pins, size, pin, layer, in_port = {}, None, None, None, False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE" and pin is None:
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = set()
            elif pin and words[0] == "PORT":
                in_port = True
            elif pin and in_port and words[0] == "LAYER":
                layer = words[1]
            elif pin and in_port and words[0] == "RECT":
                x0, y0, x1, y1 = (round(float(word) * units) for word in words[1:5])
                pins[pin].add((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif pin and in_port and words[0] in ("POLYGON", "PATH", "VIA"):
                sys.exit(f"FAIL {path}: pin {pin} has a {words[0]}, which this check does not read")
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin, in_port = None, False
            elif pin and words[0] == "END":
                in_port = False
    if size is None or not pins:
        sys.exit(f"FAIL {path} has no macro size or no pin")
    return size, pins


def edges(shapes, width, height):
    found = set()
    for _, x0, y0, x1, y1 in shapes:
        found |= {edge for edge, touches in (("west", x0 <= 0), ("east", x1 >= width),
                                             ("south", y0 <= 0), ("north", y1 >= height)) if touches}
    return ",".join(sorted(found)) or "inside"


def pins(arguments):
    outline, units, def_pins = read_def_pins(arguments.def_file)
    (width, height), lef_pins = read_lef_pins(arguments.lef, units)
    failures = []
    if (width, height) != (outline[2] - outline[0], outline[3] - outline[1]) or outline[:2] != (0, 0):
        failures.append(f"the LEF is {width / units:g} x {height / units:g} um, the DEF's outline "
                        f"{' '.join(str(value / units) for value in outline)}")
    for name in sorted(def_pins.keys() - lef_pins.keys()):
        failures.append(f"{name}: in the DEF only")
    for name in sorted(lef_pins.keys() - def_pins.keys()):
        failures.append(f"{name}: in the LEF only")
    counts = {}
    for name in sorted(def_pins.keys() & lef_pins.keys()):
        ours, theirs = def_pins[name], lef_pins[name]
        edge, lef_edge = edges(ours, width, height), edges(theirs, width, height)
        counts[edge] = counts.get(edge, 0) + 1
        if edge != lef_edge:
            failures.append(f"{name}: on the {edge} edge in the DEF, the {lef_edge} edge in the LEF")
        elif {shape[0] for shape in ours} != {shape[0] for shape in theirs}:
            failures.append(f"{name}: on {' '.join(sorted({s[0] for s in ours}))} in the DEF, "
                            f"{' '.join(sorted({s[0] for s in theirs}))} in the LEF")
        elif ours != theirs:
            moved = sorted(theirs - ours)[0]
            failures.append(f"{name}: {len(theirs - ours)} of {len(theirs)} shapes differ, such as "
                            f"{moved[0]} {' '.join(str(value / units) for value in moved[1:])} in the LEF")
    print("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} pins of {arguments.lef} against {arguments.def_file}: {len(def_pins)} in the DEF, "
          f"{len(lef_pins)} in the LEF, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("timing", help="port timing of a Liberty model against its block")
    compare.add_argument("block")
    compare.add_argument("model")
    compare.add_argument("--optimistic-ps", type=float, required=True)
    compare.add_argument("--pessimistic-ps", type=float, required=True)
    abstract = commands.add_parser("pins", help="pins of a LEF abstract against the DEF")
    abstract.add_argument("lef")
    abstract.add_argument("def_file", metavar="def")
    arguments = parser.parse_args()
    return timing(arguments) if arguments.command == "timing" else pins(arguments)


if __name__ == "__main__":
    sys.exit(main())
