# Layout settings of tambour_pmd_fast, the speed grade at 1228.8 MHz: those
# of tambour_pmd (the outline, pins and abstract of release 1.1), with the
# settings that the speed-grade section of the specification derives.
# Its constraints are the patched copy beside the flow's folder
# (constraints/fast.patch on top of the shift constraints of release 1.1).

source flow/settings.tcl

# synthesis at the new clock
set synth_effort high

# scan_en is timed in shift from the first run, so it meets the scan muxes
# as logic and gets a port buffer.
set port_logic_pins {SI SE}

# The shift constraints time scan_en: the patched copy of the constraints
# beside the flow's folder.
if {[info exists ::env(FLOW_DIR)]} {
  set shift_sdc [file join [file dirname $::env(FLOW_DIR)] constraints shift.sdc]
}

# plan figures that the floorplan check holds the layout to: those of 1.1,
# with the outline's area as the die area goal
set plan_die_area 36725.5
