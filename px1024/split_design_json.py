"""Design description for the derivative's power split.

Usage: split_design_json.py PX_JSON ECO_JSON OUTPUT_JSON
"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: split_design_json.py PX_JSON ECO_JSON OUTPUT_JSON")
    px_path, eco_path, output_path = sys.argv[1:4]
    with open(px_path) as handle:
        design = json.load(handle)
    with open(eco_path) as handle:
        eco = json.load(handle)

    # Take the ECO's bench with its workload run alone
    bench = dict(eco["bench"])
    workload = [args for args in bench["plusargs"] if args.split()[0] == "+test=workload"]
    if len(workload) != 1:
        raise SystemExit("%s: expected one workload run in the bench, found %d" % (eco_path, len(workload)))
    bench["plusargs"] = workload
    design["bench"] = bench

    with open(output_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("wrote %s: %s with the bench of %s, workload run only" % (output_path, px_path, eco_path))


if __name__ == "__main__":
    main()
