"""Write a copy of a DEF whose grid no longer reaches one turned table

Usage: cut_table_supply.py INPUT_DEF OUTPUT_DEF

Every supply via from Metal4 (the SRAM's supply pin layer) inside the lane 0
table's outline is taken out, so that its VDD!, VDDARRAY! and VSS! pins are
joined to nothing, and the floorplan check must fail on the copy.
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.read().split("\n")

    # The table's outline from its placement and the macro's turned size
    text = "\n".join(lines)
    place = re.search(r"- u_lane0\.u_table\.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist .*?\+ (?:FIXED|PLACED) "
                      r"\( (-?\d+) (-?\d+) \) W ", text, re.S)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not place or not units:
        raise SystemExit("no turned lane 0 table or no units in %s" % source)
    scale = int(units.group(1))
    x0, y0 = int(place.group(1)), int(place.group(2))
    x1, y1 = x0 + round(191.34 * scale), y0 + round(784.48 * scale)

    via = re.compile(r"^(\s*)(\+ ROUTED|NEW) (\S+) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) (via4_5\S*)(\s*;?)$")
    output = []
    promote = None
    removed = 0
    in_special = False
    for line in lines:
        if line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        match = via.match(line) if in_special else None
        if match and x0 <= int(match.group(4)) <= x1 and y0 <= int(match.group(5)) <= y1:
            removed += 1
            if match.group(2) == "+ ROUTED":
                promote = match.group(1)
            if match.group(7).strip() == ";":
                output[-1] = output[-1] + " ;"
            continue
        if promote is not None and line.lstrip().startswith("NEW "):
            line = promote + "+ ROUTED " + line.lstrip()[4:]
            promote = None
        output.append(line)
    if not removed:
        raise SystemExit("no supply via found inside the lane 0 table in %s" % source)
    print("took out %d supply vias from Metal4 inside the lane 0 table" % removed)
    with open(target, "w") as handle:
        handle.write("\n".join(output))


if __name__ == "__main__":
    main()
