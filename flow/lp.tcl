# Layout settings of tambour_pmd_lp: the function of release 1.5 (the RTL
# with eco/status_wait.patch) in the outline and pins of release 1.1, with
# its spare islands placed with the design and its standard-cell power
# recovered. Its constraints are 1.1's copy beside the flow's folder.

source flow/settings.tcl

# The signal pins are those of release 1.1, copied from its layout
# (PIN_SOURCE_DEF), so that the derivative takes 1.1's slot in the top.
set pins_from_released 1

# scan_en is timed in shift from the first run, so it meets the scan muxes
# as logic and gets a port buffer.
set port_logic_pins {SI SE}

if {[info exists ::env(FLOW_DIR)]} {
  set shift_sdc [file join [file dirname $::env(FLOW_DIR)] constraints shift.sdc]
}

# spare islands, as in the 256x64 derivative
set spare_islands 1
set spare_channel_islands 2
set spare_island_width 3.0

# plan figures of 1.1
set plan_die_area 36725.5

# Power recovery (specification, Low-power derivative)

# Hold is padded with the kit's delay cells, each of which does the work of
# two to three BUFx2 at FF. 1.6 strung up to eight BUFx2 on a port's path.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Each SRAM has a clock gate of its own (rtl/lp/tambour_bank_pair.sv). Its
# clock pin comes off the tree and goes back on the pair's unit gate output,
# and it drives the SRAM pin alone. An ICGx2 there gave the pin a 158 ps
# edge and left the SRAM 26 ps behind its bank registers at SS.
set sram_gates 1
set sram_gate_master ICGx8DC_ASAP7_75t_L
