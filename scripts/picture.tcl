# Picture of a layout from its DEF, drawn by OpenROAD's viewer

# a variant's settings read flow/settings.tcl and add their own
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# The supply grid would hide the cells, and under about 1,000 pixels across
# the viewer leaves cells of one row height out.
foreach control {"Nets/Power" "Nets/Ground" "Tracks/Pref" "Tracks/Non Pref" "Misc/Instances/Names"} {
  gui::set_display_controls $control visible false
}
# cells to mark, such as the spare islands, over the cells without wires,
# and those of a file's first column (the spares that an ECO uses)
if {[info exists ::env(PICTURE_MARK)]} {
  gui::set_display_controls "Nets/*" visible false
  select -type Inst -name $::env(PICTURE_MARK) -highlight 0
}
if {[info exists ::env(PICTURE_MARK_FILE)]} {
  set marked [open $::env(PICTURE_MARK_FILE)]
  gets $marked
  while {[gets $marked line] >= 0} {
    select -type Inst -name [lindex [split $line \t] 0] -highlight 1
  }
  close $marked
}
save_image -area $area -width 1000 $::env(PICTURE)
