"""Write the design description of the ECO revision.

The ECO revision has the base's design description with three changes: its
Verilog is the patched copy of rtl/ that make writes under build/eco/rtl, its
bench files are the patched copy of tb/ under build/eco/tb, and every
testbench run takes +eco, which makes the bench expect the ECO's arbitration
rule. The ECO's own test shares the conflicts run, because sign-off allows
twelve runs and the base has twelve. Usage:
design_json.py BASE_JSON ECO_RTL_DIR ECO_TB_DIR OUTPUT_JSON
"""

import json
import os
import sys

# Tests of the ECO bench appended to a base run
ECO_TESTS = {"+test=conflicts": "eco_arbitration"}


def copied(paths, folder, tree, base_path):
    files = []
    for path in paths:
        if not path.startswith(folder + "/"):
            raise SystemExit("%s: %s is not under %s/" % (base_path, path, folder))
        eco_path = os.path.join(tree, os.path.basename(path))
        if not os.path.isfile(eco_path):
            raise SystemExit("missing %s: make the ECO's copy of %s/ first" % (eco_path, folder))
        files.append(eco_path)
    return files


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: design_json.py BASE_JSON ECO_RTL_DIR ECO_TB_DIR OUTPUT_JSON")
    base_path, rtl_dir, tb_dir, output_path = sys.argv[1:5]
    with open(base_path) as handle:
        design = json.load(handle)
    design["files"] = copied(design["files"], "rtl", rtl_dir, base_path)
    design["bench"]["files"] = copied(design["bench"]["files"], "tb", tb_dir, base_path)

    # Append the ECO's tests to their runs, then +eco to every run
    plusargs = list(design["bench"]["plusargs"])
    for run, test in ECO_TESTS.items():
        if run not in plusargs:
            raise SystemExit("%s: no run %s to take the test %s" % (base_path, run, test))
        plusargs[plusargs.index(run)] = run + "," + test
    design["bench"]["plusargs"] = [args + " +eco" for args in plusargs]

    with open(output_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
