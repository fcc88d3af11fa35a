#!/usr/bin/env python3
# Trace comparison against the cycle model

import argparse
import os
import sys

# Keep the checkout free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rbn_model  # noqa: E402
from rbn_model import IDLE, RUN, DRAIN, READOUT, CLEAR, STATE_NAMES, BINS, BANKS, WORDS  # noqa: E402

ADDR_ID = 0x000
ADDR_CMD = 0x004
ADDR_STATUS = 0x008
ADDR_TABLE_ADDR = 0x040
ADDR_TABLE_DATA_LO = 0x044
ADDR_TABLE_DATA_HI = 0x048
ADDR_TABLE_WRITE = 0x04C
COMMANDS = {1: "start", 2: "stop", 3: "readout", 4: "clear"}
OKAY = 0


class Trace:
    def __init__(self, path):
        self.path = path
        self.width = 16
        self.pixel_bits = rbn_model.PIXEL_BITS
        self.fields = None
        self.lines = []
        self.writes = {}
        with open(path) as handle:
            for number, text in enumerate(handle, 1):
                parts = text.split()
                if not parts:
                    continue
                if parts[0] == "#":
                    if parts[1:3] == ["fields", "C"]:
                        self.fields = parts[3:]
                    elif "KIN_WIDTH" in parts:
                        self.width = int(parts[parts.index("KIN_WIDTH") + 1].rstrip(","))
                        if "PIXEL_WIDTH" in parts:
                            self.pixel_bits = int(parts[parts.index("PIXEL_WIDTH") + 1])
                    continue
                if parts[0] == "C":
                    if self.fields is None or len(parts) - 1 != len(self.fields):
                        raise ValueError("%s:%d: port line does not match the field list" % (path, number))
                    values = {name: int(value, 16) for name, value in zip(self.fields, parts[1:])}
                    values["cycle"] = int(parts[1])
                    if values["cycle"] != len(self.lines):
                        raise ValueError("%s:%d: cycle %d out of order" % (path, number, values["cycle"]))
                    self.lines.append(values)
                elif parts[0] == "W":
                    cycle = int(parts[1])
                    self.writes.setdefault(cycle, []).append((parts[2], int(parts[3], 16), int(parts[4], 16)))
                else:
                    raise ValueError("%s:%d: unknown record %s" % (path, number, parts[0]))
        if not self.lines:
            raise ValueError("%s: no port lines" % path)

    def bank_writes(self, cycle):
        return sorted((int(name[4:]), address, data)
                      for name, address, data in self.writes.get(cycle, []) if name.startswith("bank"))

    def table_writes(self, cycle):
        return sorted((name, address, data)
                      for name, address, data in self.writes.get(cycle, []) if name.startswith("table"))


class Transaction:
    def __init__(self, kind, cycle, address, data=0):
        self.kind = kind
        self.cycle = cycle
        self.address = address
        self.data = data
        self.response_cycle = None
        self.response = None


def axi_transactions(trace):
    """List the AXI transfers, each sampled at a control-clock edge."""
    transactions = []
    write = None
    read = None
    for line in trace.lines:
        if not line["ctrl_phase"]:
            continue
        cycle = line["cycle"]
        if line["s_axi_bvalid"] and line["s_axi_bready"] and write is not None:
            write.response_cycle = cycle
            write.response = line["s_axi_bresp"]
            write = None
        if line["s_axi_rvalid"] and line["s_axi_rready"] and read is not None:
            read.response_cycle = cycle
            read.response = line["s_axi_rresp"]
            read.data = line["s_axi_rdata"]
            read = None
        if (line["s_axi_awvalid"] and line["s_axi_awready"] and line["s_axi_wvalid"]
                and line["s_axi_wready"]):
            write = Transaction("write", cycle, line["s_axi_awaddr"], line["s_axi_wdata"])
            write.strobe = line["s_axi_wstrb"]
            transactions.append(write)
        if line["s_axi_arvalid"] and line["s_axi_arready"]:
            read = Transaction("read", cycle, line["s_axi_araddr"])
            transactions.append(read)
    return transactions


class Report:
    def __init__(self):
        self.mismatches = []
        self.counts = {}
        self.checked = {}

    def count(self, kind, number=1):
        self.checked[kind] = self.checked.get(kind, 0) + number

    def add(self, cycle, category, text):
        self.mismatches.append((cycle, category, text))
        self.counts[category] = self.counts.get(category, 0) + 1


