#!/usr/bin/env python3
# Differences between two traces of one stimulus

import argparse
import contextlib
import io
import os
import sys
from collections import Counter
from difflib import SequenceMatcher

# Keep the checkout free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import compare_trace  # noqa: E402
from rbn_model import COUNTER_ADDRESSES, PIPELINES, READOUT, CLEAR  # noqa: E402


def port_differences(first, second):
    """Count the cycles in which each port field differs, and find the first such cycle."""
    fields = [name for name in first.fields if name != "cycle"]
    counts = Counter()
    first_cycle = None
    for cycle in range(min(len(first.lines), len(second.lines))):
        differing = [name for name in fields if first.lines[cycle][name] != second.lines[cycle][name]]
        if differing and first_cycle is None:
            first_cycle = cycle
        counts.update(differing)
    return first_cycle, counts


def write_differences(first, second):
    """Compare the bank writes cycle by cycle and as a whole."""
    cycles = sorted(set(first.writes) | set(second.writes))
    differing = [cycle for cycle in cycles if first.bank_writes(cycle) != second.bank_writes(cycle)]
    totals = [Counter(write for cycle in trace.writes for write in trace.bank_writes(cycle))
              for trace in (first, second)]
    return differing, totals[0] - totals[1], totals[1] - totals[0]


def readout_words(trace):
    return [(line["rdo_data"], line["rdo_last"]) for line in trace.lines
            if line["rdo_valid"] and line["rdo_ready"]]


def counter_reads(trace):
    reads = {}
    for transaction in compare_trace.axi_transactions(trace):
        if transaction.kind == "read" and transaction.address in COUNTER_ADDRESSES:
            reads[COUNTER_ADDRESSES[transaction.address]] = transaction.data
    return reads


def conflicts(trace, rule, pipeline="released"):
    """Step the model along the trace and list (cycle, loser) of every conflict."""
    with contextlib.redirect_stdout(io.StringIO()):
        report, _, lines, _ = compare_trace.compare(trace, rule, pipeline)
    found = [(line.cycle, line.stall.index(1)) for line in lines if line.conflict]
    trace.model_states = [line.state for line in lines]
    trace.conflict_bins = [(line.cycle, (line.stall.index(1),) + line.arbiter) for line in lines if line.conflict]
    return found, len(report.mismatches)


# Events of each kind as (cycle, what), in the order in which they happen

def update_writes(trace):
    return [(cycle, write) for cycle in sorted(trace.writes) for write in trace.bank_writes(cycle)
            if trace.model_states[cycle] not in (READOUT, CLEAR)]


def readout_clears(trace):
    return [(cycle, write) for cycle in sorted(trace.writes) for write in trace.bank_writes(cycle)
            if trace.model_states[cycle] == READOUT]


def accepted_events(trace, lane):
    prefix = "evt%d_" % lane
    return [(line["cycle"], (line[prefix + "pixel"], line[prefix + "tof"])) for line in trace.lines
            if line[prefix + "valid"] and line[prefix + "ready"]]


def level_changes(trace, name):
    """List the cycles in which a port bit changes, with its new value."""
    return [(line["cycle"], line[name]) for previous, line in zip(trace.lines, trace.lines[1:])
            if line[name] != previous[name]]


def taken_words(trace):
    return [(line["cycle"], (line["rdo_data"], line["rdo_last"])) for line in trace.lines
            if line["rdo_valid"] and line["rdo_ready"]]


def control_transfers(trace):
    return [(transaction.cycle, (transaction.kind, transaction.address, transaction.data))
            for transaction in compare_trace.axi_transactions(trace)]


def final_map(writes):
    words = {}
    for _, (bank, word, data) in writes:
        words[(bank, word)] = data
    return words


