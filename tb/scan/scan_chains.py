#!/usr/bin/env python3
# Scan chain tracer for a gate-level netlist

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)
KEYWORDS = {"wire", "reg", "logic", "signed", "tri", "supply0", "supply1"}
SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith(("//", "/*")):
            yield token


def read_directions(paths):
    """Give {cell: {pin: direction}} from the models' port declarations."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        module = None
        direction = None
        depth = 0
        position = 0
        while position < len(stream):
            token = stream[position]
            if token == "module":
                module = stream[position + 1]
                cells[module] = {}
                position += 2
                continue
            if token == "endmodule":
                module = None
            elif module is not None:
                if token in ("input", "output", "inout"):
                    direction = token
                elif token == "[":
                    depth += 1
                elif token == "]":
                    depth -= 1
                elif token in (";", ")"):
                    direction = None
                elif direction and not depth and token not in KEYWORDS and re.match(r"[A-Za-z_\\]", token):
                    cells[module][token] = direction
            position += 1
    return cells


def read_netlist(path, top):
    """Give the top module's ports, instances and assignments."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    start = None
    for position in range(len(stream) - 1):
        if stream[position] == "module" and stream[position + 1] == top:
            start = position
            break
    if start is None:
        raise SystemExit(f"module {top} not found in {path}")

    ports = {}
    wires = set()
    instances = []
    assigns = []

    # Skip the header
    position = stream.index(";", start) + 1
    while stream[position] != "endmodule":
        token = stream[position]
        end = stream.index(";", position)
        statement = stream[position:end]
        position = end + 1
        if token in ("input", "output", "inout"):
            width = None
            names = []
            index = 1
            while index < len(statement):
                if statement[index] == "[":
                    width = (int(statement[index + 1]), int(statement[index + 3]))
                    index += 5
                    continue
                if statement[index] not in KEYWORDS and statement[index] != ",":
                    names.append(statement[index])
                index += 1
            for name in names:
                if width is None:
                    ports[name] = token
                else:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name}[{bit}]"] = token
        elif token == "assign":
            assigns.append((statement[1], statement[3:]))
        elif token in ("wire", "reg", "supply0", "supply1"):
            wires.update(item for item in statement[1:] if re.match(r"[A-Za-z_\\]", item))
        else:
            cell, name = statement[0], statement[1]
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    index += 2
                    connection = []
                    while True:
                        item = statement[index]
                        if item == "(":
                            depth += 1
                        elif item == ")":
                            depth -= 1
                            if not depth:
                                break
                        elif depth and item not in ("{", "}", ","):
                            connection.append(item)
                        index += 1
                    pins[pin] = connection
                index += 1
            instances.append((cell, name, pins))
    return ports, wires, instances, assigns


def trace(netlist, models, top, prefix_in, prefix_out):
    directions = read_directions(models)
    ports, wires, instances, assigns = read_netlist(netlist, top)

    # Map every net to its driver
    drivers = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
    for lhs, rhs in assigns:
        drivers[lhs] = ("assign", rhs[0] if len(rhs) == 1 else None)
    unknown = set()
    scan_flops = set()
    by_name = {}
    for cell, name, pins in instances:
        by_name[name] = (cell, pins)
        if SCAN_FLOP.match(cell):
            scan_flops.add(name)
        if cell not in directions:
            unknown.add(cell)
            continue
        for pin, nets in pins.items():
            if directions[cell].get(pin) == "output":
                for net in nets:
                    drivers[net] = ("cell", name, pin)

    chain_count = len([port for port in ports if port.startswith(prefix_out + "[")])
    chains = []
    for index in range(chain_count):
        source = f"{prefix_in}[{index}]"
        net = f"{prefix_out}[{index}]"
        members = []
        inverted = 0
        problem = None
        for _ in range(len(instances) + 2):
            driver = drivers.get(net)
            if driver is None:
                problem = f"net {net} has no driver"
                break
            if driver[0] == "port":
                if net != source:
                    problem = f"reaches input {net}"
                break
            if driver[0] == "assign":
                if driver[1] is None or "'" in driver[1]:
                    problem = f"net {net} is assigned a constant or a bus"
                    break
                net = driver[1]
                continue
            _, name, pin = driver
            cell, pins = by_name[name]
            if name in scan_flops:
                if pin == "Q_N":
                    inverted ^= 1
                elif pin != "Q":
                    problem = f"{name} drives the chain from pin {pin}"
                    break
                members.append(name)
                step = pins.get("SCD", [])
            elif BUFFER.match(cell):
                step = pins.get("A", [])
            elif INVERTER.match(cell):
                inverted ^= 1
                step = pins.get("A", [])
            else:
                problem = f"net {net} is driven by {cell} {name}"
                break
            if len(step) != 1 or "'" in step[0]:
                problem = f"the input of {name} is open or tied"
                break
            net = step[0]
        else:
            problem = "the chain runs in a loop"
        members.reverse()
        chains.append({"index": index, "members": members, "inverted": inverted, "problem": problem})

    clashes = {name for _, name, _ in instances} & (wires | set(ports))
    return chains, scan_flops, unknown, clashes


