"""Write a copy of a routed DEF with one signal wire raised to TopMetal1

Usage: wire_on_topmetal.py INPUT_DEF OUTPUT_DEF

The first Metal5 segment of a signal net, given by two points, moves to
TopMetal1 in the same place.
"""

import re
import sys
from pathlib import Path


def main():
    source, target = sys.argv[1:3]
    text = Path(source).read_text()
    start = text.index("\nNETS ")
    segment = re.compile(r"(\n\s*NEW )Metal5( \( (?:\*|-?\d+) (?:\*|-?\d+) \) \( (?:\*|-?\d+) (?:\*|-?\d+) \))")
    match = segment.search(text, start)
    if not match:
        raise SystemExit("no routed Metal5 signal segment in %s" % source)
    text = text[:match.start()] + match.group(1) + "TopMetal1" + match.group(2) + text[match.end():]
    Path(target).write_text(text)
    print("raised %s to TopMetal1" % match.group(0).strip())


if __name__ == "__main__":
    main()