def moves(first, second):
    """Pair equal events of two lists in order; return the shifts, and what is only in either."""
    matcher = SequenceMatcher(None, [what for _, what in first], [what for _, what in second], autojunk=False)
    shifts = Counter()
    paired = 0
    for block in matcher.get_matching_blocks():
        for offset in range(block.size):
            shifts[second[block.b + offset][0] - first[block.a + offset][0]] += 1
        paired += block.size
    only = []
    for tag, start, end, other_start, other_end in matcher.get_opcodes():
        if tag != "equal":
            only.append((first[start:end], second[other_start:other_end]))
    return paired, shifts, only


def print_moves(name, first, second, text="%s"):
    """Print how far the events of one kind moved; return True when both lists hold the same events."""
    paired, shifts, only = moves(first, second)
    common = sorted(shift for shift, _ in shifts.most_common(6))
    spread = ", ".join("%+d in %d" % (shift, shifts[shift]) for shift in common) or "none"
    if len(shifts) > len(common):
        spread += ", and %d other shifts from %+d to %+d" % (len(shifts) - len(common), min(shifts), max(shifts))
    print("%-16s %d and %d, %d equal in order, moved by %s" % (name, len(first), len(second), paired, spread))
    if only:
        first_only = sum(len(events) for events, _ in only)
        second_only = sum(len(events) for _, events in only)
        print("%-16s %d only in the first, %d only in the second" % ("", first_only, second_only))
        for events, others in only[:3]:
            for label, listed in (("first ", events), ("second", others)):
                if listed:
                    cycle, what = listed[0]
                    print("%-16s %s from cycle %d: %s%s" % ("", label, cycle, text % what,
                                                          " and %d more" % (len(listed) - 1) if len(listed) > 1 else ""))
    return not only


# Text of one event of each kind
WRITE = "bank%d %03x %08x"
EVENT = "pixel %03x tof %06x"
WORD = "%08x last %d"
TRANSFER = "%s %03x %08x"
LEVEL = "to %d"
CONFLICT = "lost by lane %d, bins %03x and %03x"


def print_all_moves(first, second):
    """Print the moves of every kind of event, then whether the map, the readout stream and the counts agree."""
    print("moves from the first trace to the second:")
    print_moves("conflicts", first.conflict_bins, second.conflict_bins, CONFLICT)
    for lane in (0, 1):
        name = "evt%d_ready" % lane
        print_moves(name, level_changes(first, name), level_changes(second, name), LEVEL)
        print_moves("evt%d accepted" % lane, accepted_events(first, lane), accepted_events(second, lane),
                    EVENT)
    writes = [update_writes(trace) for trace in (first, second)]
    print_moves("map writes", writes[0], writes[1], WRITE)
    print_moves("readout clears", readout_clears(first), readout_clears(second), WRITE)
    for name in ("rdo_valid", "rdo_last"):
        print_moves(name, level_changes(first, name), level_changes(second, name), LEVEL)
    same_stream = print_moves("rdo words taken", taken_words(first), taken_words(second), WORD)
    print_moves("irq", level_changes(first, "irq"), level_changes(second, "irq"), LEVEL)
    print_moves("control port", control_transfers(first), control_transfers(second), TRANSFER)

    # Results
    maps = [final_map(listed) for listed in writes]
    differing_bins = sorted(key for key in set(maps[0]) | set(maps[1]) if maps[0].get(key) != maps[1].get(key))
    reads = [counter_reads(trace) for trace in (first, second)]
    differing_counts = [name for name in COUNTER_ADDRESSES.values() if reads[0].get(name) != reads[1].get(name)]
    print("map after the run: %d and %d words written, %d differ"
          % (len(maps[0]), len(maps[1]), len(differing_bins)))
    print("readout stream: %s" % ("same words in the same order" if same_stream else "differs"))
    print("counts: %s" % ("same in all %d counters" % len(COUNTER_ADDRESSES) if not differing_counts
                          else "differ in " + ", ".join(name.upper() for name in differing_counts)))