def find_command_edges(trace, transactions, report):
    """Find the edge at which the design carried out each command, from what its ports show."""
    commands = [t for t in transactions if t.kind == "write" and t.address == ADDR_CMD
                and t.response == OKAY and t.data & 7 in COMMANDS]
    lines = trace.lines
    edges = {}
    for index, command in enumerate(commands):
        name = COMMANDS[command.data & 7]
        limit = commands[index + 1].cycle if index + 1 < len(commands) else len(lines)
        edge = None

        # START: evtN_ready rises one cycle after the lanes are enabled
        if name == "start":
            for cycle in range(command.cycle + 1, limit):
                if lines[cycle]["evt0_ready"] or lines[cycle]["evt1_ready"]:
                    edge = cycle - 2
                    break

        # STOP: the last cycle with evtN_ready high is the one after the last enabled cycle
        elif name == "stop":
            last = None
            for cycle in range(command.cycle, limit):
                if lines[cycle]["evt0_ready"] or lines[cycle]["evt1_ready"]:
                    last = cycle
            edge = last - 1 if last is not None else None

        # READOUT reads at the next edge and clears one edge later; CLEAR writes at the next edge
        else:
            for cycle in range(command.cycle + 1, limit):
                if trace.bank_writes(cycle):
                    edge = cycle - (2 if name == "readout" else 1)
                    break

        if edge is None:
            report.add(command.cycle, "command", "%s written at cycle %d shows no effect at the ports"
                       % (name.upper(), command.cycle))
            continue
        print("%s written at cycle %d, carried out at edge %d, answered at cycle %s"
              % (name.upper(), command.cycle, edge, command.response_cycle))
        if command.response_cycle is None or not command.cycle < edge < command.response_cycle:
            report.add(edge, "command", "%s written at cycle %d, answered at cycle %s, carried out at edge %d"
                       % (name.upper(), command.cycle, command.response_cycle, edge))
        edges[edge] = name
    return edges


def check_readout_protocol(trace, report):
    """Check the rdo link rules on the design's own trace; return the words taken."""
    taken = []
    lines = trace.lines
    for cycle, line in enumerate(lines):
        if line["rdo_valid"] and line["rdo_ready"]:
            taken.append((cycle, line["rdo_data"], line["rdo_last"]))
        if line["rdo_valid"] and not line["rdo_ready"] and cycle + 1 < len(lines):
            following = lines[cycle + 1]
            if not following["rdo_valid"]:
                report.add(cycle + 1, "readout", "rdo_valid fell before the word %08x was taken" % line["rdo_data"])
            elif (following["rdo_data"], following["rdo_last"]) != (line["rdo_data"], line["rdo_last"]):
                report.add(cycle + 1, "readout", "word changed from %08x/%d to %08x/%d while held"
                           % (line["rdo_data"], line["rdo_last"], following["rdo_data"], following["rdo_last"]))
    return taken


