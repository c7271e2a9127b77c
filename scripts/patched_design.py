#!/usr/bin/env python3
"""Design description of a patched copy of the RTL.

Reads the project's design.json and writes the same description with each
file under rtl/ taken from RTL_DIR, where make keeps the copy with an ECO's
patch applied. The bench and everything else stay as they are. make writes
it under the build folder; it is not committed.

Usage: patched_design.py DESIGN_JSON RTL_DIR OUT_JSON
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__.strip().splitlines()[-1])
    design_path, rtl_dir, out_path = sys.argv[1:]
    with open(design_path) as file:
        design = json.load(file)
    files = []
    for path in design["files"]:
        if not path.startswith("rtl/"):
            raise SystemExit("patched_design: %s is not under rtl/" % path)
        copied = os.path.join(rtl_dir, path[len("rtl/"):])
        if not os.path.isfile(copied):
            raise SystemExit("patched_design: the copy has no %s" % copied)
        files.append(copied)
    design["files"] = files
    with open(out_path + ".part", "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    os.replace(out_path + ".part", out_path)


if __name__ == "__main__":
    main()