def main():
    parser = argparse.ArgumentParser(description="Summarize how two traces of one stimulus differ.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--first-rule", choices=("base", "eco"), default="base")
    parser.add_argument("--second-rule", choices=("base", "eco"), default="eco")
    parser.add_argument("--first-pipeline", choices=sorted(PIPELINES), default="released")
    parser.add_argument("--second-pipeline", choices=sorted(PIPELINES), default="released")
    parser.add_argument("--moves", action="store_true",
                        help="pair the events of each kind in order and print by how many cycles they moved; "
                             "fail when the model disagrees with either trace")
    arguments = parser.parse_args()

    try:
        traces = [compare_trace.Trace(arguments.first), compare_trace.Trace(arguments.second)]
    except (OSError, ValueError) as error:
        print("FAIL: %s" % error)
        return 2
    settings = ((arguments.first, arguments.first_rule, arguments.first_pipeline),
                (arguments.second, arguments.second_rule, arguments.second_pipeline))
    names = ["%s (%s%s)" % (path, rule, "" if pipeline == "released" else ", pipeline " + pipeline)
             for path, rule, pipeline in settings]
    first, second = traces
    print("%s: %d cycles" % (names[0], len(first.lines)))
    print("%s: %d cycles" % (names[1], len(second.lines)))

    # Conflicts as the model sees them on each trace with its own rule
    lists = []
    disagreeing = []
    for trace, (_, rule, pipeline), name in zip(traces, settings, names):
        found, mismatches = conflicts(trace, rule, pipeline)
        lists.append(found)
        if mismatches:
            disagreeing.append(name)
        losses = Counter(loser for _, loser in found)
        print("%s: %d conflicts, lane 0 lost %d and lane 1 %d, %d mismatches against the model"
              % (name, len(found), losses[0], losses[1], mismatches))
    for found, name in zip(lists, names):
        if found:
            print("%s: first conflict at cycle %d, lost by lane %d" % (name, found[0][0], found[0][1]))

    # Conflicts cycle by cycle, which the moves below replace for traces of two grades
    divergence = None
    for (cycle, loser), (other_cycle, other_loser) in zip(*lists):
        if (cycle, loser) != (other_cycle, other_loser):
            divergence = (cycle, loser, other_cycle, other_loser)
            break
    if divergence is None:
        print("every conflict has the same loser in both traces")
    elif not arguments.moves:
        print("first conflict decided differently: cycle %d, lane %d loses in the first, lane %d in the second"
              % (divergence[0], divergence[1], divergence[3]))

    # Ports
    first_cycle, counts = port_differences(first, second)
    if first_cycle is None:
        print("ports: identical")
    else:
        print("ports: first difference at cycle %d" % first_cycle)
        for name, number in counts.most_common():
            print("  %-14s differs in %d cycles" % (name, number))

    # Bank writes
    differing, only_first, only_second = write_differences(first, second)
    print("bank writes: %d cycles differ%s; %d writes only in the first, %d only in the second"
          % (len(differing), ", the first at cycle %d" % differing[0] if differing else "",
             sum(only_first.values()), sum(only_second.values())))

    # Readout and counters
    words = [readout_words(trace) for trace in traces]
    same = sum(1 for a, b in zip(*words) if a == b)
    print("readout: %d and %d words taken, %d equal in order" % (len(words[0]), len(words[1]), same))
    reads = [counter_reads(trace) for trace in traces]
    for name in COUNTER_ADDRESSES.values():
        values = [read.get(name) for read in reads]
        print("  %-10s %s  %s%s" % (name.upper(), values[0], values[1], "" if values[0] == values[1] else "  differs"))

    # Moves of every kind of event, valid only where the model agrees with both traces
    if arguments.moves:
        if disagreeing:
            print("FAIL: the model disagrees with " + " and ".join(disagreeing))
            return 1
        print_all_moves(first, second)
    return 0


if __name__ == "__main__":
    sys.exit(main())
