"""Stream the routed DEF out to GDS, with the cells' own layouts as instances."""

import os
import subprocess
import sys

import klayout.db as db


def settings(*names):
    """Values of the flow's settings (a variant's, where FLOW_SETTINGS names
    them), one list for each name."""
    source = os.environ.get("FLOW_SETTINGS", "flow/settings.tcl")
    script = f"source {source}\n" + "".join(
        f"puts [join ${name} \\t]\n" for name in names)
    text = subprocess.run(["tclsh"], input=script, capture_output=True,
                          text=True, check=True).stdout
    return [line.split("\t") for line in text.splitlines()]


def main(def_file, gds_file, top):
    tech_lef, cell_lefs, sram_lef, tech_file, cell_gds, empty_cells = settings(
        "tech_lef", "cell_lefs", "sram_lef", "klayout_tech", "cell_gds",
        "gds_empty_cells")

    # The platform's layer map and LEF/DEF options, with the LEF files named
    # in full: the technology file gives them relative to a folder that a DEF
    # from elsewhere does not have, and vias would then be lost.
    tech = db.Technology()
    tech.load(tech_file[0])
    options = tech.load_layout_options
    options.lefdef_config.lef_files = tech_lef + cell_lefs + sram_lef
    options.lefdef_config.read_lef_with_def = True

    routed = db.Layout()
    routed.read(def_file, options)
    top_cell = routed.cell(top)
    if top_cell is None:
        sys.exit(f"gds: {def_file} holds no cell {top}")

    # The cells that the LEF views made are emptied and filled again from
    # the cells' GDS. The vias that the DEF defines stay as they are.
    for cell in routed.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in cell_gds:
        routed.read(gds)

    # Only the top cell and what it places go to the stream.
    streamed = db.Layout()
    streamed.dbu = routed.dbu
    streamed.create_cell(top).copy_tree(top_cell)

    errors = 0
    for cell in streamed.each_cell():
        if cell.name == top:
            continue
        if cell.is_empty() and cell.name not in empty_cells:
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        if cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            errors += 1
    placed = sum(1 for _ in streamed.cell(top).each_inst())
    print(f"gds: {placed} instances, {streamed.cells() - 1} cells under {top}, "
          f"empty by design: {', '.join(empty_cells)}")
    if errors:
        sys.exit(f"gds: {errors} faults, nothing written")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    streamed.write(gds_file + ".part", save)
    subprocess.run(["mv", gds_file + ".part", gds_file], check=True)
    print(f"gds: wrote {gds_file}")


if __name__ == "__main__":
    main(*sys.argv[1:4])
