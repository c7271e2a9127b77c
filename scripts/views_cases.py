#!/usr/bin/env python3
"""Damaged copies of the hand-off views, one folder a case, each with the
start of the check's FAIL line that it must give.

usage: views_cases.py VIEWS_DIR CASES_DIR DESIGN
"""
import os
import re
import shutil
import sys

SOURCE = None

# Small files are copied, since the checks write beside them; the rest are
# linked unless a case damages them.
COPIED = (".txt", ".log")


def lef_m8_shape(text):
    return text.replace("  OBS\n", "  OBS\n    LAYER M8 ;\n      RECT 10.000 10.000 20.000 20.000 ;\n", 1)


def pin_block(text, name):
    found = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if found is None:
        sys.exit("views_cases: no pin %s" % name)
    return found


def lef_pin_on_wrong_layer(text):
    found = pin_block(text, "rx_valid")
    return text[:found.start()] + re.sub(r"LAYER M\d", "LAYER M5", found.group(0)) + text[found.end():]


def lef_pin_off_edge(text):
    found = pin_block(text, "dec_rd_valid")

    def inward(match):
        values = [float(value) for value in match.group(1).split()]
        return "RECT  %.3f %.3f %.3f %.3f ;" % (values[0] - 1, values[1], values[2] - 1, values[3])

    return text[:found.start()] + re.sub(r"RECT\s+([-\d.\s]+?)\s*;", inward, found.group(0)) + text[found.end():]


def lef_ground_as_signal(text):
    return text.replace("USE GROUND ;", "USE SIGNAL ;", 1)


def lef_strap_missing(text):
    found = pin_block(text, "VDD")
    block = re.sub(r"^\s*RECT[^\n]*\n", "", found.group(0), count=1, flags=re.M)
    return text[:found.start()] + block + text[found.end():]


def lef_obstruction_hole(text):
    layer = text.index("\n    LAYER M5 ;\n")
    rect = re.search(r"^      RECT[^\n]*\n", text[layer:], re.M)
    start = layer + rect.start()
    return text[:start] + text[start + len(rect.group(0)):]


def lef_of_the_tool(text):
    with open(os.path.join(SOURCE, "work", "abstract.lef")) as handle:
        return handle.read()


def lef_cut_short(text):
    return text[:text.index("  PIN dec_rd_valid")] + "  PIN dec_rd_valid\n    DIRECTION INPUT ;\n    PORT\n"


