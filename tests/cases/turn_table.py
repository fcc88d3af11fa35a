"""Write a copy of a DEF with one pixel table turned the other way

Usage: turn_table.py INPUT_DEF OUTPUT_DEF

The lane 0 table, turned by 90 degrees with its pins east (W), turns to
face them west (E) in the same place, so the compact outline check must
fail on the copy.
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    macro = re.compile(r"(- u_lane0\.u_table\.u_macro RM_IHPSG13_\S+ .*?\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )W ", re.S)
    text, count = macro.subn(r"\1E ", text, count=1)
    if count != 1:
        raise SystemExit("no turned lane 0 table found in %s" % source)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
