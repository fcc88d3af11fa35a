"""Write a copy of a routed DEF with one signal wire moved into the keep-out

Usage: wire_in_keepout.py INPUT_DEF OUTPUT_DEF

The first routed signal segment given by two full points is moved to the
middle of the 200 x 200 um north-east keep-out, so the compact outline check
must fail on the copy.
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    x = die[2] - 100 * units
    y = die[3] - 100 * units
    start = text.index("\nNETS ")
    segment = re.compile(r"(\n\s*NEW Metal[2-5] )\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
    match = segment.search(text, start)
    if not match:
        raise SystemExit("no routed signal segment in %s" % source)
    moved = "%s( %d %d ) ( %s %s )" % (match.group(1), x, y, "*" if match.group(4) == "*" else x + 1000,
                                      "*" if match.group(5) == "*" else y + 1000)
    text = text[:match.start()] + moved + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
