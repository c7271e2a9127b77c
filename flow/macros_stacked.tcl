# SRAM row of banks built from two SRAMs, sourced by flow/macros.tcl
#
# Each bank stands where one 256x128 SRAM stands in tambour_pmd: the low
# half on the south edge of the core and the high half on top of it, so the
# pair of 42 um halves takes the 84 um of the single macro. The high half is
# flipped north to south, so the two halves' address, enable, write and clock
# pins meet at the seam and the high half's read data lies nearest the logic.
# The seam between the halves comes from the settings (sram_seam).

set halves {}
foreach entry $srams {
  lassign $entry bank found inst
  set name [$inst getName]
  if {[string match *u_mem_low* $name]} {
    set half 0
  } elseif {[string match *u_mem_high* $name]} {
    set half 1
  } else {
    error "$name is neither u_mem_low nor u_mem_high"
  }
  lappend halves [list $bank $half $inst]
}
set halves [lsort -integer -index 0 [lsort -integer -index 1 $halves]]
set banks [lsort -integer -unique [lmap entry $halves { lindex $entry 0 }]]
if {$banks ne {0 1 2 3 4 5 6 7 8 9}} {
  error "bank numbers of the SRAM halves are $banks, not 0 to 9"
}

set sram_width [expr {double([[[lindex $halves 0 2] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $halves 0 2] getMaster] getHeight]) / $dbu}]
lassign $sram_channel_range least_channel widest_channel
set channel [expr {min($widest_channel, floor(($core_width - 10 * $sram_width) / 5 * 1000) / 1000)}]
if {$channel < $least_channel} {
  error [format "core width %.2f um leaves %.2f um channels between the SRAMs, under %.1f um" $core_width $channel $least_channel]
}
set pair_width [expr {2 * $sram_width + $channel}]
puts [format "SRAM row: channels of %.3f um, row of %.3f um in a core %.3f um wide, %d halves a bank" \
  $channel [expr {5 * $pair_width}] $core_width $per_bank]

# orientation by pair side (west member mirrored) and half
set orientations {0 {MY R180} 1 {R0 MX}}
foreach entry $halves {
  lassign $entry bank half inst
  set pair [expr {$bank / 2}]
  set x [expr {$core_x + $pair * $pair_width}]
  if {$bank % 2} {
    set x [expr {$x + $sram_width + $channel}]
  }
  set y [expr {$core_y + $half * ($sram_height + $sram_seam)}]
  set orientation [lindex [dict get $orientations [expr {$bank % 2}]] $half]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  bank %d half %d %-52s %-4s at %.3f %.3f" $bank $half [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
