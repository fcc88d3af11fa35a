#!/usr/bin/env python3
"""Group a faster grade's failing endpoints by register."""

import re
import sys
from collections import defaultdict


def register(pin):
    name = re.sub(r"\$_[A-Z0-9_]+_/[A-Z_]+$", "", pin)
    name = re.sub(r"/[A-Z_]+(\[\d+\])?$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    groups = defaultdict(list)
    count = 0
    with open(sys.argv[1]) as report:
        for line in report:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"FAIL unparsed line: {line.rstrip()}")
            slack, clock, endpoint, startpoint = fields
            groups[(clock, register(endpoint))].append((float(slack), register(startpoint)))
            count += 1
    if count == 0:
        sys.exit("FAIL no endpoint in the list")

    print(f"{'Worst':>7} {'Ends':>5}  {'Clock':8} Register (worst startpoint)")
    for (clock, name), ends in sorted(groups.items(), key=lambda item: min(item[1])[0]):
        worst = min(ends)
        print(f"{worst[0]:+7.3f} {len(ends):5d}  {clock:8} {name} ({worst[1]})")
    print(f"{count} endpoints in {len(groups)} registers")


if __name__ == "__main__":
    main()