def rename(netlist, output, clashes):
    """Write a copy of the netlist with each instance named like a net renamed."""
    with open(netlist) as handle:
        text = handle.read()
    statement = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\S+)(\s*\()", re.MULTILINE)
    text = statement.sub(lambda match: match.group(0) if match.group(2) not in clashes
                         else f"{match.group(1)}{match.group(2)}__instance{match.group(3)}", text)
    with open(output, "w") as handle:
        handle.write(text)


def cut(netlist, output, instance):
    """Write a copy of the netlist with the scan input of one flop left open."""
    with open(netlist) as handle:
        text = handle.read()
    escaped = re.escape(instance)
    statement = re.compile(r"(\s" + escaped + r"\s*\(.*?\.SCD\()([^)]*)(\))", re.DOTALL)
    result, count = statement.subn(r"\1\3", text, count=1)
    if count != 1:
        raise SystemExit(f"scan input of {instance} not found")
    with open(output, "w") as handle:
        handle.write(result)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every cell and macro")
    parser.add_argument("--top", default="nemours_rbn")
    parser.add_argument("--chains", help="write each chain's flops, scan input first, to this file")
    parser.add_argument("--plusargs", help="write the lengths and inversions as simulator plusargs to this file")
    parser.add_argument("--renamed", help="write a copy with no instance named like a net to this file")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="open the link into the middle flop of CHAIN")
    parser.add_argument("--cut-output", help="netlist written by --cut")
    args = parser.parse_args()

    chains, scan_flops, unknown, clashes = trace(args.netlist, args.models, args.top, "scan_in", "scan_out")

    # Open one link and stop
    if args.cut is not None:
        members = chains[args.cut]["members"]
        victim = members[len(members) // 2]
        cut(args.netlist, args.cut_output, victim)
        print(f"opened the scan input of {victim}, flop {len(members) // 2} of chain {args.cut}")
        return 0

    # Rename instances that share a name with a net
    # Verilog keeps instances and nets in one name space, and the simulator
    # refuses a netlist where both use a name.
    if args.renamed:
        rename(args.netlist, args.renamed, clashes)
        print(f"{len(clashes)} instances share their name with a net, renamed in {args.renamed}")

    failures = 0
    if unknown:
        print(f"cells without a model: {' '.join(sorted(unknown))}")
        failures += 1
    if not chains:
        print("no scan outputs found")
        failures += 1

    # Report each chain
    seen = {}
    for chain in chains:
        members = chain["members"]
        for name in members:
            seen[name] = seen.get(name, 0) + 1
        state = "traced" if chain["problem"] is None else f"broken, {chain['problem']}"
        polarity = ", inverting" if chain["inverted"] else ""
        print(f"chain {chain['index']}: {len(members)} flops{polarity}, {state}")
        if chain["problem"] is not None:
            failures += 1

    # Check that each scan flop is in exactly one chain
    missing = sorted(scan_flops - set(seen))
    repeated = sorted(name for name, count in seen.items() if count > 1)
    print(f"{len(scan_flops)} scan flops, {len(seen)} in chains, {len(missing)} outside, {len(repeated)} in more than one")
    for name in (missing + repeated)[:10]:
        print(f"  {name}")
    if missing or repeated:
        failures += 1

    if args.chains:
        with open(args.chains, "w") as handle:
            for chain in chains:
                handle.write(f"chain {chain['index']} {len(chain['members'])}\n")
                for name in chain["members"]:
                    handle.write(f"  {name}\n")
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(f"+chains={len(chains)}\n")
            for chain in chains:
                handle.write(f"+length_{chain['index']}={len(chain['members'])}\n")
                handle.write(f"+inverted_{chain['index']}={chain['inverted']}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
