"""Power breakdown of a sign-off run"""

import argparse
import collections
import json
import math
import os
import re
import sys

# Top-level units in report order
UNITS = ["u_lane0", "u_lane1", "u_arbiter"] + ["u_bank%d" % number for number in range(8)] + [
    "u_readout", "u_run_control", "u_counters", "u_regfile", "u_clock_reset"]
ROWS = UNITS + ["shared", "rest"]
GROUPS = ["registers", "clock network", "SRAMs", "logic"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FILES = ["power/instances.tsv", "power/power.tcl", "activity/activity.tcl", "layout/final.v",
         "layout/final.def", "report.json"]

# Allowed error of the total, and the share of clk's toggle rate that counts as full rate
TOLERANCE = 0.005
FULL_RATE = 0.999

# Netlist tokens, in the order escaped name, name, number, punctuation and anything else
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},;.:])|(\S)")
LIBERTY = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\")]*?)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)"
                     r"|\b(ff|memory)\s*\(|\b(clock_gating_integrated_cell)\b")
ACTIVITY = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure("%s: %r is not a number" % (where, text))
    if not math.isfinite(value):
        raise Failure("%s: %r is not a finite number" % (where, text))
    return value


def open_file(path):
    if not os.path.isfile(path):
        raise Failure("missing file %s" % path)
    print("reading %s" % path)
    return open(path)


def read_table(path):
    """Give the cell and the internal, switching and leakage power of every instance, in W"""
    rows = {}
    with open_file(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure("%s: header is %r, not %r" % (path, " ".join(header), " ".join(COLUMNS)))
        for line_number, line in enumerate(handle, 2):
            where = "%s line %d" % (path, line_number)
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Failure("%s: %d fields, not %d" % (where, len(fields), len(COLUMNS)))
            if fields[0] in rows:
                raise Failure("%s: instance %s has a second row" % (where, fields[0]))
            internal, switching, leakage, total = [number(field, where) for field in fields[2:]]
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure("%s: total %g is not the sum of its parts" % (where, total))
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise Failure("%s has no rows" % path)
    return rows


def read_activity(path):
    """Give the toggle rate of every pin (INSTANCE.PIN) and port"""
    rates = {}
    with open_file(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")

            # Stop at the loop that applies the table, which follows the last entry
            if line.startswith("foreach "):
                return rates
            match = ACTIVITY.match(line)
            if not match:
                raise Failure("%s line %d: unparsed activity line %r" % (path, line_number, line[:100]))
            where = "%s line %d" % (path, line_number)
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            rates[name] = number(match.group(2), where)
            number(match.group(3), where)
    raise Failure("%s ends before the loop that applies it, so it was cut short" % path)


def read_libraries(run, script):
    """Give the pin directions and the kind of every cell of the libraries the power was computed with"""
    with open_file(script) as handle:
        text = handle.read()
    here = re.search(r'^set ::so::here "([^"]*)"', text, re.M)
    listed = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not here or not listed:
        raise Failure("%s has no ::so::here or ::so::libs line" % script)

    # Read the run's own libraries from RUN_FOLDER, which can be a copy
    origin = os.path.dirname(here.group(1)) + "/"
    cells = {}
    for path in re.findall(r'"([^"]+)"', listed.group(1)):
        if path.startswith(origin):
            path = os.path.join(run, path[len(origin):])
        with open_file(path) as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY.finditer(text):
            group, name, direction, storage, gate = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "kind": "logic"})
                pin = None
            elif group and cell:
                pin = name
            elif direction and cell and pin:
                cell["pins"][pin] = direction
            elif storage and cell:
                cell["kind"] = "register" if storage == "ff" else "sram"
            elif gate and cell:
                cell["kind"] = "gate"
    return cells


