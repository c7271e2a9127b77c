# SRAM clock lead over its bank registers, SRAM input setup/hold, SRAM output hold into the pair data register and the SRAM gates' enable checks, at one corner

source scripts/review_lp/corner.tcl

proc arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set at [string first "(core_clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
    error "review: no core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $paths]} { error "review: no $side path for $args" }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set srams [get_cells -hierarchical -filter "ref_name == $sram_master" *]
if {[llength $srams] != 10} { error "review: [llength $srams] SRAMs found" }
puts [format "%-46s %7s %7s %7s %8s %8s %8s %8s %8s %7s" SRAM clk_ps regs_ps lead_ps in_setup in_hold out_hold ena_setup ena_hold clk_slew]
foreach sram $srams {
  set name [get_full_name $sram]
  set pair [string range $name 0 [expr {[string first .u_sram_ $name] - 1}]]
  set side [expr {[string match *u_sram_even* $name] ? "even" : "odd"}]
  set registers [get_pins -quiet "${pair}.row_${side}*/CLK ${pair}.write_${side}*/CLK"]
  if {![llength $registers]} { error "review: no bank registers of $name" }
  set clock [arrival [get_pins $name/clk]]
  set sum 0.0
  foreach pin $registers { set sum [expr {$sum + [arrival $pin]}] }
  set mean [expr {$sum / [llength $registers]}]
  set inputs {}
  foreach pattern {addr_in* wd_in* ce_in we_in} { lappend inputs {*}[get_pins $name/$pattern] }
  set in_setup [lindex [worst max -to $inputs] 0]
  set in_hold [lindex [worst min -to $inputs] 0]
  set out_hold [lindex [worst min -from [get_pins $name/clk] -to [get_pins -hierarchical ${pair}.pair_data*/D]] 0]
  set gate "${pair}.u_sram_${side}_gate.u_icg"
  set ena_setup [lindex [worst max -to [get_pins $gate/ENA]] 0]
  set ena_hold [lindex [worst min -to [get_pins $gate/ENA]] 0]
  set slew [get_property [get_pins $name/clk] slew_max]
  puts [format "%-46s %7.1f %7.1f %7.1f %8.1f %8.1f %8.1f %8.1f %8.1f %7.1f" $name $clock $mean [expr {$mean - $clock}] \
    $in_setup $in_hold $out_hold $ena_setup $ena_hold $slew]
}

# worst SRAM output hold in detail
set all_clk {}
foreach sram $srams { lappend all_clk [get_pins [get_full_name $sram]/clk] }
report_checks -path_delay min -from $all_clk -to [get_pins -hierarchical *pair_data*/D] -format full_clock_expanded -digits 1
report_checks -path_delay min -to [get_pins -hierarchical *u_sram_*_gate.u_icg/ENA] -format full_clock_expanded -digits 1
