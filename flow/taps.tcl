# Well taps, in the open rows and in the channels between the SRAMs

source flow/common.tcl
load_stage pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap [[ord::get_db] findMaster $tap_master]

# The stock step cuts the rows around the SRAMs and caps every row piece with
# a tap at both ends, with more taps in a checkerboard between.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Row pieces that the stock step leaves short of taps, as the narrow rows in
# the channels can be, get their own: each site must lie within tap_reach of
# a tap in its row, so that both of its wells are tied.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap} continue
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y $x
}
set reach [expr {round($tap_reach * $dbu)}]
set tap_width [$tap getWidth]
set added 0

proc add_tap {row x} {
  global block tap added
  set box [$row getBBox]
  set step [$row getSpacing]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $step) * $step}]
  set inst [odb::dbInst_create $block $tap TAP_CHANNEL_$added]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
  return $x
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set low [$box xMin]
  set high [expr {[$box xMax] - $tap_width}]
  set xs {}
  if {[dict exists $taps_by_row $y]} {
    foreach x [dict get $taps_by_row $y] {
      if {$x >= $low && $x <= $high} { lappend xs $x }
    }
  }
  set needed $low
  foreach x [lsort -integer $xs] {
    while {$x - $reach > $needed} {
      set needed [expr {[add_tap $row [expr {min($needed + $reach, $high)}]] + $reach}]
    }
    set needed [expr {max($needed, $x + $reach)}]
  }
  while {$needed <= $high} {
    set needed [expr {[add_tap $row [expr {min($needed + $reach, $high)}]] + $reach + 1}]
  }
}
puts "channel taps: $added added"

save_stage taps