def read_netlist(path):
    """Give the cell and the (pin, net) connections of every instance, and the ports' directions"""
    with open_file(path) as handle:
        matches = list(TOKEN.finditer(handle.read()))
    tokens = [match.group(match.lastindex) for match in matches]
    kinds = [match.lastindex for match in matches]
    instances = {}
    ports = {}
    position = 0

    def fail(message):
        raise Failure("%s: %s at %r" % (path, message, " ".join(tokens[position:position + 8])))

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            fail("expected %r" % token)
        position += 1

    def reference():
        nonlocal position
        position += 1
        if kinds[position - 1] == 3:
            return None
        if kinds[position - 1] not in (1, 2):
            fail("expected a net")
        name = tokens[position - 1]
        if tokens[position] == "[":
            if tokens[position + 2] != "]":
                fail("part selects are not read")
            name += "[%s]" % tokens[position + 1]
            position += 3
        return name

    try:
        # Skip the module header
        expect("module")
        while tokens[position] != ";":
            position += 1
        position += 1

        while tokens[position] != "endmodule":
            word = tokens[position]

            # Read a declaration, expanding a bus into its bits
            if word in ("input", "output", "inout", "wire"):
                position += 1
                bits = [""]
                if tokens[position] == "[":
                    high, low = int(tokens[position + 1]), int(tokens[position + 3])
                    bits = ["[%d]" % bit for bit in range(min(high, low), max(high, low) + 1)]
                    position += 5
                while True:
                    if word != "wire":
                        for bit in bits:
                            ports[tokens[position] + bit] = word
                    position += 1
                    if tokens[position] == ";":
                        break
                    expect(",")
                position += 1
                continue

            # Read an instance and the nets on its pins
            cell, name = tokens[position], tokens[position + 1]
            position += 2
            expect("(")
            connections = []
            while tokens[position] == ".":
                pin = tokens[position + 1]
                position += 2
                expect("(")
                if tokens[position] == "{":
                    position += 1
                    while True:
                        connections.append((pin, reference()))
                        if tokens[position] == "}":
                            break
                        expect(",")
                    position += 1
                elif tokens[position] != ")":
                    connections.append((pin, reference()))
                expect(")")
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            if name in instances:
                fail("instance %s appears twice" % name)
            instances[name] = (cell, [(pin, net) for pin, net in connections if net is not None])
    except IndexError:
        raise Failure("%s ends before endmodule" % path)
    return instances, ports


