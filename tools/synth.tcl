# Synthesis of tambour_pmd by gatesyn
# Words: netlist, cell report, thread count, constraints, RTL sources (package first)
lassign $argv netlist report threads sdc
set sources [lrange $argv 4 end]
# A variant's settings (FLOW_SETTINGS) read flow/settings.tcl and add their own.
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}

set_thread_count $threads

# libraries, slow corner first
read_liberty {*}$slow_libs
read_liberty $sram_lib
read_lef $tech_lef {*}$cell_lefs $sram_lef
flow_source $rc_script
set_dont_use $synth_dont_use

# Registers keep the names, values and polarity of the RTL, so that the
# equivalence checker and sign-off's structure check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Flops at the ports are placed by the edges and need no port buffers.
set_layout_estimate -no_port_buffers

read_rtl -top tambour_pmd {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay as instantiated, also where an enable is constant.
set_dont_touch [get_cells -hierarchical *.u_icg]

# The reset selects of the reset synchronizers stay one cell each, so that
# case analysis on scan_mode blocks the port's path in functional mode.
set_dont_touch [get_cells -hierarchical *.u_reset_select]

# The inner stages guide the equivalence check and leave the netlist as it is.
# A variant's settings may ask for more effort (synth_effort: medium, high).
set effort [expr {[info exists synth_effort] ? $synth_effort : "medium"}]
synthesize -stages [file join [file dirname $netlist] stages] -effort $effort
report_results
write_netlist $netlist

# cell counts
set total 0
set macros 0
set flops 0
set gates 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set registers [all_registers -cells]
foreach register $registers { set is_register([get_full_name $register]) 1 }
foreach cell [get_cells *] {
  incr total
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match ICG* $master]} {
    incr gates
  } elseif {[info exists is_register([get_full_name $cell])]} {
    incr flops
  }
  if {[string match *$slvt_suffix $master]} { incr slvt }
}
set standard [expr {$total - $macros}]
set logic [expr {$standard - $flops - $gates}]
set out [open $report w]
puts $out [format "%-28s %10s" "figure" "value"]
puts $out [format "%-28s %10d" "all cells" $total]
puts $out [format "%-28s %10d" "standard cells" $standard]
puts $out [format "%-28s %10d" "logic cells" $logic]
puts $out [format "%-28s %10d" "flops" $flops]
puts $out [format "%-28s %10d" "clock gates" $gates]
puts $out [format "%-28s %10d" "macros" $macros]
puts $out [format "%-28s %10.1f" "standard cell area um2" $cell_area]
puts $out [format "%-28s %10.1f" "macro area um2" $macro_area]
puts $out [format "%-28s %10.1f" "SLVT share of cells %" [expr {100.0 * $slvt / $standard}]]
close $out
