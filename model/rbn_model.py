#!/usr/bin/env python3
# nemours_rbn cycle model

import argparse
import math
import sys
from collections import deque

IDLE, RUN, DRAIN, READOUT, CLEAR = range(5)
STATE_NAMES = ["IDLE", "RUN", "DRAIN", "READOUT", "CLEAR"]

BINS = 4096
BANKS = 8
WORDS = 512
COUNT_MAX = (1 << 32) - 1

# Bits of the pixel number in the released configurations, whose tables hold
# 512 entries. The 1024-pixel derivative has 10.
PIXEL_BITS = 9

# Lane registers from the input register (h+1) to the binning output (h+27)
LANE_STAGES = 27

# Dispatch register load to bank write edge (h+28 to h+32)
DISPATCH_TO_WRITE = 4

# Pipelines
# The trial of the 133 MHz grade's RTL patch has one more products and one
# more binning stage in each lane, registers the counter strobes, so that
# every count lags its event by one cycle, and drives the readout port from a
# head and a skid register.
PIPELINES = {
    "released": {"lane_stages": LANE_STAGES, "counter_lag": 0, "readout_head": False},
    "trial": {"lane_stages": LANE_STAGES + 2, "counter_lag": 1, "readout_head": True},
}

DRAIN_CYCLES = 40

# Readout output buffer, in words
READOUT_BUFFER = 4

REGISTER_ADDRESSES = {
    0x020: "ei",
    0x024: "ki",
    0x028: "tinc",
    0x030: "e_offset",
    0x034: "e_scale",
    0x038: "q_offset",
    0x03C: "q_scale",
}

COUNTER_ADDRESSES = {
    0x080: "accepted0",
    0x084: "accepted1",
    0x088: "rejected",
    0x08C: "merged",
    0x090: "stalled",
    0x094: "saturated",
}


def register_mask(name, width):
    if name in ("ei", "ki", "q_offset"):
        return (1 << width) - 1
    if name == "e_offset":
        return (1 << (width + 1)) - 1
    if name == "tinc":
        return (1 << 24) - 1
    return 0xFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class RunConstants:
    def __init__(self, registers, width):
        self.width = width
        self.ei = registers.get("ei", 0) & register_mask("ei", width)
        self.ki = registers.get("ki", 0) & register_mask("ki", width)
        self.tinc = registers.get("tinc", 0) & register_mask("tinc", width)
        self.e_offset = signed(registers.get("e_offset", 0), width + 1)
        self.e_scale = registers.get("e_scale", 0) & 0xFFFF
        self.q_offset = registers.get("q_offset", 0) & register_mask("q_offset", width)
        self.q_scale = registers.get("q_scale", 0) & 0xFFFF


def kinematics(entry, tof, constants):
    """Return (dE, Q) of one event, or None when the time correction rejects it."""
    width = constants.width
    flight_path = entry & 0xFFFF
    cosine = signed(entry >> 16, 16)
    offset = (entry >> 48) & 0xFFFF

    time = tof - constants.tinc - offset
    if time <= flight_path:
        return None

    velocity = (flight_path << width) // time
    final_energy = (velocity * velocity) >> width
    cross = (constants.ki * velocity) >> width
    cross_term = (cross * cosine) >> 13

    energy_transfer = constants.ei - final_energy
    q_squared = constants.ei + final_energy - cross_term
    q_squared = min(max(q_squared, 0), (1 << (width + 2)) - 1)
    momentum = math.isqrt(q_squared << (width - 2))
    return energy_transfer, momentum


def bin_event(entry, tof, constants):
    """Return the 12-bit bin number of one event, or None when it is rejected."""
    result = kinematics(entry, tof, constants)
    if result is None:
        return None
    energy_transfer, momentum = result

    e = energy_transfer - constants.e_offset
    q = momentum - constants.q_offset
    if e < 0 or q < 0:
        return None
    energy_bin = (e * constants.e_scale) >> 16
    q_bin = (q * constants.q_scale) >> 16
    if energy_bin > 127 or q_bin > 31:
        return None
    return (energy_bin << 5) | q_bin


def bin_bank(bin_number):
    return (bin_number >> 5) & 7