def compare(trace, rule, pipeline="released", pixel_bits=None):
    report = Report()
    transactions = axi_transactions(trace)
    edges = find_command_edges(trace, transactions, report)
    if pixel_bits is None:
        pixel_bits = trace.pixel_bits
    model = rbn_model.Model(trace.width, rule, pipeline, pixel_bits)

    writes_at = {}
    for transaction in transactions:
        if transaction.kind == "write":
            writes_at.setdefault(transaction.cycle, []).append(transaction)
    reads_at = {t.cycle: t for t in transactions if t.kind == "read"}

    table_registers = {"address": 0, "low": 0, "high": 0}
    expected_table = []
    model_lines = []
    model_words = []
    readout_writes = {"model": [], "design": []}
    clear_writes = []
    design_readout = False
    readout_end = None

    for cycle, line in enumerate(trace.lines):
        # Apply the register and table writes taken at this edge
        for write in writes_at.get(cycle, []):
            if write.response != OKAY:
                continue
            address = write.address
            if address == ADDR_TABLE_ADDR:
                table_registers["address"] = write.data & (model.pixels - 1)
            elif address == ADDR_TABLE_DATA_LO:
                table_registers["low"] = write.data
            elif address == ADDR_TABLE_DATA_HI:
                table_registers["high"] = write.data
            elif address == ADDR_TABLE_WRITE:
                entry = (table_registers["high"] << 32) | table_registers["low"]
                model.write_table(table_registers["address"], entry)
                expected_table.append((write, table_registers["address"], entry))
            else:
                model.write_register(address, write.data)

        # Step the model with the inputs the design saw
        command = edges.get(cycle)
        state_before = model.state
        result = model.step([line["evt0_valid"], line["evt1_valid"]],
                            [line["evt0_pixel"], line["evt1_pixel"]],
                            [line["evt0_tof"], line["evt1_tof"]],
                            line["rdo_ready"], command)
        model_lines.append(result)

        # Compare evtN_ready, and with it acceptance
        report.count("ready values", 2)
        for lane in (0, 1):
            seen = line["evt%d_ready" % lane]
            if seen != result.ready[lane]:
                report.add(cycle, "evt_ready", "evt%d_ready expected %d, seen %d (model state %s)"
                           % (lane, result.ready[lane], seen, STATE_NAMES[result.state]))

        # Compare bank writes: updates by cycle, readout and clear passes by order
        design_writes = trace.bank_writes(cycle)
        if state_before == READOUT:
            readout_writes["model"].extend(result.writes)
            readout_writes["design"].extend((cycle, write) for write in design_writes)
        elif state_before == CLEAR:
            clear_writes.extend((cycle, write) for write in design_writes)
        else:
            expected = sorted(result.writes)
            report.count("update writes", len(expected))
            if design_writes != expected:
                describe_update_mismatch(report, cycle, expected, design_writes, result)

        if result.rdo_valid and line["rdo_ready"]:
            model_words.append((result.rdo_data, result.rdo_last))

        # Compare the status and counter reads taken at this edge
        # READOUT may still be read up to two cycles after the last transfer.
        read = reads_at.get(cycle)
        if read is not None:
            if design_readout:
                allowed = (READOUT,)
            elif readout_end is not None and cycle <= readout_end + 2:
                allowed = (READOUT, IDLE)
            else:
                allowed = (IDLE,)
            check_read(report, read, result, trace.width, allowed)
            report.count("register reads")

        # The model's readout keeps its own pace, so the design's last transfer ends READOUT
        if command == "readout":
            design_readout = True
            readout_end = None
        if line["rdo_valid"] and line["rdo_ready"] and line["rdo_last"]:
            design_readout = False
            readout_end = cycle

    # Clear passes: every word of every bank set to 0 in 512 cycles
    if clear_writes:
        cycles = [cycle for cycle, _ in clear_writes]
        words = sorted(write for _, write in clear_writes)
        expected = sorted((bank, word, 0) for bank in range(BANKS) for word in range(WORDS))
        passes = len(words) // (BANKS * WORDS)
        if words != sorted(expected * max(passes, 1)):
            report.add(cycles[0], "clear", "clear pass wrote %d words, not each of the %d words once with 0"
                       % (len(words), BANKS * WORDS))
        if passes == 1 and max(cycles) - min(cycles) + 1 != WORDS:
            report.add(cycles[0], "clear", "clear pass took %d cycles, not %d" % (max(cycles) - min(cycles) + 1, WORDS))

    # Readout: the clears follow the reads in bin order, the stream carries the map
    design_clears = [write for _, write in readout_writes["design"]]
    for index, (expected, seen) in enumerate(zip(readout_writes["model"], design_clears)):
        if expected != seen:
            report.add(readout_writes["design"][index][0], "readout",
                       "clear write %d expected bank%d %03x %08x, seen bank%d %03x %08x"
                       % ((index,) + expected + seen))
            break
    if len(readout_writes["model"]) != len(design_clears):
        report.add(len(trace.lines) - 1, "readout", "readout wrote %d words, model %d"
                   % (len(design_clears), len(readout_writes["model"])))

    report.count("readout clears", len(design_clears))
    report.count("clear pass writes", len(clear_writes))
    design_words = check_readout_protocol(trace, report)
    report.count("readout words", min(len(design_words), len(model_words)))
    for index, ((cycle, data, last), expected) in enumerate(zip(design_words, model_words)):
        if (data, last) != tuple(expected):
            report.add(cycle, "readout", "word %d (bin %d) expected %s/%d, seen %08x/%d"
                       % (index, index % BINS, rbn_model.hex_word(expected[0]), expected[1], data, last))
    if len(design_words) != len(model_words):
        report.add(len(trace.lines) - 1, "readout", "%d words taken from the design, %d from the model"
                   % (len(design_words), len(model_words)))

    check_table_writes(report, trace, expected_table)
    report.count("table writes", len(expected_table))
    check_responses(report, transactions)
    return report, model, model_lines, len(design_words)


def describe_update_mismatch(report, cycle, expected, seen, result):
    missing = [write for write in expected if write not in seen]
    extra = [write for write in seen if write not in expected]
    for bank, word, data in missing:
        sources = []
        for (write_bank, write_word, _), events in zip(result.writes, result.write_events):
            if (write_bank, write_word) == (bank, word):
                sources = ["lane %d taken at %d" % (event.lane, event.taken) for event in events]
        report.add(cycle, "bank_write", "expected bank%d %03x %s (%s), not seen"
                   % (bank, word, rbn_model.hex_word(data), ", ".join(sources)))
    for bank, word, data in extra:
        report.add(cycle, "bank_write", "unexpected bank%d %03x %08x" % (bank, word, data))


