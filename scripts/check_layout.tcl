# Macros and supplies of a layout stage: legal SRAMs, every supply pin on its net and on the grid

# a variant's settings read flow/settings.tcl and add their own
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}
set summary [open $::env(CHECK_REPORT) w]

proc say {text} {
  puts $text
  puts $::summary $text
}

read_db $::env(CHECK_DB)
set failures 0

proc check {ok text} {
  global failures
  if {$ok} {
    say "pass: $text"
  } else {
    incr failures
    say "FAIL: $text"
  }
}

set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]

proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }

proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# A shape of the master in design coordinates, for the orientations that
# keep the pin layers in their own direction.
proc place_shape {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  lassign [box_list $box] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0   { list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] }
    MY   { list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}] }
    MX   { list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}] }
    R180 { list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}] }
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check [expr {[llength $macros] > 0}] "[llength $macros] macros found"

# macros: placed, fixed, inside the core, on the grid, upright pin layers
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [box_list [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set where "at [microns $x0] [microns $y0]"
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "not fixed ([$inst getPlacementStatus])"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {$x0 % $grid || $y0 % $grid || $x1 % $grid || $y1 % $grid} {
    lappend problems "off the manufacturing grid of [microns $grid] um"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend problems "orientation [$inst getOrient] turns its pins across their layer"
  }
  check [expr {![llength $problems]}] "macro $name $where [$inst getOrient][expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
}

# No macro overlaps another macro, nor a cell once the cells are legal.
# Global placement still lets cells spill over the SRAMs.
set legal [expr {$::env(CHECK_PLACEMENT) eq "legal"}]
set others [expr {$legal ? "instance" : "macro"}]
set clashes {}
foreach inst $macros {
  set box [box_list [$inst getBBox]]
  if {$legal} { set neighbours [$block getInsts] } else { set neighbours $macros }
  foreach other $neighbours {
    if {$other eq $inst} continue
    if {[$other getPlacementStatus] eq "NONE"} continue
    if {[[$other getMaster] isBlock] && [lsearch -exact $macros $other] < [lsearch -exact $macros $inst]} continue
    if {[overlap $box [box_list [$other getBBox]]]} {
      lappend clashes "[string map {\\ {}} [$inst getName]] and [string map {\\ {}} [$other getName]]"
    }
  }
}
check [expr {![llength $clashes]}] \
  "no macro overlaps another $others[expr {[llength $clashes] ? ", [llength $clashes] overlaps such as [lrange $clashes 0 3]" : ""}]"

# Each SRAM's signal pins face a channel or the open core, never the core
# edge or a neighbouring SRAM.
foreach inst $macros {
  set master [$inst getMaster]
  set pins_box {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set placed [place_shape $inst $shape]
        if {$placed eq ""} continue
        if {$pins_box eq ""} {
          set pins_box $placed
        } else {
          set pins_box [list [expr {min([lindex $pins_box 0], [lindex $placed 0])}] [expr {min([lindex $pins_box 1], [lindex $placed 1])}] \
            [expr {max([lindex $pins_box 2], [lindex $placed 2])}] [expr {max([lindex $pins_box 3], [lindex $placed 3])}]]
        }
      }
    }
  }
  if {$pins_box eq ""} continue
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set reach [expr {round(2 * $sram_halo * $dbu)}]
  if {[lindex $pins_box 0] - $x0 < $x1 - [lindex $pins_box 2]} {
    set side west
    set front [list [expr {$x0 - $reach}] $y0 $x0 $y1]
  } else {
    set side east
    set front [list $x1 $y0 [expr {$x1 + $reach}] $y1]
  }
  set blocked [expr {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]}]
  foreach other $macros {
    if {$other ne $inst && [overlap $front [box_list [$other getBBox]]]} { set blocked 1 }
  }
  check [expr {!$blocked}] "pins of [string map {\\ {}} [$inst getName]] face open space on its $side edge"
}

# Every supply pin of every instance is on a supply net of its own kind.
set loose {}
set instances 0
foreach inst [$block getInsts] {
  incr instances
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind || ![$net isSpecial]} {
      lappend loose "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {![llength $loose]}] \
  "every supply pin of $instances instances is on its supply net[expr {[llength $loose] ? ", [llength $loose] are not, such as [lrange $loose 0 4]" : ""}]"

# Every supply pin of every macro touches a via or wire of the grid on its
# own layer.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    check 0 "supply net $net_name exists"
    continue
  }
  set near {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [box_list $sbox]
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        set layer [expr {$via ne "NULL" ? [[$via getBottomLayer] getName] : [[[$sbox getTechVia] getBottomLayer] getName]}]
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      foreach inst $macros {
        if {[overlap $box [box_list [$inst getBBox]]]} {
          lappend near [list $layer $box]
          break
        }
      }
    }
  }
  set pins 0
  set cut_off {}
  foreach inst $macros {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set iterm [$inst findITerm [$mterm getName]]
      if {[$iterm getNet] ne $net} continue
      incr pins
      set reached 0
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq "NULL"} continue
          set layer [[$shape getTechLayer] getName]
          set placed [place_shape $inst $shape]
          foreach entry $near {
            if {[lindex $entry 0] eq $layer && [overlap $placed [lindex $entry 1]]} {
              set reached 1
              break
            }
          }
          if {$reached} break
        }
        if {$reached} break
      }
      if {!$reached} { lappend cut_off "[string map {\\ {}} [$inst getName]]/[$mterm getName]" }
    }
  }
  check [expr {$pins > 0 && ![llength $cut_off]}] \
    "every one of $pins macro pins on $net_name reaches the grid[expr {[llength $cut_off] ? ", not: [join $cut_off {, }]" : ""}]"
}

# Grid connectivity. Before legal placement the cells stand off the rails,
# so only the grid itself is checked then.
foreach net_name {VDD VSS} {
  if {!$legal} {
    set ok [expr {![catch {check_power_grid -net $net_name -floorplanning}]}]
    check $ok "the $net_name grid is connected (cells not yet legal, grid alone)"
  } else {
    set ok [expr {![catch {check_power_grid -net $net_name}]}]
    check $ok "the $net_name grid and every cell on it are connected"
  }
}

if {$failures} {
  say "check_layout: $failures failed"
  close $summary
  exit 1
}
say "check_layout: macros legal, supplies connected"
close $summary