def bin_word(bin_number):
    return ((bin_number >> 8) << 5) | (bin_number & 31)


def bank_bin(bank, word):
    return ((word >> 5) << 8) | (bank << 5) | (word & 31)


class Event:
    __slots__ = ("lane", "taken", "pixel", "tof", "bin", "weight")

    def __init__(self, lane, taken, pixel, tof, bin_number, weight):
        self.lane = lane
        self.taken = taken
        self.pixel = pixel
        self.tof = tof
        self.bin = bin_number
        self.weight = weight


class Lane:
    def __init__(self, index, stages=LANE_STAGES):
        self.index = index
        self.buffer = deque()
        self.stages = [None] * stages
        self.ready = 0

    def output(self):
        return self.stages[-1]

    def bin_valid(self):
        event = self.output()
        return event is not None and event.bin is not None

    def advance(self):
        """Shift the pipeline by one stage; return the event leaving the binning register."""
        leaving = self.stages[-1]
        head = self.buffer.popleft() if self.buffer else None
        self.stages = [head] + self.stages[:-1]
        return leaving


class Priority:
    def __init__(self, rule):
        if rule not in ("base", "eco"):
            raise ValueError("unknown rule " + rule)
        self.rule = rule
        self.clear()

    def clear(self):
        self.lane1_wins_bit = 0
        self.lane1_losses = 0

    def lane1_wins(self):
        if self.rule == "base":
            return self.lane1_wins_bit == 1
        return self.lane1_losses == 2

    def conflict(self):
        if self.rule == "base":
            self.lane1_wins_bit ^= 1
        elif self.lane1_losses == 2:
            self.lane1_losses = 0
        else:
            self.lane1_losses += 1


class Cycle:
    """Everything the model gives for one cycle, that is, for the edge that ends it."""

    __slots__ = ("cycle", "state", "busy", "counters", "ready", "accepted", "stall", "conflict",
                 "arbiter", "merged", "command", "writes", "write_events", "rdo_valid", "rdo_data", "rdo_last")

    def __init__(self, cycle):
        self.cycle = cycle
        self.ready = [0, 0]
        self.accepted = [0, 0]
        self.stall = [0, 0]
        self.conflict = 0
        self.arbiter = (None, None)
        self.merged = 0
        self.command = None
        self.writes = []
        self.write_events = []
        self.rdo_valid = 0
        self.rdo_data = 0
        self.rdo_last = 0


