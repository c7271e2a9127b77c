# Mapping of the status fix's cones onto the gates of the spare islands, by gatesyn
# Words: netlist, cone module
lassign $argv netlist cones
source flow/settings.tcl
source eco/spare_settings.tcl

read_liberty {*}$slow_libs

# every cell but the islands' gates is barred
set masters {}
foreach {kind master count group} $spare_island_cells {
  if {![regexp {^SDF} $master]} { lappend masters $master }
}
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_property $cell name]
  if {$name ni $masters} { lappend barred $name }
}
set_dont_use $barred

read_rtl -top status_cones $cones
synthesize -effort high
report_results
write_netlist $netlist
