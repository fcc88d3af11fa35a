"""Truncated copy of a power table"""

import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: truncate_power.py IN OUT")
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.readlines()
    if len(lines) < 3:
        raise SystemExit("%s has too few rows to truncate" % source)

    # Keep the header and the first half of the rows, whole lines only
    kept = lines[:1 + (len(lines) - 1) // 2]
    with open(target, "w") as handle:
        handle.writelines(kept)
    print("wrote %s with %d of %d rows" % (target, len(kept) - 1, len(lines) - 1))


if __name__ == "__main__":
    main()
