"""Write the design description of the ECO revision.

The ECO revision has the base's design description with two changes: its
Verilog is the patched copy of rtl/ that make writes under build/eco/rtl, and
every testbench run takes +eco, which makes the bench expect the ECO's
arbitration rule. Usage: design_json.py BASE_JSON ECO_RTL_DIR OUTPUT_JSON
"""

import json
import os
import sys


def main():
    base_path, rtl_dir, output_path = sys.argv[1:4]
    with open(base_path) as handle:
        design = json.load(handle)
    files = []
    for path in design["files"]:
        if not path.startswith("rtl/"):
            raise SystemExit("%s: %s is not under rtl/" % (base_path, path))
        eco_path = os.path.join(rtl_dir, os.path.basename(path))
        if not os.path.isfile(eco_path):
            raise SystemExit("missing %s: make the ECO's RTL first" % eco_path)
        files.append(eco_path)
    design["files"] = files
    design["bench"]["plusargs"] = [args + " +eco" for args in design["bench"]["plusargs"]]
    with open(output_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