class Model:
    def __init__(self, width=16, rule="base", pipeline="released", pixel_bits=PIXEL_BITS):
        if not 14 <= width <= 18:
            raise ValueError("KIN_WIDTH must be 14 to 18")
        if pipeline not in PIPELINES:
            raise ValueError("unknown pipeline " + pipeline)
        if pixel_bits not in (9, 10):
            raise ValueError("the pixel number has 9 or 10 bits")
        self.width = width
        self.priority = Priority(rule)
        self.pixels = 1 << pixel_bits
        self.table = [None] * self.pixels
        self.registers = {}
        self.constants = RunConstants({}, width)
        stages = PIPELINES[pipeline]["lane_stages"]
        self.lanes = [Lane(0, stages), Lane(1, stages)]
        self.map = [None] * BINS
        self.pending_writes = {}
        self.state = IDLE
        self.cycle = 0
        self.drain_count = 0
        self.in_flight = []
        self.counters = {name: 0 for name in COUNTER_ADDRESSES.values()}
        self.counter_lag = PIPELINES[pipeline]["counter_lag"]
        self.strobes = deque()
        self.readout_next = 0
        self.readout_reads = deque()
        self.readout_buffer = deque()
        self.readout_head = PIPELINES[pipeline]["readout_head"]
        self.head = None
        self.skid = None
        self.clear_next = 0

    # Control-port view

    def write_register(self, address, data):
        name = REGISTER_ADDRESSES.get(address)
        if name is not None:
            self.registers[name] = data & register_mask(name, self.width)

    def write_table(self, pixel, entry):
        self.table[pixel & (self.pixels - 1)] = entry & ((1 << 64) - 1)

    def busy(self):
        return int(len(self.in_flight) > 0)

    # One cycle

    def step(self, valid, pixel, tof, rdo_ready=1, command=None):
        """Run one cycle with the lane inputs seen by its ending edge.

        command is carried out at that edge (start, stop, readout or clear)."""
        line = Cycle(self.cycle)
        edge = self.cycle
        line.state = self.state
        line.busy = self.busy()
        line.counters = dict(self.counters)
        strobes = dict.fromkeys(self.counters, 0)

        # Sample the registered outputs
        for index, lane in enumerate(self.lanes):
            line.ready[index] = lane.ready
            line.accepted[index] = int(bool(valid[index]) and lane.ready == 1)
        port = self.head if self.readout_head else (self.readout_buffer[0] if self.readout_buffer else None)
        if port is not None:
            line.rdo_valid = 1
            line.rdo_data, line.rdo_last = port

        # Arbitrate the binning outputs
        first, second = self.lanes
        line.arbiter = tuple(lane.output().bin if lane.bin_valid() else None for lane in self.lanes)
        dispatch = []
        if first.bin_valid() and second.bin_valid():
            bin0 = first.output().bin
            bin1 = second.output().bin
            if bin0 == bin1:
                line.merged = 1
                dispatch.append([first.output(), second.output()])
            elif bin_bank(bin0) == bin_bank(bin1):
                line.conflict = 1
                loser = 0 if self.priority.lane1_wins() else 1
                line.stall[loser] = 1
                dispatch.append([self.lanes[1 - loser].output()])
            else:
                dispatch.append([first.output()])
                dispatch.append([second.output()])
        else:
            for lane in self.lanes:
                if lane.bin_valid():
                    dispatch.append([lane.output()])

        # Count cycles of the drain without a stall
        drain_done = False
        if self.state == DRAIN:
            if any(line.stall):
                self.drain_count = 0
            else:
                self.drain_count += 1
            drain_done = self.drain_count >= DRAIN_CYCLES

        # Write the banks at this edge
        writes = self.pending_writes.pop(edge, [])
        finished = []
        for bank, word, data, events, saturated in writes:
            line.writes.append((bank, word, data))
            line.write_events.append(events)
            finished.extend(events)
            strobes["saturated"] += saturated

        # Advance the lanes
        rejected = 0
        for index, lane in enumerate(self.lanes):
            if line.stall[index]:
                continue
            leaving = lane.advance()
            if leaving is not None and leaving.bin is None:
                rejected += 1
                finished.append(leaving)

        # Load the dispatch registers
        for events in dispatch:
            bin_number = events[0].bin
            base = self.map[bin_number]
            weight = sum(event.weight for event in events)
            if base is None:
                total = None
                saturated = 0
            else:
                total = base + weight
                saturated = int(total > COUNT_MAX)
                total = min(total, COUNT_MAX)
            self.map[bin_number] = total
            write_edge = edge + DISPATCH_TO_WRITE
            entry = (bin_bank(bin_number), bin_word(bin_number), total, events, saturated)
            self.pending_writes.setdefault(write_edge, []).append(entry)

        # Take the offered events into the input buffers
        accept_enable = self.state == RUN
        for index, lane in enumerate(self.lanes):
            if line.accepted[index]:
                entry = self.table[pixel[index] & (self.pixels - 1)]
                if entry is None:
                    raise ValueError("cycle %d: lane %d reads table entry %d that was never written"
                                     % (edge, index, pixel[index]))
                bin_number = bin_event(entry, tof[index], self.constants)
                event = Event(index, edge, pixel[index], tof[index], bin_number, (entry >> 32) & 0xFFFF)
                lane.buffer.append(event)
                self.in_flight.append(event)
                strobes["accepted%d" % index] += 1
            lane.ready = int(accept_enable and len(lane.buffer) <= 1)

        for event in finished:
            self.in_flight.remove(event)
        strobes["rejected"] += rejected
        strobes["merged"] += line.merged
        strobes["stalled"] += int(any(line.stall))
        self.count(strobes)
        if line.conflict:
            self.priority.conflict()

        # Readout and clear engines
        readout_done = self.readout_edge(line, edge, rdo_ready)
        clear_done = self.clear_edge(line)

        # Move to the next state
        if command is not None:
            line.command = (command, self.command(command))
        elif drain_done or readout_done or clear_done:
            self.state = IDLE

        for name in self.counters:
            self.counters[name] &= 0xFFFFFFFF
        self.cycle += 1
        return line

    def count(self, strobes):
        """Add the strobes of the edge that is counter_lag edges back to the counters."""
        self.strobes.append(strobes)
        if len(self.strobes) > self.counter_lag:
            for name, number in self.strobes.popleft().items():
                self.counters[name] += number

    def readout_edge(self, line, edge, rdo_ready):
        done = False
        if self.readout_head:
            done = self.head_edge(line, rdo_ready)
        elif line.rdo_valid and rdo_ready:
            self.readout_buffer.popleft()
            done = line.rdo_last == 1

        # Land the word read two edges ago, clear the word read one edge ago
        while self.readout_reads and self.readout_reads[0][0] <= edge:
            _, bin_number, data = self.readout_reads.popleft()
            self.readout_buffer.append((data, int(bin_number == BINS - 1)))
        for land_edge, bin_number, _ in self.readout_reads:
            if land_edge == edge + 1:
                line.writes.append((bin_bank(bin_number), bin_word(bin_number), 0))
                line.write_events.append([])

        # Issue a read only when the buffer has room for every word in flight
        room = READOUT_BUFFER - len(self.readout_buffer) - len(self.readout_reads)
        if self.state == READOUT and self.readout_next < BINS and room > 0:
            bin_number = self.readout_next
            data = self.map[bin_number]
            self.map[bin_number] = 0
            self.readout_reads.append((edge + 2, bin_number, data))
            self.readout_next += 1
        return done

    def head_edge(self, line, rdo_ready):
        """Move the head and skid registers; return True when the last word is taken."""
        done = bool(line.rdo_valid and rdo_ready and line.rdo_last)

        # The buffer hands a word on only while the skid register is empty
        word = self.readout_buffer[0] if self.readout_buffer and self.skid is None else None
        if self.head is None or rdo_ready:
            self.head = self.skid if self.skid is not None else word
            self.skid = None
        elif word is not None:
            self.skid = word
        if word is not None:
            self.readout_buffer.popleft()
        return done

    def clear_edge(self, line):
        if self.state != CLEAR:
            return False
        word = self.clear_next
        for bank in range(BANKS):
            line.writes.append((bank, word, 0))
            line.write_events.append([])
            self.map[bank_bin(bank, word)] = 0
        self.clear_next += 1
        return self.clear_next == WORDS

    def command(self, name):
        """Carry out one command at the current edge; return False when it is refused."""
        if name == "start" and self.state == IDLE:
            self.constants = RunConstants(self.registers, self.width)
            for key in self.counters:
                self.counters[key] = 0
            self.priority.clear()
            self.strobes.clear()
            self.state = RUN
        elif name == "stop" and self.state == RUN:
            self.drain_count = 0
            self.state = DRAIN
        elif name == "readout" and self.state == IDLE:
            self.readout_next = 0
            self.state = READOUT
        elif name == "clear" and self.state == IDLE:
            self.clear_next = 0
            self.state = CLEAR
        else:
            return False
        return True


