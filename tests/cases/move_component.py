"""Write a copy of a DEF with one component moved

Usage: move_component.py INPUT_DEF OUTPUT_DEF NAME X_UM Y_UM

The component keeps its master, status and orientation, and its lower-left
corner goes to the given place.
"""

import re
import sys
from pathlib import Path


def main():
    source, target, name = sys.argv[1:4]
    x_um, y_um = (float(value) for value in sys.argv[4:6])
    text = Path(source).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    # Replace the component's placed point
    component = re.compile(r"(^\s*- %s \S+ .*?\+ (?:FIXED|PLACED) )\( -?\d+ -?\d+ \)" % re.escape(name), re.M | re.S)
    text, count = component.subn(r"\1( %d %d )" % (round(x_um * units), round(y_um * units)), text, count=1)
    if count != 1:
        raise SystemExit("no placed component %s in %s" % (name, source))
    Path(target).write_text(text)
    print("moved %s to (%.2f, %.2f) um" % (name, x_um, y_um))


if __name__ == "__main__":
    main()
