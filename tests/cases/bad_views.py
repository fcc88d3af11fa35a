"""Hand-off views with one arc scaled and one pin moved."""

import re
import sys

lib_in, lib_out, lef_in, lef_out = sys.argv[1:5]

# Lengthen every entry of evt0_valid's setup arc by 20%
with open(lib_in) as stream:
    text = stream.read()
pin = text.index('pin("evt0_valid")')
start = text.index("timing_type : setup_rising;", pin)
end = min(at for at in (text.find("timing()", start), text.find("pin(", start)) if at >= 0)
arc, count = re.subn(r"-?\d+\.\d+", lambda number: f"{float(number[0]) * 1.2:.5f}", text[start:end])
with open(lib_out, "w") as stream:
    stream.write(text[:start] + arc + text[end:])
print(f"Scaled {count} entries of evt0_valid's setup arc by 1.2 into {lib_out}")

# Move rdo_valid from the east edge to the west edge at the same height
with open(lef_in) as stream:
    text = stream.read()
width = float(re.search(r"^\s*SIZE\s+(\S+)\s+BY", text, re.M)[1])
start = text.index("PIN rdo_valid")
end = text.index("END rdo_valid", start)


def to_west(rect):
    x0, y0, x1, y1 = (float(word) for word in rect[1].split())
    if x1 != width:
        sys.exit(f"rdo_valid's shape {rect[1]} is not on the east edge")
    return f"RECT  0 {y0:g} {x1 - x0:g} {y1:g} ;"


pin, count = re.subn(r"RECT\s+([-\d. ]+?)\s*;", to_west, text[start:end])
with open(lef_out, "w") as stream:
    stream.write(text[:start] + pin + text[end:])
print(f"Moved {count} shapes of rdo_valid to the west edge into {lef_out}")
