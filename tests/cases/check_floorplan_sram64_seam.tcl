# Settings of tambour_pmd_sram64 with the halves of a bank abutting, which
# the floorplan check must refuse on the derivative's layout
source flow/sram64.tcl
set sram_seam 0.0