def check_read(report, read, result, width, readout_states):
    if read.response is None:
        report.add(read.cycle, "axi", "no response to the read of %03x" % read.address)
        return
    if read.address == ADDR_ID:
        expected = 0x52424E00 + width
        if read.data != expected:
            report.add(read.cycle, "register", "ID expected %08x, seen %08x" % (expected, read.data))
    elif read.address == ADDR_STATUS:
        state = result.state
        allowed = [state]
        if state in (IDLE, READOUT):
            allowed = list(readout_states)
            state = allowed[0]
        expected = state | (result.busy << 4)
        if read.data & 0x1F not in [code | (result.busy << 4) for code in allowed]:
            report.add(read.cycle, "status", "STATUS expected state %s busy %d, seen %08x"
                       % (STATE_NAMES[state], result.busy, read.data))
    elif read.address in rbn_model.COUNTER_ADDRESSES:
        name = rbn_model.COUNTER_ADDRESSES[read.address]
        expected = result.counters[name]
        if read.data != expected:
            report.add(read.cycle, "counter", "%s expected %d, seen %d" % (name.upper(), expected, read.data))


def check_table_writes(report, trace, expected_table):
    seen = []
    for cycle in sorted(trace.writes):
        for name, address, data in trace.table_writes(cycle):
            seen.append((cycle, name, address, data))
    position = 0
    for write, address, entry in expected_table:
        pair = seen[position:position + 2]
        names = sorted(name for _, name, _, _ in pair)
        if (names != ["table0", "table1"] or len(set(cycle for cycle, _, _, _ in pair)) != 1
                or any((a, d) != (address, entry) for _, _, a, d in pair)
                or not write.cycle < pair[0][0] < (write.response_cycle or 0)):
            report.add(write.cycle, "table", "table write of entry %03x = %016x not seen on both tables"
                       % (address, entry))
            return
        position += 2
    if position != len(seen):
        report.add(seen[position][0], "table", "%d table SRAM writes without a table write command"
                   % (len(seen) - position))


def check_responses(report, transactions):
    for transaction in transactions:
        if transaction.kind == "write" and transaction.response is None:
            report.add(transaction.cycle, "axi", "no response to the write of %03x" % transaction.address)
        elif transaction.kind == "write" and transaction.response != OKAY:
            report.add(transaction.response_cycle, "axi", "write of %08x to %03x answered %d"
                       % (transaction.data, transaction.address, transaction.response))


def main():
    parser = argparse.ArgumentParser(description="Compare a nemours_rbn trace with the cycle model.")
    parser.add_argument("trace")
    parser.add_argument("--rule", choices=("base", "eco"), default="base")
    parser.add_argument("--pipeline", choices=sorted(rbn_model.PIPELINES), default="released",
                        help="released pipeline, or the trial of the grade's RTL patch")
    parser.add_argument("--pixel-bits", type=int, choices=(9, 10), default=rbn_model.PIXEL_BITS,
                        help="bits of the pixel number, 10 for the 1024-pixel derivative")
    parser.add_argument("--limit", type=int, default=20, help="mismatches to print")
    arguments = parser.parse_args()

    try:
        trace = Trace(arguments.trace)
    except (OSError, ValueError) as error:
        print("FAIL: %s" % error)
        return 2
    options = "" if arguments.pipeline == "released" else ", pipeline " + arguments.pipeline
    if arguments.pixel_bits != rbn_model.PIXEL_BITS:
        options += ", %d-bit pixel number" % arguments.pixel_bits
    print("comparing %s with the model, rule %s%s, %d cycles"
          % (arguments.trace, arguments.rule, options, len(trace.lines)))

    # A harness of another pixel width drove other pixel numbers than the model would read
    if trace.pixel_bits != arguments.pixel_bits:
        print("FAIL: %s comes from a harness with a %d-bit pixel number, the model has %d bits"
              % (arguments.trace, trace.pixel_bits, arguments.pixel_bits))
        return 2

    try:
        report, model, lines, words = compare(trace, arguments.rule, arguments.pipeline, arguments.pixel_bits)
    except ValueError as error:
        print("FAIL: %s" % error)
        return 2

    # Summarize what was compared
    run = [line for line in lines if line.state in (RUN, DRAIN)]
    accepted = [sum(line.accepted[lane] for line in lines) for lane in (0, 1)]
    stalls = [sum(line.stall[lane] for line in run) for lane in (0, 1)]
    updates = sum(len(line.writes) for line in run)
    print("events taken %d + %d, stall cycles %d + %d, merges %d, update writes %d, readout words %d"
          % (accepted[0], accepted[1], stalls[0], stalls[1], sum(line.merged for line in run), updates, words))

    print("checked: " + ", ".join("%d %s" % (number, kind) for kind, number in report.checked.items()))
    for cycle, category, text in sorted(report.mismatches)[:arguments.limit]:
        print("  cycle %d %s: %s" % (cycle, category, text))
    total = len(report.mismatches)
    if total:
        print("by kind: " + ", ".join("%s %d" % item for item in sorted(report.counts.items())))
    print("%s: %d cycles compared, %d mismatches" % ("FAIL" if total else "PASS", len(trace.lines), total))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
