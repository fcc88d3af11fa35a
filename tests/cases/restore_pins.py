"""Write a copy of a DEF with some pins back at an earlier layout's places

Usage: restore_pins.py EARLIER_DEF INPUT_DEF OUTPUT_DEF PATTERN

Every pin of INPUT_DEF whose name matches PATTERN (brackets stand for
themselves) and that the earlier layout also holds takes the earlier
layout's placed point and orientation.
"""

import fnmatch
import re
import sys
from pathlib import Path

PLACE = r"(^    - (\S+) \+ NET .*?)(\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \w+)"


def main():
    earlier, source, target, pattern = sys.argv[1:5]
    pattern = pattern.replace("[", "[[]")

    # Read the earlier places
    text = Path(earlier).read_text()
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    places = {match.group(2): match.group(3) for match in re.finditer(PLACE, pins, re.M | re.S)}

    # Put the matching pins back
    text = Path(source).read_text()
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS")
    restored = []

    def restore(match):
        name = match.group(2)
        if not fnmatch.fnmatchcase(name, pattern) or name not in places:
            return match.group(0)
        restored.append(name)
        status = match.group(3).split()[1]
        return match.group(1) + re.sub(r"(PLACED|FIXED)", status, places[name])

    pins = re.sub(PLACE, restore, text[start:end], flags=re.M | re.S)
    if not restored:
        raise SystemExit("no pin of %s matching %s in %s" % (earlier, sys.argv[4], source))
    Path(target).write_text(text[:start] + pins + text[end:])
    print("put %d pins matching %s back at their places in %s" % (len(restored), sys.argv[4], earlier))


if __name__ == "__main__":
    main()
