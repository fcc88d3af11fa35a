"""Supply and macro comparison of two layouts

Usage: check_supply.py START_DEF FINAL_DEF

Compares the supply nets' wires and vias and the macros' places and
orientations of two DEF files, and fails on any difference. The sign-off
command's frozen table has no keep for these, so this check holds the power
grid and the SRAMs of an ECO to the layout it started from.
"""

import collections
import re
import sys


def read_sections(path):
    """Give the supply nets' shapes and the macros' places of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    special = re.search(r"^SPECIALNETS (\d+) ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not special or not components:
        raise SystemExit("FAIL %s: a DEF section is missing (UNITS, SPECIALNETS or COMPONENTS)" % path)

    # Split each supply net into its wire and via statements
    nets = {}
    for statement in special.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise SystemExit("FAIL %s: unparsed line in SPECIALNETS: %s" % (path, " ".join(words[:8])))
        name = words[1]
        shapes = collections.Counter()
        body = " ".join(words[2:])
        pieces = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\b|\bNEW\b", body)
        shapes["connections " + pieces[0].strip()] += 1
        for piece in pieces[1:]:
            shapes[piece.strip()] += 1
        nets[name] = shapes
    if int(special.group(1)) != len(nets):
        raise SystemExit("FAIL %s: SPECIALNETS gives %s nets, %d read" % (path, special.group(1), len(nets)))

    # Read the place and orientation of every macro
    macros = {}
    for statement in components.group(2).split(";"):
        words = statement.split()
        if len(words) < 3:
            continue
        if words[2].startswith("RM_IHPSG13_"):
            place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not place:
                raise SystemExit("FAIL %s: macro %s has no place" % (path, words[1]))
            macros[words[1]] = (words[2],) + place.groups()
    return nets, macros


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    start_path, final_path = sys.argv[1:3]
    print("supply check: %s against %s" % (final_path, start_path))
    start_nets, start_macros = read_sections(start_path)
    final_nets, final_macros = read_sections(final_path)
    failures = 0

    # Compare the supply nets shape by shape
    for name in sorted(set(start_nets) | set(final_nets)):
        if name not in final_nets or name not in start_nets:
            print("FAIL supply net %s is in one layout only" % name)
            failures += 1
            continue
        lost = start_nets[name] - final_nets[name]
        added = final_nets[name] - start_nets[name]
        shapes = sum(start_nets[name].values())
        if lost or added:
            print("FAIL supply net %s: %d of %d shapes changed, %d added" % (
                name, sum(lost.values()), shapes, sum(added.values())))
            for shape in list(lost)[:3]:
                print("  was: %s" % shape)
            for shape in list(added)[:3]:
                print("  now: %s" % shape)
            failures += 1
        else:
            print("pass supply net %s: %d wires and vias unchanged" % (name, shapes))

    # Compare the macros
    if not start_macros:
        print("FAIL no macro found in %s" % start_path)
        failures += 1
    for name in sorted(set(start_macros) | set(final_macros)):
        if start_macros.get(name) != final_macros.get(name):
            print("FAIL macro %s: %s, was %s" % (name, final_macros.get(name), start_macros.get(name)))
            failures += 1
    if start_macros and all(start_macros.get(name) == final_macros.get(name)
                            for name in set(start_macros) | set(final_macros)):
        print("pass %d macros in their places and orientations" % len(start_macros))

    if failures:
        print("supply check FAILED: %d differences" % failures)
        sys.exit(1)
    print("supply check passed")


if __name__ == "__main__":
    main()
