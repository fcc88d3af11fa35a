"""Write the design description of the 133 MHz grade.

The grade has the ECO revision's design description with its Verilog taken
from the grade's patched copy of the ECO's RTL, its clock at the grade's
period and the period given to every testbench run. Usage:
design_json.py ECO_JSON GRADE_RTL_DIR PERIOD_NS OUTPUT_JSON
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: design_json.py ECO_JSON GRADE_RTL_DIR PERIOD_NS OUTPUT_JSON")
    eco_path, rtl_dir, period, output_path = sys.argv[1:5]
    with open(eco_path) as handle:
        design = json.load(handle)

    # Take the grade's copy of every RTL file
    files = []
    for path in design["files"]:
        grade_path = os.path.join(rtl_dir, os.path.basename(path))
        if not os.path.isfile(grade_path):
            raise SystemExit("missing %s: make the grade's copy of the RTL first" % grade_path)
        files.append(grade_path)
    design["files"] = files

    # Set the clock and the bench's period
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
