#!/usr/bin/env python3
"""Table of the timing of scan_en and of both modes before and after the ECO.

Reads the reports of scripts/scan_en_timing.tcl in a folder, one for each
layout (released, eco), constraints (func, shift, eco_shift) and corner
(SS, TT, FF), named LAYOUT_CONSTRAINTS_CORNER.txt, and writes the table.

Verdict: every report is there and every figure line is read; on the ECO's
layout no endpoint fails setup or hold in any of the three constraint sets
at any corner, and scan_en reaches as many scan enables and test enables as
on the released layout, plus the scan flops that the ECO adds
(--added-flops, for a later ECO on the same layout). The released layout under the ECO's constraints is
shown too: its misses are the reason for the ECO, and are not judged.
"""

import argparse
import os
import re
import sys

LAYOUTS = ["released", "eco"]
MODES = [("func", "functional"), ("shift", "shift as released"), ("eco_shift", "shift, scan_en timed")]
CORNERS = ["SS", "TT", "FF"]
KINDS = ["setup", "hold"]
CLASSES = [("flop_se", "scan enables of flops"), ("gate_te", "test enables of clock gates"), ("other", "other pins")]

SUMMARY = re.compile(r"^figure (\S+) (SS|TT|FF) (setup|hold) worst_ps (\S+) tns_ps (\S+) failing (\d+)$")
SCAN_EN = re.compile(r"^figure (\S+) (SS|TT|FF) scan_en_(setup|hold)_(flop_se|gate_te|other) endpoints (\d+)"
                     r"(?: worst_ps (\S+) failing (\d+) at (\S+))?$")
OTHERS = re.compile(r"^figure (\S+) (SS|TT|FF) (setup|hold)_failing_not_from_scan_en (\d+)$")


def read_report(path, label, corner, problems):
    """Figures of one report: summary, scan_en by class, others."""
    figures = {"summary": {}, "scan_en": {}, "others": {}}
    if not os.path.exists(path):
        problems.append("%s is missing" % path)
        return None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("figure "):
                continue
            match = SUMMARY.match(line)
            if match:
                _, _, kind, worst, tns, failing = match.groups()
                figures["summary"][kind] = (float(worst), float(tns), int(failing))
                continue
            match = SCAN_EN.match(line)
            if match:
                _, _, kind, klass, count, worst, failing, where = match.groups()
                figures["scan_en"][(kind, klass)] = (int(count), None if worst is None else float(worst),
                                                     0 if failing is None else int(failing), where)
                continue
            match = OTHERS.match(line)
            if match:
                figures["others"][match.group(3)] = int(match.group(4))
                continue
            problems.append("%s: line not understood: %s" % (path, line))
            continue
    for kind in KINDS:
        if kind not in figures["summary"]:
            problems.append("%s: no %s summary" % (path, kind))
        if kind not in figures["others"]:
            problems.append("%s: no count of %s misses not from scan_en" % (path, kind))
        for klass, _ in CLASSES:
            if (kind, klass) not in figures["scan_en"]:
                problems.append("%s: no scan_en %s figure for %s" % (path, kind, klass))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--report", required=True)
    parser.add_argument("--added-flops", type=int, default=0,
                        help="scan flops that the ECO's layout adds to the released one")
    options = parser.parse_args()

    problems = []
    data = {}
    for layout in LAYOUTS:
        for mode, _ in MODES:
            for corner in CORNERS:
                path = os.path.join(options.folder, "%s_%s_%s.txt" % (layout, mode, corner))
                data[(layout, mode, corner)] = read_report(path, "%s_%s" % (layout, mode), corner, problems)

    lines = []
    lines.append("Timing of tambour_pmd before (layout of 1.0) and after the scan_en ECO, sign-off's parasitics")
    lines.append("worst slack in ps / failing endpoints; one session for each layout, constraints and corner")
    lines.append("")
    head = "%-24s %-6s" % ("constraints", "check")
    for corner in CORNERS:
        head += " %21s" % ("%s before -> after" % corner)
    lines.append(head)

    def cell(figures, getter):
        if figures is None:
            return "missing"
        value = getter(figures)
        return "missing" if value is None else value

    def summary_text(figures, kind):
        item = figures["summary"].get(kind)
        return None if item is None else "%.1f/%d" % (item[0], item[2])

    for mode, title in MODES:
        for kind in KINDS:
            row = "%-24s %-6s" % (title, kind)
            for corner in CORNERS:
                before = cell(data[("released", mode, corner)], lambda f: summary_text(f, kind))
                after = cell(data[("eco", mode, corner)], lambda f: summary_text(f, kind))
                row += " %21s" % ("%s -> %s" % (before, after))
            lines.append(row)
    lines.append("")
    lines.append("paths from scan_en in shift with scan_en timed: endpoints, worst slack ps / failing")
    for klass, title in CLASSES:
        for kind in KINDS:
            row = "%-24s %-6s" % (title, kind)
            for corner in CORNERS:
                texts = []
                for layout in LAYOUTS:
                    figures = data[(layout, "eco_shift", corner)]
                    item = None if figures is None else figures["scan_en"].get((kind, klass))
                    if item is None:
                        texts.append("missing")
                    elif item[0] == 0:
                        texts.append("none")
                    else:
                        texts.append("%.1f/%d" % (item[1], item[2]))
                row += " %21s" % (" -> ".join(texts))
            lines.append(row)
    counts = []
    for klass, title in CLASSES[:2]:
        figures = data[("eco", "eco_shift", "SS")]
        if figures and ("hold", klass) in figures["scan_en"]:
            counts.append("%d %s" % (figures["scan_en"][("hold", klass)][0], title))
    lines.append("endpoints of scan_en on the ECO's layout: " + ", ".join(counts))
    lines.append("")

    # verdicts
    verdicts = []
    for mode, title in MODES:
        for corner in CORNERS:
            figures = data[("eco", mode, corner)]
            if figures is None:
                continue
            for kind in KINDS:
                item = figures["summary"].get(kind)
                if item is None:
                    continue
                verdicts.append((item[2] == 0, "ECO layout, %s, %s %s: %d failing endpoints, worst %.1f ps"
                                 % (title, corner, kind, item[2], item[0])))
    for corner in CORNERS:
        before = data[("released", "eco_shift", corner)]
        after = data[("eco", "eco_shift", corner)]
        if before is None or after is None:
            continue
        for klass, title in CLASSES[:2]:
            key = ("hold", klass)
            if key in before["scan_en"] and key in after["scan_en"]:
                count_before = before["scan_en"][key][0]
                count_after = after["scan_en"][key][0]
                added = options.added_flops if klass == "flop_se" else 0
                verdicts.append((count_before + added == count_after and count_after > 0,
                                 "scan_en reaches %d %s at %s after the ECO, %d before and %d added"
                                 % (count_after, title, corner, count_before, added)))
    for problem in problems:
        verdicts.append((False, problem))

    for passed, text in verdicts:
        lines.append("%s: %s" % ("PASS" if passed else "FAIL", text))
    for corner in CORNERS:
        before = data[("released", "eco_shift", corner)]
        if before is None or "hold" not in before["summary"]:
            continue
        worst, _, failing = before["summary"]["hold"]
        lines.append("not judged: layout of 1.0 with scan_en timed, %s hold: %d failing endpoints, worst %.1f ps"
                     % (corner, failing, worst))
    failed = sum(1 for passed, _ in verdicts if not passed)
    lines.append("%d passed, %d failed" % (len(verdicts) - failed, failed))

    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if failed == 0 and verdicts else 1


if __name__ == "__main__":
    sys.exit(main())
