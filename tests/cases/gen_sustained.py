#!/usr/bin/env python3
# Trace stimulus generator

import argparse
import math
import os
import random
import sys

# Keep the checkout free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from rbn_model import RunConstants, bin_event  # noqa: E402

WIDTH = 14
PIXELS = 512

# Incident beam: 0.3 mm per tick over a 10 m primary flight path
KI = 4915
EI = (KI * KI) >> WIDTH
TINC = 33333

E_OFFSET = -1150
E_SCALE = 3756
Q_OFFSET = 475
Q_SCALE = 464

# The conflict case shifts the momentum axis so that bins 0x020 and 0x121 are reachable
CONFLICT_Q_OFFSET = 825

IRQ_ENABLE = 0x010
REGISTERS = [(0x020, "ei"), (0x024, "ki"), (0x028, "tinc"), (0x030, "e_offset"),
             (0x034, "e_scale"), (0x038, "q_offset"), (0x03C, "q_scale")]


def make_table(rng, pixels=PIXELS):
    table = []
    for pixel in range(pixels):
        flight_path = rng.randint(3800, 4200)
        angle = math.radians(3.0 + 137.0 * pixel / (pixels - 1) + rng.uniform(-0.2, 0.2))
        cosine = int(round(math.cos(angle) * 16384))
        weight = rng.randint(1, 0xFFFF)
        offset = rng.randint(0, 255)
        table.append(flight_path | ((cosine & 0xFFFF) << 16) | (weight << 32) | (offset << 48))

    # Cover both ends of the weight range
    table[0] = (table[0] & ~(0xFFFF << 32)) | (0xFFFF << 32)
    table[1] = table[1] & ~(0xFFFF << 32)
    return table


def make_constants(q_offset):
    values = {"ei": EI, "ki": KI, "tinc": TINC, "e_offset": E_OFFSET & ((1 << (WIDTH + 1)) - 1),
              "e_scale": E_SCALE, "q_offset": q_offset, "q_scale": Q_SCALE}
    return values, RunConstants(values, WIDTH)


def time_of_flight(entry, speed_fraction):
    flight_path = entry & 0xFFFF
    offset = entry >> 48
    velocity = speed_fraction * KI
    return TINC + offset + int(flight_path * (1 << WIDTH) / velocity)


def candidates_by_bin(rng, table, constants, per_pixel):
    buckets = {}
    for pixel, entry in enumerate(table):
        for _ in range(per_pixel):
            tof = time_of_flight(entry, rng.uniform(0.45, 1.45))
            bin_number = bin_event(entry, tof, constants)
            if bin_number is not None:
                buckets.setdefault(bin_number, []).append((pixel, tof))
    return buckets


def rejected_event(rng, table, constants):
    # Mix corrected times at or below the flight path, negative ones, ones just
    # above it (velocity near full scale), the extremes of tof, and out-of-range bins
    while True:
        pixel = rng.randrange(PIXELS)
        entry = table[pixel]
        flight_path = entry & 0xFFFF
        start = TINC + (entry >> 48)
        kind = rng.randrange(5)
        if kind == 0:
            tof = start + rng.randint(0, flight_path)
        elif kind == 1:
            tof = rng.randint(0, start - 1)
        elif kind == 2:
            tof = start + flight_path + rng.randint(1, 50)
        elif kind == 3:
            tof = rng.choice((0, 0xFFFFFF))
        else:
            tof = time_of_flight(entry, rng.choice((0.3, 2.0)))
        if bin_event(entry, tof, constants) is None:
            return pixel, tof


def uniform_events(rng, table, constants, buckets, count):
    bins = sorted(buckets)
    events = []
    for _ in range(count):
        if rng.random() < 0.02:
            events.append((0,) + rejected_event(rng, table, constants))
        else:
            events.append((0,) + rng.choice(buckets[rng.choice(bins)]))
    return events


def conflict_events(rng, table, constants, buckets, count):
    # Draw most events from a few bins of banks 1 and 2, including the pair 0x020 and 0x121
    wanted = [0x020, 0x121]
    for bank in (1, 2):
        pool = [bin_number for bin_number in sorted(buckets)
                if (bin_number >> 5) & 7 == bank and bin_number not in wanted]
        wanted += rng.sample(pool, 3)
    missing = [bin_number for bin_number in wanted if bin_number not in buckets]
    if missing:
        raise SystemExit("no event reaches bins " + " ".join("0x%03x" % b for b in missing))

    others = sorted(buckets)
    events = []
    for _ in range(count):
        gap = 0 if rng.random() < 0.8 else rng.randint(1, 4)
        if rng.random() < 0.85:
            pixel, tof = rng.choice(buckets[rng.choice(wanted)])
        else:
            pixel, tof = rng.choice(buckets[rng.choice(others)])
        events.append((gap, pixel, tof))
    return events, wanted


def ready_runs(rng):
    # Hold rdo_ready low for short runs between longer ready runs
    runs = [(3, 0)]
    ones = 0
    while ones < 4600:
        length = rng.randint(1, 24)
        runs.append((length, 1))
        ones += length
        runs.append((rng.randint(1, 5), 0))
    return runs


def write_stimulus(path, comments, table, registers, cycles, lanes, count, rng):
    with open(path, "w") as handle:
        for comment in comments:
            handle.write("# %s\n" % comment)
        handle.write("width %d\n" % WIDTH)
        for pixel, entry in enumerate(table):
            handle.write("table %03x %016x\n" % (pixel, entry))
        for address, name in REGISTERS:
            handle.write("reg %03x %08x\n" % (address, registers[name]))
        handle.write("reg %03x %08x\n" % (IRQ_ENABLE, 7))
        handle.write("run %d\n" % cycles)
        for index in range(count):
            for lane in (0, 1):
                gap, pixel, tof = lanes[lane][index]
                handle.write("event %d %d %03x %06x\n" % (lane, gap, pixel, tof))
        for length, value in ready_runs(rng):
            handle.write("ready %d %d\n" % (length, value))


def main():
    parser = argparse.ArgumentParser(description="Generate a trace stimulus for nemours_rbn.")
    parser.add_argument("--kind", choices=("sustained", "conflicts"), default="sustained")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    command = "python3 tests/cases/gen_sustained.py --kind %s --seed %d --cycles %d --output %s" % (
        arguments.kind, arguments.seed, arguments.cycles, arguments.output)

    # Build the table and the run constants
    table = make_table(rng)
    q_offset = Q_OFFSET if arguments.kind == "sustained" else CONFLICT_Q_OFFSET
    registers, constants = make_constants(q_offset)
    print("building candidate events for %d pixels" % PIXELS)
    buckets = candidates_by_bin(rng, table, constants, 400)
    print("%d of 4096 bins reachable" % len(buckets))

    # Draw the events of both lanes, with a margin so that neither lane runs dry before STOP
    count = arguments.cycles + arguments.cycles // 10 + 100
    if arguments.kind == "sustained":
        lanes = [uniform_events(rng, table, constants, buckets, count) for _ in range(2)]
    else:
        lane0, wanted = conflict_events(rng, table, constants, buckets, count)
        lane1, _ = conflict_events(rng, table, constants, buckets, count)
        lanes = [lane0, lane1]
        print("bins in use: " + " ".join("0x%03x" % b for b in wanted))

    # Write the stimulus
    write_stimulus(arguments.output, ["generated by gen_sustained.py, run as: %s" % command,
                                      "kind %s, %d events a lane, STOP %d cycles after START"
                                      % (arguments.kind, count, arguments.cycles)],
                   table, registers, arguments.cycles, lanes, count, rng)
    print("wrote %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