# Stimulus files

class Stimulus:
    def __init__(self):
        self.header = ""
        self.width = 16
        self.registers = []
        self.table = {}
        self.run_cycles = 0
        self.events = [[], []]
        self.ready_runs = []


def read_stimulus(path):
    stimulus = Stimulus()
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if not fields:
                continue
            if fields[0] == "#":
                if number == 1:
                    stimulus.header = text.strip()
                continue
            keyword, values = fields[0], fields[1:]
            try:
                if keyword == "width":
                    stimulus.width = int(values[0])
                elif keyword == "reg":
                    stimulus.registers.append((int(values[0], 16), int(values[1], 16)))
                elif keyword == "table":
                    stimulus.table[int(values[0], 16)] = int(values[1], 16)
                elif keyword == "run":
                    stimulus.run_cycles = int(values[0])
                elif keyword == "event":
                    lane = int(values[0])
                    gap = int(values[1])
                    stimulus.events[lane].append((gap, int(values[2], 16), int(values[3], 16)))
                elif keyword == "ready":
                    stimulus.ready_runs.append((int(values[0]), int(values[1])))
                else:
                    raise ValueError("unknown keyword " + keyword)
            except (IndexError, ValueError) as error:
                raise ValueError("%s:%d: %s" % (path, number, error))
    return stimulus


