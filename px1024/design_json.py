#!/usr/bin/env python3
# Design description of the 1024-pixel derivative

import argparse
import json
import os
import sys

TABLE_MACROS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist")

# Tests of the derivative's bench appended to a run of the lower-power revision
PX_TESTS = {"+test=axi": "px1024_table", "+test=reset_ctrl": "px1024_sweep"}


def copied(paths, folder, description):
    files = []
    for path in paths:
        copy = os.path.join(folder, os.path.basename(path))
        if not os.path.isfile(copy):
            raise SystemExit("%s: missing %s, make the derivative's copy first" % (description, copy))
        files.append(copy)
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the 1024-pixel derivative's design.json from the "
                                                 "lower-power revision's.")
    parser.add_argument("lp_json")
    parser.add_argument("rtl_dir")
    parser.add_argument("tb_dir")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.lp_json) as handle:
        design = json.load(handle)
    design["files"] = copied(design["files"], arguments.rtl_dir, arguments.lp_json)
    design["bench"]["files"] = copied(design["bench"]["files"], arguments.tb_dir, arguments.lp_json)

    # Append each new test to the +test= list of its run
    plusargs = []
    for args in design["bench"]["plusargs"]:
        words = args.split()
        for run, test in PX_TESTS.items():
            if run in words:
                words[words.index(run)] = run + "," + test
        plusargs.append(" ".join(words))
    for run, test in PX_TESTS.items():
        if not any(run + "," + test in args.split() for args in plusargs):
            raise SystemExit("%s: no run %s to take the test %s" % (arguments.lp_json, run, test))
    design["bench"]["plusargs"] = plusargs

    # Name the 1024x64 pixel table
    old_macro, new_macro = TABLE_MACROS
    if old_macro not in design["macros"]:
        raise SystemExit("%s: no %s among the macros" % (arguments.lp_json, old_macro))
    design["macros"] = [new_macro if macro == old_macro else macro for macro in design["macros"]]

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("wrote %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
