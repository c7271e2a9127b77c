#!/usr/bin/env python3
"""Check the hand-off views of a block: each file is there, is not empty and
names the block, and the pins of the LEF and of each Liberty model are the
ports of the routed netlist.

usage: views.py VIEWS_DIR DESIGN
"""
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def gds_has_cell(path, design):
    name = design.encode()
    length = 4 + len(name) + len(name) % 2
    with open(path, "rb") as handle:
        data = handle.read()
    for found in re.finditer(re.escape(b"\x06\x06" + name), data):
        start = found.start()
        if start >= 2 and int.from_bytes(data[start - 2:start], "big") == length:
            return True
    return False


def netlist_ports(text, design):
    header = re.search(r"^module\s+%s\b.*?;(.*?)^endmodule" % re.escape(design), text, re.S | re.M)
    if header is None:
        return None
    ports = set()
    body = header.group(1)
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                         body, re.M):
        for name in (part.strip() for part in names.split(",")):
            if not width:
                ports.add(name)
                continue
            high, low = (int(bound) for bound in re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add("%s[%d]" % (name, bit))
    return ports


def lef_pins(text):
    pins = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if not re.search(r"USE\s+(POWER|GROUND)\b", body):
            pins.add(name)
    return pins


def liberty_pins(text, design):
    cell = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(design), text)
    if cell is None:
        return None
    return set(re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)', text[cell.end():]))


def compare(results, what, pins, ports):
    if pins is None or ports is None:
        results.append((False, "%s: pins could not be read" % what))
        return
    missing = sorted(ports - pins)
    extra = sorted(pins - ports)
    detail = "%d pins" % len(pins)
    if missing:
        detail += ", missing %s" % " ".join(missing[:5])
    if extra:
        detail += ", not ports %s" % " ".join(extra[:5])
    results.append((not missing and not extra, "%s pins equal the netlist's %d ports (%s)" % (what, len(ports), detail)))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, design = sys.argv[1:]
    name = re.escape(design)

    # file and the mark of the block's name in it
    views = {
        "%s.gds" % design: None,
        "%s.lef" % design: r"^MACRO\s+%s\s*$" % name,
        "%s.v" % design: r"^module\s+%s\b" % name,
        "%s.spef" % design: r'^\*DESIGN\s+"%s"' % name,
    }
    for corner in CORNERS:
        views["%s_%s.lib" % (design, corner)] = r'\bcell\s*\(\s*"?%s"?\s*\)' % name
    for mode in MODES:
        views["%s_%s.sdc" % (design, mode)] = r"^current_design\s+%s\s*$" % name

    results = []
    texts = {}
    for view, mark in views.items():
        path = os.path.join(folder, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            results.append((False, "%s is missing or empty" % view))
            continue
        if mark is None:
            found = gds_has_cell(path, design)
        else:
            texts[view] = read_text(path)
            found = re.search(mark, texts[view], re.M) is not None
        results.append((found, "%s names %s" % (view, design)))

    lef = texts.get("%s.lef" % design)
    if lef is not None:
        high = sorted(set(re.findall(r"^\s*LAYER\s+(M8|M9|V7|V8)\b", lef, re.M)))
        results.append((not high, "%s leaves M8 and M9 free%s" % (
            "%s.lef" % design, " (uses %s)" % " ".join(high) if high else "")))

    ports = None
    if "%s.v" % design in texts:
        ports = netlist_ports(texts["%s.v" % design], design)
    if lef is not None:
        compare(results, "%s.lef" % design, lef_pins(lef), ports)
    for corner in CORNERS:
        view = "%s_%s.lib" % (design, corner)
        if view in texts:
            compare(results, view, liberty_pins(texts[view], design), ports)

    for passed, text in results:
        print("%s: %s" % ("PASS" if passed else "FAIL", text))
    failed = sum(1 for passed, _ in results if not passed)
    print("note: %s.spef serves every corner, since the extraction rules hold one process corner" % design)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


sys.exit(main())
