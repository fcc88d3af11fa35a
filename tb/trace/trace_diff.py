#!/usr/bin/env python3
# Differences between two traces of one stimulus

import argparse
import contextlib
import io
import os
import sys
from collections import Counter

# Keep the checkout free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import compare_trace  # noqa: E402
from rbn_model import COUNTER_ADDRESSES  # noqa: E402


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


def conflicts(trace, rule):
    """Step the model along the trace and list (cycle, loser) of every conflict."""
    with contextlib.redirect_stdout(io.StringIO()):
        report, _, lines, _ = compare_trace.compare(trace, rule)
    found = [(line.cycle, line.stall.index(1)) for line in lines if line.conflict]
    return found, len(report.mismatches)


def main():
    parser = argparse.ArgumentParser(description="Summarize how two traces of one stimulus differ.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--first-rule", choices=("base", "eco"), default="base")
    parser.add_argument("--second-rule", choices=("base", "eco"), default="eco")
    arguments = parser.parse_args()

    try:
        traces = [compare_trace.Trace(arguments.first), compare_trace.Trace(arguments.second)]
    except (OSError, ValueError) as error:
        print("FAIL: %s" % error)
        return 2
    names = ["%s (%s)" % (path, rule) for path, rule in
             ((arguments.first, arguments.first_rule), (arguments.second, arguments.second_rule))]
    first, second = traces
    print("%s: %d cycles" % (names[0], len(first.lines)))
    print("%s: %d cycles" % (names[1], len(second.lines)))

    # Conflicts as the model sees them on each trace with its own rule
    lists = []
    for trace, rule, name in zip(traces, (arguments.first_rule, arguments.second_rule), names):
        found, mismatches = conflicts(trace, rule)
        lists.append(found)
        losses = Counter(loser for _, loser in found)
        print("%s: %d conflicts, lane 0 lost %d and lane 1 %d, %d mismatches against the model"
              % (name, len(found), losses[0], losses[1], mismatches))
    for found, name in zip(lists, names):
        if found:
            print("%s: first conflict at cycle %d, lost by lane %d" % (name, found[0][0], found[0][1]))
    divergence = None
    for (cycle, loser), (other_cycle, other_loser) in zip(*lists):
        if (cycle, loser) != (other_cycle, other_loser):
            divergence = (cycle, loser, other_cycle, other_loser)
            break
    if divergence is None:
        print("every conflict has the same loser in both traces")
    else:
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
