# Spare islands placed with the design, sourced by flow/detail_place.tcl
# when the settings ask for them (spare_islands)
#
# The mix and the strip grid are those of eco/spare_settings.tcl, and each
# channel between the SRAMs of a pair gets spare_channel_islands more. The
# chains are already stitched, so the spare flops stay out of them, and
# their clocks are tied low, so the tree never sees them. Each cell is put
# in free sites near its island's centre and fixed, and the logic is
# legalized around it. The tie nets are routed with the design.

source eco/spare_settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($sram_halo * $dbu)}]

# the SRAM row and its channels
set srams {}
set row_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams [$inst getBBox]
  set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
}
set edges {}
foreach box $srams { lappend edges [list [$box xMin] [$box xMax]] }
set edges [lsort -integer -unique -index 0 $edges]
set channels {}
set previous ""
foreach edge $edges {
  if {$previous ne "" && [lindex $edge 0] - [lindex $previous 1] > 2 * $halo} {
    lappend channels [list [expr {[lindex $previous 1] + $halo}] [expr {[lindex $edge 0] - $halo}]]
  }
  set previous $edge
}

# island centres: the strip grid, then the channels from west to east
set strip_bottom [expr {$row_top + $halo}]
set centres {}
for {set row 0} {$row < $spare_island_rows} {incr row} {
  for {set column 0} {$column < $spare_island_columns} {incr column} {
    lappend centres [list strip \
      [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $spare_island_columns)}] \
      [expr {$strip_bottom + round(($row + 0.5) * ([$core yMax] - $strip_bottom) / $spare_island_rows)}]]
  }
}
foreach channel $channels {
  lassign $channel left right
  for {set index 0} {$index < $spare_channel_islands} {incr index} {
    lappend centres [list channel [expr {($left + $right) / 2}] \
      [expr {[$core yMin] + round(($index + 0.5) * ($row_top - [$core yMin]) / $spare_channel_islands)}]]
  }
}

# Free intervals are kept for each row piece. Fixed cells (taps, port
# buffers) take theirs out, and so does each spare placed.
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend pieces [list $row [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getSpacing]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc overlaps {y low high} {
  if {![dict exists $::taken $y]} { return "" }
  foreach span [dict get $::taken $y] {
    lassign $span left right
    if {$low < $right && $high > $left} { return $right }
  }
  return ""
}

# The row pieces nearest the centre, row by row outward, that contain it
proc pieces_near {x y} {
  set near {}
  foreach piece $::pieces {
    lassign $piece row bottom top left right
    if {$x < $left || $x > $right} continue
    lappend near [list [expr {abs(($bottom + $top) / 2 - $y)}] $piece]
  }
  lmap entry [lsort -integer -index 0 $near] { lindex $entry 1 }
}

set width_limit [expr {round($spare_island_width * $dbu)}]
set new_cells {}
set tie_nets {}
set island_rows {}
set island 0
foreach centre $centres {
  lassign $centre place centre_x centre_y
  set name [format "spare_%02d" $island]

  # cells of the island in order: tie cells, then the mix
  set queue {}
  foreach group $spare_tie_groups {
    lappend queue [list tie $spare_tie_master $group ${name}_tie_$group 0]
  }
  foreach {kind master count group} $spare_island_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend queue [list $kind $master $group ${name}_${kind}_$index $index]
    }
  }

  set placed {}
  foreach piece [pieces_near $centre_x $centre_y] {
    if {![llength $queue]} break
    lassign $piece row bottom top left right step
    set start [expr {$left + (($centre_x - $width_limit / 2 - $left) / $step) * $step}]
    set start [expr {max($start, $left)}]
    set limit [expr {min($start + $width_limit, $right)}]
    set x $start
    while {[llength $queue]} {
      lassign [lindex $queue 0] kind master_name group inst_name index
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "spare islands: no master $master_name" }
      set width [$master getWidth]
      if {$x + $width > $limit} break
      set blocked [overlaps $bottom $x [expr {$x + $width}]]
      if {$blocked ne ""} {
        set x [expr {$left + (($blocked - $left + $step - 1) / $step) * $step}]
        continue
      }
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $bottom
      $inst setPlacementStatus FIRM
      dict lappend taken $bottom [list $x [expr {$x + $width}]]
      lappend new_cells $inst
      lappend placed [list $kind $group $inst $index]
      set x [expr {$x + $width}]
      set queue [lrange $queue 1 end]
    }
  }
  if {[llength $queue]} { error "spare islands: $name at [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] has no room for [llength $queue] cells" }

  # tie nets, each input of the mix on its group's net
  set ties [dict create]
  foreach entry $placed {
    lassign $entry kind group inst index
    if {$kind ne "tie"} continue
    set net [odb::dbNet_create $block ${name}_low_$group]
    [$inst findITerm L] connect $net
    dict set ties $group [list $net 0]
    lappend tie_nets $net
  }
  set counts [dict create]
  foreach entry $placed {
    lassign $entry kind group inst index
    if {$kind eq "tie"} continue
    lassign [dict get $ties $group] net fanout
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm connect $net
      incr fanout
    }
    if {$fanout > $spare_tie_fanout} { error "spare islands: $name tie net of $group drives $fanout inputs" }
    dict set ties $group [list $net $fanout]
    lappend island_rows [list $name $kind $index [$inst getName] [[$inst getMaster] getName] [$net getName] $place]
  }
  incr island
}
global_connect

# The repairs leave the spares and their tie nets as they are.
foreach inst $new_cells { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

# the spare list, for a later metal-only change: the columns of release
# 1.6's list, and where the island stands
set list_out [open $flow_dir/spare_cells.tsv.part w]
puts $list_out [join {island kind index instance master tie_net x_um y_um place} \t]
foreach row $island_rows {
  set box [[$block findInst [lindex $row 3]] getBBox]
  puts $list_out [join [concat [lrange $row 0 5] [list \
    [format %.3f [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]] \
    [format %.3f [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] [lindex $row 6]]] \t]
}
close $list_out
file rename -force $flow_dir/spare_cells.tsv.part $flow_dir/spare_cells.tsv

set spare_area 0.0
foreach inst $new_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set out [open $flow_dir/reports/spare_islands.txt w]
report_line $out [format "spare islands: %d (%d in the channels), %d cells, %.2f um2, %d tie nets" $island \
  [llength [lsearch -all -index 0 $centres channel]] [llength $new_cells] $spare_area [llength $tie_nets]]
close $out