def read_components(path):
    """Give the names of the placed instances, filler included"""
    names = set()
    inside = False
    with open_file(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    raise Failure("%s has no complete COMPONENTS section" % path)


def read_report(path):
    """Give the run's name and its power_mw figure"""
    with open_file(path) as handle:
        try:
            data = json.load(handle)
        except ValueError as error:
            raise Failure("%s: %s" % (path, error))
    figures = data.get("figures", {})
    if "power_mw" not in figures:
        raise Failure("%s has no power_mw figure" % path)
    return data.get("name", "the run"), number(str(figures["power_mw"]), path + " power_mw")


def connect(instances, ports, libraries):
    """Give each instance's kind, and each net's driver and loads"""
    kinds = {}
    drivers = {port: None for port, direction in ports.items() if direction == "input"}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        if cell not in libraries:
            raise Failure("cell %s of %s is in none of the libraries" % (cell, name))
        kinds[name] = libraries[cell]["kind"]
        for pin, net in connections:
            direction = libraries[cell]["pins"].get(pin)
            if direction is None:
                raise Failure("cell %s has no pin %s (instance %s)" % (cell, pin, name))
            if direction == "output":
                if net in drivers:
                    raise Failure("net %s has two drivers" % net)
                drivers[net] = name
                outputs[name].append((pin, net))
            else:
                loads[net].append((name, pin))
                inputs[name].append(net)
    for net in loads:
        if net not in drivers:
            raise Failure("net %s has loads but no driver" % net)
    return kinds, drivers, loads, outputs, inputs


def trace_clock(kinds, loads, outputs, inputs):
    """Give the level of every buffer and gate below the clk port, the sinks of each net and each sink's clock pin"""
    levels = {}
    sinks = collections.defaultdict(list)
    clock_pins = {}
    queue = [("clk", 0)]
    for net, level in queue:
        for name, pin in loads[net]:
            kind = kinds[name]
            if kind in ("register", "sram"):
                sinks[net].append(name)
                clock_pins[name] = pin
                continue
            buffer = kind == "logic" and len(inputs[name]) == 1
            if not (buffer or kind == "gate" and pin == "CLK") or len(outputs[name]) != 1:
                raise Failure("clock net %s reaches pin %s of %s, which is neither a buffer nor a gate's clock pin" % (
                    net, pin, name))
            if name in levels:
                raise Failure("clock cell %s is reached twice" % name)
            levels[name] = level + 1
            queue.append((outputs[name][0][1], level + 1))
    return levels, sinks, clock_pins


def unit_of(name):
    head = name.split(".")[0]
    return head if head in UNITS else "rest"


def most_common(units):
    return collections.Counter(units).most_common(1)[0][0]


def assign_units(kinds, levels, sinks, drivers, loads, outputs, inputs):
    """Give every instance of the netlist its unit"""
    units = {name: unit_of(name) for name, kind in kinds.items() if kind in ("register", "gate", "sram")}

    # Give each clock buffer the unit of all the sinks below it, from the leaves up
    below = {}
    for name in sorted(levels, key=levels.get, reverse=True):
        net = outputs[name][0][1]
        below[name] = {unit_of(sink) for sink in sinks[net]}
        for load, _ in loads[net]:
            below[name].update(below.get(load, ()))
        if kinds[name] == "clock":
            units[name] = next(iter(below[name])) if len(below[name]) == 1 else "shared"

    # Give logic the unit of the first registers its output cone reaches
    for name, kind in kinds.items():
        if kind != "logic":
            continue
        visited = {name}
        front = [name]
        found = []
        while front and not found:
            following = []
            for cell in front:
                for _, net in outputs[cell]:
                    for load, _ in loads[net]:
                        if load in visited or kinds[load] == "clock":
                            continue
                        visited.add(load)
                        if kinds[load] == "logic":
                            following.append(load)
                        else:
                            found.append(units[load])
            front = following
        if found:
            units[name] = most_common(found)

    # Give the other logic the unit of its drivers
    changed = True
    while changed:
        changed = False
        for name, kind in kinds.items():
            if kind == "logic" and name not in units:
                found = [units[drivers[net]] for net in inputs[name] if drivers.get(net) in units]
                if found:
                    units[name] = most_common(found)
                    changed = True
    for name in kinds:
        units.setdefault(name, "rest")
    return units


def table(title, header, rows, notes=()):
    """Lay out a titled table, numbers in mW to three places"""
    cells = [header] + [[text if isinstance(text, str) else "%.3f" % text for text in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = [title, "=" * len(title)] + list(notes)
    for index, row in enumerate(cells):
        lines.append("  ".join(text.ljust(widths[0]) if column == 0 else text.rjust(widths[column])
                               for column, text in enumerate(row)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines + [""]


def milliwatts(count, watts):
    return watts * 1e3 if count else "-"


def share(part, total):
    return "%.1f" % (100 * part / total)


def report(run):
    for name in FILES:
        if not os.path.isfile(os.path.join(run, name)):
            raise Failure("missing file %s" % os.path.join(run, name))
    rows = read_table(os.path.join(run, "power", "instances.tsv"))
    rates = read_activity(os.path.join(run, "activity", "activity.tcl"))
    libraries = read_libraries(run, os.path.join(run, "power", "power.tcl"))
    instances, ports = read_netlist(os.path.join(run, "layout", "final.v"))
    placed = read_components(os.path.join(run, "layout", "final.def"))
    design, expected = read_report(os.path.join(run, "report.json"))

    # Match the power rows to the netlist, and those of the filler to the layout
    for name, (cell, _) in instances.items():
        if name not in rows:
            raise Failure("instance %s (%s) has no power row, so instances.tsv is short" % (name, cell))
        if rows[name][0] != cell:
            raise Failure("instance %s is a %s in the netlist and a %s in instances.tsv" % (name, cell, rows[name][0]))
    for name, (cell, *_) in rows.items():
        filler = name in placed and cell in libraries and not libraries[cell]["pins"]
        if name not in instances and not filler:
            raise Failure("power row %s (%s) names no instance of the netlist or filler of the layout" % (name, cell))
    for name in placed:
        if name not in rows:
            raise Failure("placed instance %s has no power row, so instances.tsv is short" % name)

    # Look up a pin's toggle rate, which must have been read
    def rate(pin):
        if pin not in rates:
            raise Failure("no activity for %s" % pin)
        return rates[pin]

    clock_rate = rate("clk")
    if clock_rate <= 0:
        raise Failure("clk does not toggle in the activity")

    print("tracing the clock and assigning units")
    kinds, drivers, loads, outputs, inputs = connect(instances, ports, libraries)
    levels, sinks, clock_pins = trace_clock(kinds, loads, outputs, inputs)
    for name in levels:
        if kinds[name] == "logic":
            kinds[name] = "clock"
    units = assign_units(kinds, levels, sinks, drivers, loads, outputs, inputs)

    # Sum the power of each instance into its group, unit and cell
    group_names = {"register": "registers", "clock": "clock network", "gate": "clock network", "sram": "SRAMs"}
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_cell = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage) in rows.items():
        group = group_names.get(kinds.get(name), "logic")
        for totals in (groups[group], by_cell[cell]):
            totals[0] += 1
            totals[1] += internal
            totals[2] += switching
            totals[3] += leakage
        by_unit[units.get(name, "rest"), group][0] += 1
        by_unit[units.get(name, "rest"), group][1] += internal + switching + leakage
    internal = sum(values[1] for values in groups.values())
    switching = sum(values[2] for values in groups.values())
    leakage = sum(values[3] for values in groups.values())
    total = internal + switching + leakage

    # Check the sum against the run's own total
    difference = (total * 1e3 - expected) / expected
    if abs(difference) > TOLERANCE:
        raise Failure("instances sum to %.4f mW, report.json gives power_mw %.4f mW" % (total * 1e3, expected))
    lines = ["Power of %s on the workload test, typical corner, clk at %.6g toggles/s" % (design, clock_rate), ""]

    # Tabulate the groups
    table_rows = [[group, str(groups[group][0]), groups[group][1] * 1e3, groups[group][2] * 1e3,
                   (groups[group][1] + groups[group][2]) * 1e3, share(groups[group][1] + groups[group][2], total)]
                  for group in GROUPS]
    table_rows.append(["leakage", str(len(rows)), "-", "-", leakage * 1e3, share(leakage, total)])
    table_rows.append(["total", str(len(rows)), internal * 1e3, switching * 1e3, total * 1e3, "100.0"])
    header = ["group", "instances", "internal mW", "switching mW", "total mW", "%"]
    lines += table("Power by group", header, table_rows, [
        "The clock network is the buffers and gates from the clk port down to the flop and SRAM clock pins.",
        "Logic is every other cell, filler included. The leakage of every group is in its own row.",
        "report.json gives power_mw %.4f, which the sum matches to %.3f %%." % (expected, 100 * abs(difference))])

    # Tabulate the units
    table_rows = []
    for unit in ROWS:
        unit_total = sum(by_unit[unit, group][1] for group in GROUPS)
        table_rows.append([unit] + [milliwatts(*by_unit[unit, group]) for group in GROUPS]
                          + [unit_total * 1e3, share(unit_total, total)])
    table_rows.append(["total"] + [sum(groups[group][1:]) * 1e3 for group in GROUPS] + [total * 1e3, "100.0"])
    header = ["unit", "flops mW", "clock mW", "SRAMs mW", "logic mW", "total mW", "%"]
    lines += table("Power by unit", header, table_rows, [
        "Flops, clock gates and SRAMs belong to the unit in their name. A clock buffer belongs to the unit of",
        "the flops and SRAMs below it, or to shared when they are in several units. A logic cell belongs to the",
        "unit most common among the first flops, gates and SRAMs that its output cone reaches, or, when the",
        "cone reaches none, to the unit most common among its drivers. The spare cells and the filler are in",
        "rest. Each figure includes leakage."])

    # Tabulate the cells
    ranked = sorted(by_cell.items(), key=lambda item: -sum(item[1][1:]))
    table_rows = [[cell, str(values[0])] + [value * 1e3 for value in values[1:]] + [sum(values[1:]) * 1e3]
                  for cell, values in ranked[:25]]
    others = [values for _, values in ranked[25:]]
    if others:
        table_rows.append(["%d other cells" % len(others), str(sum(values[0] for values in others))]
                          + [sum(values[column] for values in others) * 1e3 for column in (1, 2, 3)]
                          + [sum(sum(values[1:]) for values in others) * 1e3])
    header = ["cell", "instances", "internal mW", "switching mW", "leakage mW", "total mW"]
    lines += table("Power by cell, top 25", header, table_rows)

    # Measure how often each unit's flops are clocked and load a new value
    flops = collections.defaultdict(list)
    for name, kind in kinds.items():
        if kind == "register":
            if name not in clock_pins:
                raise Failure("flop %s is not clocked from the clk port" % name)
            flops[units[name]].append((sum(rows[name][1:]), rate(name + "." + clock_pins[name]) / clock_rate,
                                       rate(name + ".Q") / (clock_rate / 2)))
    flops["total"] = [flop for unit in ROWS for flop in flops[unit]]
    table_rows = []
    for unit in ROWS + ["total"]:
        members = flops[unit]
        if members:
            power = sum(flop[0] for flop in members)
            table_rows.append([unit, str(len(members)), power * 1e3, "%.2f" % (power * 1e6 / len(members)),
                               share(sum(flop[1] for flop in members), len(members)),
                               share(sum(flop[2] for flop in members), len(members))])
    header = ["unit", "flops", "mW", "uW per flop", "% edges clocked", "% cycles loaded"]
    lines += table("Flops by unit", header, table_rows, [
        "Clocked is the toggle rate of a flop's clock pin over clk's, and loaded is the toggle rate of its Q",
        "over the cycle rate, each averaged over the unit's flops."])

    # Find each clock cell's power, whether its output toggles at clk's full rate and how many sinks it drives
    clock = {}
    for name in levels:
        pin, net = outputs[name][0]
        clock[name] = (sum(rows[name][1:]), rate(name + "." + pin) >= FULL_RATE * clock_rate, len(sinks[net]))

    # Tabulate the clock tree by level and by cell
    by_level = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    by_size = collections.defaultdict(lambda: [0, 0.0])
    for name, level in levels.items():
        column = 0 if kinds[name] == "clock" else 2
        by_level[level][column] += 1
        by_level[level][column + 1] += clock[name][0]
        by_size[rows[name][0]][0] += 1
        by_size[rows[name][0]][1] += clock[name][0]
    table_rows = [[str(level), str(values[0]), milliwatts(values[0], values[1]), str(values[2]),
                   milliwatts(values[2], values[3])] for level, values in sorted(by_level.items())]
    lines += table("Clock tree by level", ["level", "buffers", "buffers mW", "gates", "gates mW"], table_rows, [
        "The clk port drives level 1, and each buffer or gate below adds a level."])
    table_rows = [[cell, str(values[0]), values[1] * 1e3]
                  for cell, values in sorted(by_size.items(), key=lambda item: -item[1][1])]
    lines += table("Clock tree by cell", ["cell", "instances", "mW"], table_rows)

    # Count the sinks of each leaf driver
    histogram = collections.defaultdict(lambda: [0, 0.0])
    for power, _, count in clock.values():
        if count:
            histogram[count][0] += 1
            histogram[count][1] += power
    table_rows = [[str(count), str(values[0]), values[1] * 1e3] for count, values in sorted(histogram.items())]
    lines += table("Sinks per leaf driver", ["sinks", "leaf drivers", "mW"], table_rows, [
        "A leaf driver is a buffer or gate whose output net drives flop or SRAM clock pins (the sinks)."])

    # Split the clock network into trunk, inner branches and leaves
    parts = collections.defaultdict(lambda: [0, 0.0])
    for name, (power, full, count) in clock.items():
        part = "leaves" if count else "trunk" if full and kinds[name] == "clock" else "branches"
        parts[part][0] += 1
        parts[part][1] += power
    table_rows = [[part, str(parts[part][0]), milliwatts(*parts[part])] for part in ("trunk", "branches", "leaves")]
    table_rows.append(["total", str(len(clock)), sum(values[1] for values in parts.values()) * 1e3])
    lines += table("Clock tree parts", ["part", "cells", "mW"], table_rows, [
        "The trunk is the buffers whose output nets toggle at clk's full rate and drive no sink. The branches",
        "are the other buffers and gates that drive no sink, and the leaves are the leaf drivers."])

    # Tabulate the clock cells that run on every edge
    running = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, (power, full, _) in clock.items():
        if full:
            running[units[name]][0 if kinds[name] == "clock" else 1] += 1
            running[units[name]][2] += power
    table_rows = [[unit, str(running[unit][0]), str(running[unit][1]), running[unit][2] * 1e3]
                  for unit in ROWS if unit in running]
    table_rows.append(["total"] + [str(sum(values[column] for values in running.values())) for column in (0, 1)]
                      + [sum(values[2] for values in running.values()) * 1e3])
    lines += table("Clock cells on every edge", ["unit", "buffers", "gates", "mW"], table_rows, [
        "These are the buffers and gates whose output nets toggle at clk's full rate, to within 0.1 %."])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off run")
    parser.add_argument("run", metavar="RUN_FOLDER")
    parser.add_argument("--output", metavar="FILE")
    arguments = parser.parse_args()
    try:
        lines = report(arguments.run)
    except Failure as failure:
        print("FAIL %s" % failure)

        # Remove an earlier report so that make does not take it as current
        if arguments.output and os.path.exists(arguments.output):
            os.remove(arguments.output)
        return 1
    print("\n".join(lines))
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(lines))
        print("wrote %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
