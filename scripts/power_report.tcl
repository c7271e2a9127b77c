# Power of the routed netlist at the typical corner from one run's activity,
# or with POWER_EXTRACT_DEF set, typical parasitics of the routed DEF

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

read_verilog $::env(POWER_NETLIST)
link_design tambour_pmd
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# parasitics
read_spef $::env(POWER_SPEF)
set out $::env(POWER_OUT)
report_parasitic_annotation -report_unannotated > $out/parasitics.rpt

# activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/activity.rpt

# power by group, and of every instance
report_power -digits 6 > $out/power.rpt
report_power -digits 6 -instances [get_cells *] > $out/instances.rpt

puts "POWER REPORT DONE"