class LaneSource:
    """Offers a lane's events in order, each held until it is taken."""

    def __init__(self, events):
        self.events = list(events)
        self.position = 0
        self.gap = self.events[0][0] if self.events else 0
        self.enabled = False

    def offer(self):
        if not self.enabled or self.position >= len(self.events) or self.gap > 0:
            return 0, 0, 0
        _, pixel, tof = self.events[self.position]
        return 1, pixel, tof

    def edge(self, valid, taken):
        if not self.enabled:
            return
        if taken:
            self.position += 1
            if self.position < len(self.events):
                self.gap = self.events[self.position][0]
        elif not valid and self.gap > 0:
            self.gap -= 1


class ReadySource:
    def __init__(self, runs):
        self.pattern = []
        for length, value in runs:
            self.pattern.extend([value] * length)
        self.position = None

    def start(self):
        self.position = 0

    def value(self):
        if self.position is None:
            return 0
        if self.position >= len(self.pattern):
            return 1
        return self.pattern[self.position]

    def edge(self):
        if self.position is not None:
            self.position += 1


# Stand-alone runs

def prepare(stimulus, rule, pipeline="released", pixel_bits=PIXEL_BITS):
    model = Model(stimulus.width, rule, pipeline, pixel_bits)

    # Stop on a pixel that the table's width would fold onto another
    pixels = [pixel for pixel in stimulus.table]
    pixels += [pixel for lane in stimulus.events for _, pixel, _ in lane]
    if pixels and max(pixels) >= model.pixels:
        raise ValueError("pixel %d is beyond the %d pixels of a %d-bit pixel number"
                         % (max(pixels), model.pixels, pixel_bits))

    for address, data in stimulus.registers:
        model.write_register(address, data)
    for pixel, entry in stimulus.table.items():
        model.write_table(pixel, entry)
    sources = [LaneSource(stimulus.events[0]), LaneSource(stimulus.events[1])]
    return model, sources, ReadySource(stimulus.ready_runs)


def step_sources(model, sources, ready, command):
    if command == "start":
        for source in sources:
            source.enabled = True
    if command == "readout":
        ready.start()
    offers = [source.offer() for source in sources]
    valid = [offer[0] for offer in offers]
    line = model.step(valid, [offer[1] for offer in offers], [offer[2] for offer in offers],
                      ready.value(), command)
    for index, source in enumerate(sources):
        source.edge(valid[index], line.accepted[index])
    ready.edge()
    return line


def run_timeline(stimulus, rule, commands, tail=64, pipeline="released", pixel_bits=PIXEL_BITS):
    """Run with each command carried out at the edge ending the given cycle."""
    model, sources, ready = prepare(stimulus, rule, pipeline, pixel_bits)
    lines = []
    last = max(commands) if commands else 0
    while True:
        line = step_sources(model, sources, ready, commands.get(model.cycle))
        if line.command is not None and not line.command[1]:
            print("cycle %d: %s refused in %s" % (line.cycle, line.command[0].upper(),
                                                 STATE_NAMES[line.state]))
        lines.append(line)
        if model.cycle > last and model.state == IDLE:
            tail -= 1
            if tail == 0:
                break
    return model, lines


def run_stimulus(stimulus, rule, settle=8, pipeline="released", pixel_bits=PIXEL_BITS):
    """Run with CLEAR, START, STOP after the run time, and READOUT, each as soon as the core is idle."""
    model, sources, ready = prepare(stimulus, rule, pipeline, pixel_bits)
    lines = []
    phase = "clear"
    wait = settle
    stop_edge = None

    while True:
        command = None
        if phase == "clear" and wait == 0:
            command = "clear"
            phase = "cleared"
        elif phase == "cleared" and model.state == IDLE:
            command = "start"
            stop_edge = model.cycle + stimulus.run_cycles
            phase = "run"
        elif phase == "run" and model.cycle == stop_edge:
            command = "stop"
            phase = "drain"
        elif phase == "drain" and model.state == IDLE:
            command = "readout"
            phase = "readout"
        elif phase == "readout" and model.state == IDLE and lines[-1].state == READOUT:
            break
        wait = max(wait - 1, 0)
        lines.append(step_sources(model, sources, ready, command))
    return model, lines


