# Shift-mode hold at one corner: worst scan-path (SI) hold, scan_en to flops and to every clock gate's SE, the SRAM gates apart

source scripts/review_lp/corner.tcl
if {$::env(REVIEW_MODE) ne "shift"} { error "review: shift_hold.tcl needs REVIEW_MODE=shift" }

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $paths]} { return [list - - -] }
  set path [lindex $paths 0]
  list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set si [get_pins -hierarchical */SI]
set gates_se [get_pins -hierarchical *u_icg/SE]
set sram_gates_se [get_pins -hierarchical *u_sram_*_gate.u_icg/SE]
set flops_se [get_pins -hierarchical */SE -filter "direction == input"]
set sram_clk [get_pins -hierarchical *u_mem/clk]
puts "SI pins [llength $si], clock gate SE pins [llength $gates_se], SRAM gate SE pins [llength $sram_gates_se]"
foreach {label side args} [list \
    "scan path hold, SI pins" min [list -to $si] \
    "scan path setup, SI pins" max [list -to $si] \
    "scan_en hold, every SE" min [list -from [get_ports scan_en] -to $flops_se] \
    "scan_en setup, every SE" max [list -from [get_ports scan_en] -to $flops_se] \
    "scan_en hold, SRAM gates" min [list -from [get_ports scan_en] -to $sram_gates_se] \
    "scan_en setup, SRAM gates" max [list -from [get_ports scan_en] -to $sram_gates_se] \
    "SRAM inputs hold" min [list -to [get_pins -hierarchical *u_mem/*_in*]] \
    "SRAM outputs hold" min [list -from $sram_clk] \
    "all hold" min {} ] {
  lassign [worst $side {*}$args] slack from to
  puts [format "%-28s %9s  %s -> %s" $label $slack $from $to]
}
report_checks -path_delay min -to $si -format full_clock_expanded -digits 1
