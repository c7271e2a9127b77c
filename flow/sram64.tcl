# Layout settings of tambour_pmd_sram64: those of tambour_pmd (the outline,
# pins and SRAM row of release 1.1), with each bank built from two 256x64
# SRAMs stacked in the place of one 256x128, and spare islands placed with
# the design. Its constraints are the patched copy beside the flow's folder
# (constraints/sram64.patch on top of the shift constraints of release 1.1).

source flow/settings.tcl

# SRAM halves
set sram_master fakeram_256x64
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib
set srams_per_bank 2
# The halves' M4 obstructions are solid and wide M4 needs 72 nm, so the
# halves stand apart: 0.168 um puts the flipped half's pins on M4 tracks.
set sram_seam 0.168
set gds_empty_cells [list $sram_master]

# The signal pins are those of release 1.1, copied from its layout
# (PIN_SOURCE_DEF), so that the derivative takes 1.1's slot in the top.
set pins_from_released 1

# One buffer clocks both halves of a bank (50 fF) from the pair gate, 40 um
# down the channel at the seam. A BUFx6f there left the SRAMs up to 13 ps
# behind their bank registers at SS, where 1.1's lead them by 8 to 21 ps;
# a BUFx12f gives that lead back.
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# scan_en is timed in shift from the first run, so it meets the scan muxes
# as logic and gets a port buffer.
set port_logic_pins {SI SE}

# The shift constraints time scan_en: the patched copy of the constraints
# beside the flow's folder.
if {[info exists ::env(FLOW_DIR)]} {
  set shift_sdc [file join [file dirname $::env(FLOW_DIR)] constraints shift.sdc]
}

# Spare islands go in after the scan chains are stitched and before the
# tree: the grid of release 1.6 over the logic strip, and two islands in
# each channel between the SRAMs of a pair.
set spare_islands 1
set spare_channel_islands 2
set spare_island_width 3.0

# plan figures that the floorplan check holds the layout to: those of 1.1,
# with the outline's area as the die area goal
set plan_die_area 36725.5
