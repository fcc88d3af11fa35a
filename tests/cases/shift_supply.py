"""Write a copy of a DEF with one supply stripe and one macro changed

Usage: shift_supply.py INPUT_DEF OUTPUT_DEF

The first Metal5 stripe of VDD moves up by 1 um and the first SRAM turns to
the mirrored orientation, so the supply check must fail on the copy.
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # Move the first VDD stripe on Metal5
    stripe = re.compile(r"(NEW Metal5 \d+ \+ SHAPE STRIPE \( -?\d+ )(-?\d+)( \) \( -?\d+ )(-?\d+)( \))")
    special = text.index("\nSPECIALNETS ")
    match = stripe.search(text, special)
    if not match:
        raise SystemExit("no Metal5 stripe found in %s" % source)
    moved = "%s%d%s%d%s" % (match.group(1), int(match.group(2)) + 1000, match.group(3),
                            int(match.group(4)) + 1000, match.group(5))
    text = text[:match.start()] + moved + text[match.end():]

    # Mirror the first SRAM
    macro = re.compile(r"(- \S+ RM_IHPSG13_\S+ .*?\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\S+)", re.S)
    match = macro.search(text, text.index("\nCOMPONENTS "))
    if not match:
        raise SystemExit("no SRAM found in %s" % source)
    flipped = "FN" if match.group(2) != "FN" else "N"
    text = text[:match.start(2)] + flipped + text[match.end(2):]

    with open(target, "w") as handle:
        handle.write(text)
    print("wrote %s with a VDD stripe moved and an SRAM mirrored" % target)


if __name__ == "__main__":
    main()
