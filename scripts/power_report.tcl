# Power of the routed netlist at the typical corner from one run's activity,
# or of an unrouted stage's DEF (POWER_STAGE_DEF) with estimated wires, or
# with POWER_EXTRACT_DEF set, typical parasitics of the routed DEF

# a variant's settings read flow/settings.tcl and add their own
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}

# technology and cells
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef

# own extraction
if {[info exists ::env(POWER_EXTRACT_DEF)]} {
  read_def $::env(POWER_EXTRACT_DEF)
  define_process_corner -ext_model_index 0 TT
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $::env(POWER_EXTRACT_SPEF)
  puts "POWER REPORT DONE"
  exit
}

# typical libraries, the port drivers' RVT buffers among them
foreach lib [string map {_SS_ _TT_} $slow_libs] {
  read_liberty $lib
}
read_liberty $sram_lib

# the routed netlist, or an unrouted stage with its placement
set estimate [info exists ::env(POWER_STAGE_DEF)]
if {$estimate} {
  read_def $::env(POWER_STAGE_DEF)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design tambour_pmd
}
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# parasitics: extracted, or estimated from the placement with the
# platform's wire RC
if {$estimate} {
  source $rc_script
  estimate_parasitics -placement

  # Before the clock tree, the clocks go ideal only now, because
  # estimate_parasitics leaves the nets of ideal clocks without wires.
  if {[info exists ::env(POWER_IDEAL_CLOCKS)]} {
    unset_propagated_clock [all_clocks]
  }
} else {
  read_spef $::env(POWER_SPEF)
}

# With estimates, a driver whose net got no wire estimate is listed here as
# unannotated, the same as one that the SPEF misses.
set out $::env(POWER_OUT)
report_parasitic_annotation -report_unannotated > $out/parasitics.rpt

# activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/activity.rpt

# power by group, and of every instance; the stage DEF holds the taps that
# its netlist leaves out
set cells [get_cells *]
if {$estimate} {
  set left_out [concat $fill_masters [list $tap_master]]
  set cells [lmap cell $cells {
    if {[get_property $cell ref_name] in $left_out} continue
    set cell
  }]
}
report_power -digits 6 > $out/power.rpt
report_power -digits 6 -instances $cells > $out/instances.rpt

puts "POWER REPORT DONE"
