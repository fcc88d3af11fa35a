"""Write the design description of a configuration with the ECO's function.

The 133 MHz grade and the lower-power revision have the ECO revision's design
description with its Verilog taken from their own copy of the RTL. The grade
also sets its clock to its period and gives that period to every testbench
run. Usage:
design_json.py ECO_JSON RTL_DIR [PERIOD_NS] OUTPUT_JSON
"""

import json
import os
import sys


def main():
    if len(sys.argv) == 5:
        eco_path, rtl_dir, period, output_path = sys.argv[1:5]
    elif len(sys.argv) == 4:
        eco_path, rtl_dir, output_path = sys.argv[1:4]
        period = None
    else:
        raise SystemExit("usage: design_json.py ECO_JSON RTL_DIR [PERIOD_NS] OUTPUT_JSON")
    with open(eco_path) as handle:
        design = json.load(handle)

    # Take the configuration's copy of every RTL file
    files = []
    for path in design["files"]:
        rtl_path = os.path.join(rtl_dir, os.path.basename(path))
        if not os.path.isfile(rtl_path):
            raise SystemExit("missing %s: make the configuration's copy of the RTL first" % rtl_path)
        files.append(rtl_path)
    design["files"] = files

    # Set the clock and the bench's period
    if period is not None:
        if len(design["clocks"]) != 1 or design["clocks"][0]["port"] != "clk":
            raise SystemExit("%s: expected the single clock clk" % eco_path)
        design["clocks"][0]["period_ns"] = float(period)
        design["clocks"][0]["target_ns"] = float(period)
        design["bench"]["plusargs"] = [args + " +period_ns=" + period for args in design["bench"]["plusargs"]]

    with open(output_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