def hex_word(value):
    return "xxxxxxxx" if value is None else "%08x" % value


def write_model_trace(handle, lines, rule, pipeline="released"):
    handle.write("# model trace, rule %s%s\n" % (rule, "" if pipeline == "released" else ", pipeline " + pipeline))
    handle.write("# M cycle state busy evt0_ready evt0_accepted evt0_stall evt1_ready evt1_accepted "
                 "evt1_stall merged rdo_valid rdo_data rdo_last\n")
    for line in lines:
        handle.write("M %d %d %d %d %d %d %d %d %d %d %d %s %d\n" % (
            line.cycle, line.state, line.busy,
            line.ready[0], line.accepted[0], line.stall[0],
            line.ready[1], line.accepted[1], line.stall[1],
            line.merged, line.rdo_valid, hex_word(line.rdo_data), line.rdo_last))
        for bank, word, data in line.writes:
            handle.write("W %d bank%d %03x %s\n" % (line.cycle, bank, word, hex_word(data)))


def summarize(model, lines):
    run = [line for line in lines if line.state in (RUN, DRAIN)]
    run_cycles = sum(1 for line in lines if line.state == RUN)
    accepted = [sum(line.accepted[index] for line in run) for index in (0, 1)]
    stalls = [sum(line.stall[index] for line in run) for index in (0, 1)]
    merges = sum(line.merged for line in run)
    words = sum(1 for line in lines if line.state == READOUT and line.rdo_valid)
    print("cycles %d, run %d" % (len(lines), run_cycles))
    print("accepted %d + %d, %.3f events per run cycle" % (
        accepted[0], accepted[1], (accepted[0] + accepted[1]) / max(run_cycles, 1)))
    print("stalls %d + %d, merges %d" % (stalls[0], stalls[1], merges))
    print("counters " + " ".join("%s=%d" % item for item in model.counters.items()))
    print("readout cycles with a word %d" % words)


def main():
    parser = argparse.ArgumentParser(description="Run the nemours_rbn cycle model on a stimulus file.")
    parser.add_argument("stimulus")
    parser.add_argument("--rule", choices=("base", "eco"), default="base")
    parser.add_argument("--pipeline", choices=sorted(PIPELINES), default="released",
                        help="released pipeline, or the trial of the grade's RTL patch")
    parser.add_argument("--pixel-bits", type=int, choices=(9, 10), default=PIXEL_BITS,
                        help="bits of the pixel number, 10 for the 1024-pixel derivative")
    parser.add_argument("--command", action="append", default=[], metavar="NAME@CYCLE",
                        help="carry out start, stop, readout or clear at the edge ending CYCLE; "
                             "without any, the commands follow each other as soon as the core is idle")
    parser.add_argument("--output", help="write the model trace here")
    arguments = parser.parse_args()

    commands = {}
    for text in arguments.command:
        name, _, cycle = text.partition("@")
        if name not in ("start", "stop", "readout", "clear") or not cycle.isdigit():
            parser.error("bad command " + text)
        commands[int(cycle)] = name

    try:
        stimulus = read_stimulus(arguments.stimulus)
        if commands:
            model, lines = run_timeline(stimulus, arguments.rule, commands, pipeline=arguments.pipeline,
                                        pixel_bits=arguments.pixel_bits)
        else:
            model, lines = run_stimulus(stimulus, arguments.rule, pipeline=arguments.pipeline,
                                        pixel_bits=arguments.pixel_bits)
    except (OSError, ValueError) as error:
        print("FAIL: %s" % error)
        return 2
    summarize(model, lines)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            write_model_trace(handle, lines, arguments.rule, arguments.pipeline)
        print("trace written to " + arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
