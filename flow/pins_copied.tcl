# Signal pins copied from the layout of release 1.1, sourced by
# flow/pins.tcl where the settings ask for it (pins_from_released)
#
# A derivative that takes 1.1's slot in the top must have its pins exactly
# where 1.1 has them. Placing them again would follow this layout's SRAM
# top and netlist, so they are read from the released layout's DEF
# (PIN_SOURCE_DEF) instead, each on its layer, box and status.

if {![info exists ::env(PIN_SOURCE_DEF)] || ![file exists $::env(PIN_SOURCE_DEF)]} {
  error "pins: PIN_SOURCE_DEF must name the released layout's DEF"
}
set source [open $::env(PIN_SOURCE_DEF)]
set text [read $source]
close $source
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} { error "pins: $::env(PIN_SOURCE_DEF) has no PINS section" }
if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> source_units] || $source_units != $dbu} {
  error "pins: $::env(PIN_SOURCE_DEF) is not in $dbu units a micron"
}

set tech [[ord::get_db] getTech]
set copied 0
foreach entry [lrange [split [string range $text $start $end] ";"] 1 end] {
  if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name]} continue
  if {[string match "*SPECIAL*" $entry]} continue
  if {![regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> layer x1 y1 x2 y2]} {
    error "pins: no layer box for $name"
  }
  if {![regexp {\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> status x y orientation]} {
    error "pins: no placement for $name"
  }
  if {$orientation ne "N"} { error "pins: $name is placed $orientation, only N is read" }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pins: $name of the released layout is not a port here" }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
  incr copied
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "pins: [llength $missing] ports have no pin in the released layout: [lrange $missing 0 5]" }
puts "pins: $copied signal pins copied from $::env(PIN_SOURCE_DEF)"
