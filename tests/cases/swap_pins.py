#!/usr/bin/env python3
"""Write a copy of a DEF with two pins' places swapped (placed or fixed)."""

import re
import sys


def main():
    source, target, first, second = sys.argv[1:5]
    with open(source) as handle:
        text = handle.read()

    # Find each pin's placement
    places = {}
    for name in (first, second):
        match = re.search(r"^    - %s \+ NET .*?(\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \w+)" % re.escape(name), text,
                          re.MULTILINE | re.DOTALL)
        if not match:
            sys.exit("no placed pin %s in %s" % (name, source))
        places[name] = match

    # Swap them, the later one first so that offsets hold
    ordered = sorted(places.values(), key=lambda match: match.start(1), reverse=True)
    swapped = {places[first].group(1): places[second].group(1), places[second].group(1): places[first].group(1)}
    for match in ordered:
        text = text[:match.start(1)] + swapped[match.group(1)] + text[match.end(1):]
    with open(target, "w") as handle:
        handle.write(text)
    print("swapped the places of %s and %s" % (first, second))


if __name__ == "__main__":
    main()