def cell_pin(text, name):
    found = re.search(r'^(\s*)pin\("%s"\) \{\n' % re.escape(name), text, re.M)
    if found is None:
        sys.exit("views_cases: no Liberty pin %s" % name)
    depth = 0
    for position in range(text.index("{", found.start()), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return found.start(), position + 1
    sys.exit("views_cases: pin %s is not closed" % name)


def without_timing(text, name):
    start, end = cell_pin(text, name)
    block = text[start:end]
    kept = []
    position = 0
    for found in re.finditer(r"^\s*timing\(\) \{\n", block, re.M):
        if found.start() < position:
            continue
        kept.append(block[position:found.start()])
        depth = 0
        for index in range(found.end() - 1, len(block)):
            if block[index] == "{":
                depth += 1
            elif block[index] == "}":
                depth -= 1
                if depth == 0:
                    position = index + 1
                    break
    kept.append(block[position:])
    return text[:start] + "".join(kept) + text[end:]


def lib_scan_en_without_ring_arcs(text):
    start, end = cell_pin(text, "scan_en")
    block = text[start:end]
    kept = []
    position = 0
    removed = 0
    for found in re.finditer(r"^\s*timing\(\) \{\n", block, re.M):
        if found.start() < position:
            continue
        depth = 0
        for index in range(found.end() - 2, len(block)):
            if block[index] == "{":
                depth += 1
            elif block[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        group = block[found.start():index + 1]
        if re.search(r'related_pin : "?ring_clk"?;', group):
            kept.append(block[position:found.start()])
            position = index + 1
            removed += 1
    if not removed:
        sys.exit("views_cases: scan_en has no arcs to ring_clk")
    kept.append(block[position:])
    return text[:start] + "".join(kept) + text[end:]


def lib_input_without_arcs(text):
    return without_timing(text, "rx_valid")


def lib_output_without_arcs(text):
    return without_timing(text, "dec_rd_data[5]")


def lib_cut_short(text):
    return text[:len(text) // 2]


def lib_late_setup(text):
    start, end = cell_pin(text, "rx_first")
    block = text[start:end]
    setup = block.index("timing_type : setup_rising;")
    tail = re.sub(r'values\("([^)]*)"\)',
                  lambda match: 'values("%s")' % re.sub(r"-?[\d.]+", lambda value: "%.2f" % (float(value.group(0)) + 1000),
                                                        match.group(1)),
                  block[setup:], count=2)
    return text[:start] + block[:setup] + tail + text[end:]


def log_without_arrival(text):
    return re.sub(r"^SS: \S+ mean register arrival.*\n", "", text, flags=re.M)


def spef_of_another_source(text):
    return text.replace("*PROGRAM", "*PROGRAM \"another extraction\"\n*COMMENT", 1)


# notes.txt names the other extraction than the one the views hold
def notes_misname_parasitics(text):
    if re.search(r"^parasitics: sign-off extraction", text, flags=re.M):
        return re.sub(r"^parasitics: sign-off extraction", "parasitics: layout extraction", text, flags=re.M)
    return re.sub(r"^parasitics: layout extraction", "parasitics: sign-off extraction", text, flags=re.M)


def netlist_changed(text):
    return text + "\n// changed after routing\n"


# name: (file, damage, start of the FAIL line)
TEXT_CASES = {
    "lef_m8_shape": ("{design}.lef", lef_m8_shape, "{design}.lef has nothing on M8 and M9"),
    "lef_pin_on_wrong_layer": ("{design}.lef", lef_pin_on_wrong_layer, "{design}.lef: {west} west pins"),
    "lef_pin_off_edge": ("{design}.lef", lef_pin_off_edge, "{design}.lef: {east} east pins"),
    "lef_ground_as_signal": ("{design}.lef", lef_ground_as_signal, "{design}.lef: VSS is USE SIGNAL"),
    "lef_strap_missing": ("{design}.lef", lef_strap_missing, "{design}.lef: VDD is USE POWER with {straps_left} M7 shapes"),
    "lef_obstruction_hole": ("{design}.lef", lef_obstruction_hole, "{design}.lef: M5 obstruction covers"),
    "lef_cut_short": ("{design}.lef", lef_cut_short, "read-back of {design}.lef did not load"),
    "lef_of_the_tool": ("{design}.lef", lef_of_the_tool, "{design}.lef: M4 obstruction covers 100.00%"),
    "lib_input_without_arcs": ("{design}_SS.lib", lib_input_without_arcs, "{design}_SS.lib: rx_ inputs have"),
    "lib_output_without_arcs": ("{design}_FF.lib", lib_output_without_arcs, "{design}_FF.lib: dec_ outputs have"),
    "lib_scan_en_without_ring_arcs": ("{design}_SS.lib", lib_scan_en_without_ring_arcs,
                                      "{design}_SS.lib: scan_ inputs have"),
    "lib_cut_short": ("{design}_TT.lib", lib_cut_short, "read-back of {design}_TT.lib did not load"),
    "lib_late_setup": ("{design}_SS.lib", lib_late_setup, "port_timing.txt: every class keeps its setup margin at SS"),
    "log_without_arrival": ("logs/SS.log", log_without_arrival, "{design}_SS.lib: mean register arrival"),
    "spef_of_another_source": ("{design}_TT.spef", spef_of_another_source, "SPEF of SS, TT and FF"),
    "notes_misname_parasitics": ("notes.txt", notes_misname_parasitics, "SPEF of SS, TT and FF"),
    "netlist_changed": ("{design}.v", netlist_changed, "{design}.v is the routed netlist"),
}


def gds_case(source, target, design, damage):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    damage(layout, layout.cell(design))
    layout.write(target)


def gds_top_renamed(layout, top):
    top.name = top.name + "_copy"


def gds_cell_emptied(layout, top):
    layout.cell("DFFHQNx1_ASAP7_75t_L").clear()


def gds_instance_missing(layout, top):
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("FILLER"):
            instance.delete()
            return


GDS_CASES = {
    "gds_top_renamed": (gds_top_renamed, "{design}.gds has the top cell {design}"),
    "gds_cell_emptied": (gds_cell_emptied, "{design}.gds: cells without a layout: DFFHQNx1_ASAP7_75t_L"),
    "gds_instance_missing": (gds_instance_missing,
                             "{design}.gds: masters whose instances differ from the routed DEF: FILLER"),
}


def populate(source, target, damaged):
    """The views of source in target, linked or copied, but the damaged one."""
    for folder, _, files in os.walk(source):
        relative = os.path.relpath(folder, source)
        if relative.split(os.sep)[0] == "work":
            continue
        os.makedirs(os.path.join(target, relative), exist_ok=True)
        for name in files:
            path = os.path.normpath(os.path.join(relative, name))
            if path == damaged:
                continue
            if name.endswith(COPIED):
                shutil.copy(os.path.join(folder, name), os.path.join(target, path))
            else:
                os.symlink(os.path.abspath(os.path.join(folder, name)), os.path.join(target, path))


def lef_counts(text):
    """Signal pins on the west and east edges of the intact abstract, and
    VDD's M7 shapes once the strap case has taken one, as the FAIL lines of
    those cases give them."""
    width = float(re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", text, re.M).group(1))
    counts = {"west": 0, "east": 0, "straps": 0}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        body = pin.group(2)
        rects = [[float(value) for value in rect.split()]
                 for rect in re.findall(r"RECT\s+([-\d.\s]+?)\s*;", body)]
        if pin.group(1) == "VDD":
            layer = None
            for line in body.splitlines():
                found = re.match(r"\s*LAYER (\S+) ;", line)
                if found:
                    layer = found.group(1)
                elif layer == "M7" and line.strip().startswith("RECT"):
                    counts["straps"] += 1
        if "USE SIGNAL" not in body and "USE CLOCK" not in body:
            continue
        if any(abs(rect[0]) < 1e-6 for rect in rects):
            counts["west"] += 1
        elif any(abs(rect[2] - width) < 1e-6 for rect in rects):
            counts["east"] += 1
    counts["straps_left"] = counts.pop("straps") - 1
    return counts


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    global SOURCE
    source, cases, design = sys.argv[1:]
    SOURCE = source
    with open(os.path.join(source, "%s.lef" % design), errors="replace") as handle:
        counts = lef_counts(handle.read())
    for name, (view, damage, expected) in TEXT_CASES.items():
        view = view.format(design=design)
        folder = os.path.join(cases, name)
        populate(source, folder, view)
        with open(os.path.join(source, view), errors="replace") as handle:
            text = handle.read()
        damaged = damage(text)
        if damaged == text:
            sys.exit("views_cases: %s left %s as it was" % (name, view))
        with open(os.path.join(folder, view), "w") as handle:
            handle.write(damaged)
        with open(os.path.join(folder, "expected"), "w") as handle:
            handle.write(expected.format(design=design, **counts))
    view = "%s.gds" % design
    for name, (damage, expected) in GDS_CASES.items():
        folder = os.path.join(cases, name)
        populate(source, folder, view)
        gds_case(os.path.join(source, view), os.path.join(folder, view), design, damage)
        with open(os.path.join(folder, "expected"), "w") as handle:
            handle.write(expected.format(design=design))
    print("views_cases: %d damaged copies in %s" % (len(TEXT_CASES) + len(GDS_CASES), cases))


main()
