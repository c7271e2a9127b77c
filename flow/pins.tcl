# Ports by edge: samples west, decoder east, ring, test, clocks and resets north

source flow/common.tcl
load_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# West and east pins stay above the SRAM row and its halo.
set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set row_top [expr {max($row_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
set side_low [format %.3f [expr {$row_top + $sram_halo + $core_margin}]]
set side_high [format %.3f [expr {$die_height - $core_margin}]]
set north_low [format %.3f $core_margin]
set north_high [format %.3f [expr {$die_width - $core_margin}]]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Bits of a bus stay together and in order.
proc group_buses {names} {
  set buses [dict create]
  foreach name $names {
    regsub {\[[0-9]+\]$} $name {} bus
    dict lappend buses $bus $name
  }
  dict for {bus bits} $buses {
    if {[llength $bits] > 1} {
      set bits [lsort -command compare_bits $bits]
      set_io_pin_constraint -group -order -pin_names $bits
    }
  }
}

proc compare_bits {a b} {
  regexp {\[([0-9]+)\]$} $a -> i
  regexp {\[([0-9]+)\]$} $b -> j
  expr {$i - $j}
}

if {[info exists pins_from_released] && $pins_from_released} {
  source flow/pins_copied.tcl
} else {
  # core_clk enters at the middle of the north edge, or, where the settings
  # put it west, at the point of the west pins' span nearest the middle of the
  # die, which is its south end.
  if {[info exists clock_pin_side] && $clock_pin_side eq "west"} {
    place_pin -pin_name core_clk -layer [lindex $pin_layers_horizontal 0] \
      -location [list 0 $side_low] -force_to_die_boundary
  } else {
    place_pin -pin_name core_clk -layer [lindex $pin_layers_vertical 0] \
      -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
  }

  set west [lsearch -all -inline -not -exact [ports_matching $west_ports] core_clk]
  set east [ports_matching $east_ports]
  set north [ports_matching [lsearch -all -inline -not -exact $north_ports core_clk]]
  set_io_pin_constraint -region left:$side_low-$side_high -pin_names $west
  set_io_pin_constraint -region right:$side_low-$side_high -pin_names $east
  if {[llength $north]} {
    set_io_pin_constraint -region top:$north_low-$north_high -pin_names $north
  }
  group_buses [concat $west $east $north]

  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance $core_margin -min_distance $pin_spacing
}

save_stage pins
