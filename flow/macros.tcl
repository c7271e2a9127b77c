# SRAM row along the south edge, in five facing pairs

source flow/common.tcl
load_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# The bank number comes from the instance name: in pair P the SRAM named
# bank[B] with B under 2, even (B = 0) or odd (B = 1) is bank 2P+B, and
# bank[B] otherwise, or a single index, is bank B.
proc bank_of {name} {
  set name [string map {\\ {}} $name]
  set pair ""
  regexp {pair\[([0-9]+)\]} $name -> pair
  if {[regexp {bank\[([0-9]+)\]} $name -> bank]} {
    return [expr {$bank < 2 && $pair ne "" ? 2 * $pair + $bank : $bank}]
  }
  if {$pair ne "" && [regexp {(even|odd)} $name -> side]} {
    return [expr {2 * $pair + ($side eq "odd")}]
  }
  set indexes [regexp -all -inline {\[([0-9]+)\]} $name]
  if {[llength $indexes] == 2} { return [lindex $indexes 1] }
  return ""
}

# A bank of two SRAMs (srams_per_bank 2) has a low half with bits 0 to 63
# and a high half, named u_mem_low and u_mem_high.
set per_bank [expr {[info exists srams_per_bank] ? $srams_per_bank : 1}]
set srams {}
set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set bank [bank_of [$inst getName]]
  if {$bank eq ""} { set bank $found }
  lappend srams [list $bank $found $inst]
  incr found
}
if {[llength $srams] != 10 * $per_bank} {
  error "expected [expr {10 * $per_bank}] instances of $sram_master, found [llength $srams]"
}
if {$per_bank > 1} {
  source flow/macros_stacked.tcl
} else {
  if {[lsort -integer [lmap entry $srams { lindex $entry 0 }]] ne {0 1 2 3 4 5 6 7 8 9}} {
    puts "Warning: bank numbers not found in the SRAM names, taking them in the order found"
    set srams [lmap entry $srams { lreplace $entry 0 0 [lindex $entry 1] }]
  }
  set srams [lsort -integer -index 0 [lsort -integer -index 1 $srams]]

  # Pins of the SRAM lie on its west edge, so the west SRAM of each pair is
  # mirrored and both pin edges face the channel between them. The backs of
  # neighbouring pairs abut. The channel takes what the core width leaves,
  # within its range.
  set sram_width [expr {double([[[lindex $srams 0 2] getMaster] getWidth]) / $dbu}]
  lassign $sram_channel_range least_channel widest_channel
  set channel [expr {min($widest_channel, floor(($core_width - 10 * $sram_width) / 5 * 1000) / 1000)}]
  if {$channel < $least_channel} {
    error [format "core width %.2f um leaves %.2f um channels between the SRAMs, under %.1f um" $core_width $channel $least_channel]
  }
  set pair_width [expr {2 * $sram_width + $channel}]
  puts [format "SRAM row: channels of %.3f um, row of %.3f um in a core %.3f um wide" $channel [expr {5 * $pair_width}] $core_width]

  foreach entry $srams {
    set position [lsearch -exact $srams $entry]
    set pair [expr {$position / 2}]
    set x [expr {$core_x + $pair * $pair_width}]
    if {$position % 2} {
      set x [expr {$x + $sram_width + $channel}]
      set orientation R0
    } else {
      set orientation MY
    }
    set inst [lindex $entry 2]
    place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  bank %d %-50s %s at %.3f %.3f" [lindex $entry 0] [$inst getName] $orientation \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }

}

save_stage macros
