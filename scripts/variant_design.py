#!/usr/bin/env python3
"""Design description of a variant that runs core_clk at another period.

Reads the project's design.json and the variant's functional constraints
(the patched copy that make writes), and writes the variant's design file
for sign-off: the same RTL, bench and everything else, with core_clk's
period and target taken from the constraints' create_clock line, the
variant's settings as the flow's configuration and its constraints as the
flow's SDC. A variant with an RTL copy of its own (--rtl-dir) takes each
file under rtl/ from that copy, and one with other SRAMs names them
(--macro). make writes it under the variant's build folder; it is not
committed.

Usage: variant_design.py DESIGN_JSON FUNC_SDC SETTINGS OUT_JSON [--rtl-dir DIR] [--macro NAME]
"""
import json
import os
import re
import sys


def core_period_ps(sdc_path):
    pattern = re.compile(r"^\s*create_clock\s+-name\s+core_clk\s+-period\s+([0-9.]+)\s")
    periods = []
    with open(sdc_path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                periods.append(float(match.group(1)))
    if len(periods) != 1:
        raise SystemExit("variant_design: %s has %d create_clock lines for core_clk, not 1" % (sdc_path, len(periods)))
    return periods[0]


def main():
    arguments = sys.argv[1:]
    options = {}
    while len(arguments) > 4 and arguments[-2] in ("--rtl-dir", "--macro"):
        options[arguments[-2]] = arguments[-1]
        arguments = arguments[:-2]
    if len(arguments) != 4:
        raise SystemExit(__doc__)
    design_path, sdc_path, settings, out_path = arguments
    with open(design_path) as file:
        design = json.load(file)
    period_ns = round(core_period_ps(sdc_path) / 1000.0, 6)
    found = 0
    for clock in design["clocks"]:
        if clock["port"] == "core_clk":
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns
            found += 1
    if found != 1:
        raise SystemExit("variant_design: %s has %d core_clk entries, not 1" % (design_path, found))
    design["flow"]["config"] = settings
    if "--rtl-dir" in options:
        rtl_dir = options["--rtl-dir"]
        files = []
        for path in design["files"]:
            if not path.startswith("rtl/"):
                raise SystemExit("variant_design: %s is not under rtl/" % path)
            copied = os.path.join(rtl_dir, path[len("rtl/"):])
            if not os.path.isfile(copied):
                raise SystemExit("variant_design: the copy has no %s" % copied)
            files.append(copied)
        design["files"] = files
    if "--macro" in options:
        design["macros"] = [options["--macro"]]
    design["flow"]["sdc"] = [sdc_path]
    with open(out_path + ".part", "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    os.replace(out_path + ".part", out_path)
    print("%s: core_clk %.4f ns from %s" % (out_path, period_ns, sdc_path))


if __name__ == "__main__":
    main()
