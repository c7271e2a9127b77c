# Status ECO of release 1.5 on the routed database of release 1.1: the wait
# after a core reset also counts four ring clock edges.
#
# The cones of eco/status_cones.tcl are built into the layout. Each start of
# a cone is taken from the nearest net of the layout that carries its signal
# with the right polarity, in the buffer and inverter tree behind the start,
# or from a new inverter where the tree has no such net. New registers are
# scan flops beside the registers of their module, on the clock leaf and
# scan enable of the nearest one, stitched into the shortest chain of their
# clock. The changed registers take their new cones, and the gates that no
# longer drive anything are removed. Only the new cells move, into free
# sites beside their loads; the touched nets are routed again and the gaps
# filled.
#
# Settings from the environment: FLOW_DIR (the ECO's folder), ECO_START (the
# routed database of 1.1, or of the compact derivative), ECO_CONES (the
# cones), ECO_CHAINS (the chain file of that layout), SDC_FILE (the
# functional constraints), ECO_LAYOUT (the layout's name in the report,
# "1.1" unless given). With ECO_PLAN set, the script makes every decision of
# the ECO (new cells' first places, clock leaves, scan links, removed gates),
# writes them with the free sites around each new cell to ECO_PLAN, and
# stops before it places, routes or saves anything.

source flow/common.tcl
source eco/status_settings.tcl
source $::env(ECO_CONES)

set block_start $::env(ECO_START)
if {![file exists $block_start]} { error "status eco: the start database $block_start is missing" }

define_corners ss ff
foreach lib [concat $slow_libs [list $sram_lib]] { read_liberty -corner ss $lib }
foreach lib [concat $fast_libs [list $sram_lib]] { read_liberty -corner ff $lib }
read_db $block_start

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
lassign [split $signal_layers -] bottom_layer top_layer

set out [open $flow_dir/reports/eco.txt.part w]
set eco_layout [expr {[info exists ::env(ECO_LAYOUT)] ? $::env(ECO_LAYOUT) : "1.1"}]
report_line $out "Status ECO of tambour_pmd on the routed layout of $eco_layout"
report_line $out "start: $block_start"
report_line $out "cones: $::env(ECO_CONES)"
report_line $out ""

# place of every start cell, to prove at the end that none moved
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# names, counters and what the ECO touched
set cell_number 0
set net_number 0
set new_cells {}
set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
}
proc new_net {} {
  set net [odb::dbNet_create $::block eco_status_net_[incr ::net_number]]
  touch $net
  return $net
}
proc new_inst {master_name {name ""}} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "status eco: no master $master_name" }
  if {$name eq ""} { set name eco_status_[incr ::cell_number] }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_cells $inst
  return $inst
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "status eco: [$inst getName] has no pin $pin" }
  $iterm connect $net
  touch $net
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
proc is_sequential {inst} {
  return [regexp $::eco_sequential_masters [[$inst getMaster] getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The clock root of a register: its port, or the clock gate it hangs on
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] { return port:[$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    if {![regexp {^(BUF|INV|CLKBUF|HB)} [[$source getMaster] getName]]} { return [$source getName] }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
}

# new registers: scan twins beside the registers of their module
set scan_enable_default [[$block findBTerm scan_en] getNet]
set new_registers [dict create]
set start_nets [dict create]
foreach entry $cone_new_registers {
  lassign $entry name master pins
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|SL)$} $master -> flop flavor]} {
    error "status eco: new register $name is a $master, which has no scan twin here"
  }
  set clock_port port:[dict get $pins CLK]
  if {![regexp {^port:(core_clk|ring_clk)$} $clock_port]} {
    error "status eco: new register $name is clocked by [dict get $pins CLK], not a clock port"
  }
  set module [string range $name 0 [expr {[string last . $name] - 1}]]
  set neighbours {}
  while {$module ne "" && ![llength $neighbours]} {
    foreach inst [$block getInsts] {
      if {![string match $module.* [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
      if {![dict exists $start_places [$inst getName]]} continue
      if {[$inst findITerm CLK] eq "NULL" || [clock_root $inst] ne $clock_port} continue
      lappend neighbours $inst
    }
    set module [string range $module 0 [expr {[string last . $module] - 1}]]
  }
  if {![llength $neighbours]} { error "status eco: no register of $name's module on $clock_port" }
  set place [centroid [lmap inst $neighbours { center $inst }]]
  set nearest [lindex $neighbours 0]
  foreach inst $neighbours {
    if {[distance [center $inst] $place] < [distance [center $nearest] $place]} { set nearest $inst }
  }
  set inst [new_inst [dict get $scan_twins $flop]_ASAP7_75t_$flavor $name]
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus PLACED
  connect $inst CLK [[$nearest findITerm CLK] getNet]
  set enable [[$nearest findITerm SE] getNet]
  connect $inst SE [expr {$enable eq "NULL" ? $scan_enable_default : $enable}]
  set output [new_net]
  connect $inst QN $output
  dict set new_registers $name [list $inst $clock_port $place $nearest]
  dict set start_nets $name,QN,0 [list $output]
  report_line $out [format "new register %-48s %s beside %s, clock %s" $name [[$inst getMaster] getName] \
    [$nearest getName] [[[$nearest findITerm CLK] getNet] getName]]
}

# the places that the cones serve: each changed register's own place, and
# for a new register the place chosen above
set target_places [dict create]
foreach target $cone_targets {
  lassign $target name pin net is_new
  if {$is_new} {
    dict set target_places $name [lindex [dict get $new_registers $name] 2]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "status eco: changed register $name is not in the layout" }
    dict set target_places $name [center $inst]
  }
}

# Which targets each cone net feeds, so that a cell goes beside its loads
set loads_of [dict create]
foreach entry $cone_cells {
  lassign $entry name master pins
  foreach {pin net} $pins {
    if {$pin ni {Y QN Q CON SN}} { dict lappend loads_of $net $name }
  }
}
set output_of [dict create]
foreach entry $cone_cells {
  lassign $entry name master pins
  foreach {pin net} $pins {
    if {$pin in {Y QN Q CON SN}} { dict set output_of $name $net }
  }
}
set target_of_net [dict create]
foreach target $cone_targets {
  lassign $target name pin net is_new
  dict lappend target_of_net $net $name
}
proc targets_fed {net {seen {}}} {
  set found {}
  if {[dict exists $::target_of_net $net]} { lappend found {*}[dict get $::target_of_net $net] }
  if {[dict exists $::loads_of $net]} {
    foreach cell [dict get $::loads_of $net] {
      if {$cell in $seen} continue
      lappend seen $cell
      lappend found {*}[targets_fed [dict get $::output_of $cell] $seen]
    }
  }
  return [lsort -unique $found]
}

# A start's net in the layout: the nearest net of the same polarity in the
# buffer and inverter tree behind the start, else a new inverter
proc tree_nets {net} {
  set found [list [list $net 0]]
  set work [list [list $net 0]]
  while {[llength $work]} {
    lassign [lindex $work 0] current parity
    set work [lrange $work 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set next_parity $parity
      } elseif {[regexp {^INV} $master]} {
        set next_parity [expr {1 - $parity}]
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] ne "CLOCK"} {
          lappend found [list [$output getNet] $next_parity]
          lappend work [list [$output getNet] $next_parity]
        }
      }
    }
  }
  return $found
}
proc net_place {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} { return [center [$driver getInst]] }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "status eco: net [$net getName] has no driver and no pin"
}
set inverters_added 0
set start_choice [dict create]
proc start_net {root pin parity place} {
  set key $root,$pin,$parity
  if {[string match port:* $root]} {
    set bterm [$::block findBTerm [string range $root 5 end]]
    if {$bterm eq "NULL"} { error "status eco: no port [string range $root 5 end]" }
    set root_net [$bterm getNet]
  } elseif {[dict exists $::new_registers $root]} {
    set root_net [lindex [dict get $::start_nets $root,$pin,0] 0]
  } else {
    set inst [$::block findInst $root]
    if {$inst eq "NULL"} { error "status eco: start $root is not in the layout" }
    set root_net [[$inst findITerm $pin] getNet]
    if {$root_net eq "NULL"} { error "status eco: $root/$pin is not connected" }
  }
  set best ""
  foreach candidate [tree_nets $root_net] {
    lassign $candidate net net_parity
    if {$net_parity != $parity} continue
    if {$best eq "" || [distance [net_place $net] $place] < [distance [net_place $best] $place]} { set best $net }
  }
  # A net whose driver stands within the tie distance of the nearest one,
  # deeper in the tree, is taken in its place: the deeper net has a buffer
  # of its own, where the nearer one may be the tree's root.
  if {$best ne "" && $::eco_start_tie > 0} {
    set reach [expr {[distance [net_place $best] $place] + round($::eco_start_tie * $::dbu)}]
    foreach candidate [tree_nets $root_net] {
      lassign $candidate net net_parity
      if {$net_parity == $parity && [distance [net_place $net] $place] <= $reach} { set best $net }
    }
  }
  if {$best ne ""} {
    touch $best
    dict set ::start_choice $key [$best getName]
    return $best
  }
  # none of that polarity: one inverter for each start, beside the first use
  if {[dict exists $::start_nets $key,inverted]} { return [dict get $::start_nets $key,inverted] }
  set source [start_net $root $pin [expr {1 - $parity}] $place]
  set inverter [new_inst $::eco_inverter]
  $inverter setLocation [lindex $place 0] [lindex $place 1]
  $inverter setPlacementStatus PLACED
  connect $inverter A $source
  set inverted [new_net]
  connect $inverter Y $inverted
  dict set ::start_nets $key,inverted $inverted
  incr ::inverters_added
  return $inverted
}

# the cones
set cone_nets [dict create]
set start_of [dict create]
foreach entry $cone_starts {
  lassign $entry net root pin parity
  dict set start_of $net [list $root $pin $parity]
}
proc cone_net {pnet place} {
  if {[dict exists $::start_of $pnet]} {
    lassign [dict get $::start_of $pnet] root pin parity
    return [start_net $root $pin $parity $place]
  }
  if {![dict exists $::cone_nets $pnet]} { dict set ::cone_nets $pnet [new_net] }
  return [dict get $::cone_nets $pnet]
}
foreach entry $cone_cells {
  lassign $entry name master pins
  set fed [targets_fed [dict get $output_of $name]]
  if {![llength $fed]} { error "status eco: cone cell $name feeds no target" }
  set place [centroid [lmap target $fed { dict get $target_places $target }]]
  set inst [new_inst $master]
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus PLACED
  foreach {pin pnet} $pins {
    connect $inst $pin [cone_net $pnet $place]
  }
}

# the changed and new registers take their cones
set old_nets {}
foreach target $cone_targets {
  lassign $target name pin pnet is_new
  set place [dict get $target_places $name]
  set net [cone_net $pnet $place]
  if {$is_new} {
    set inst [lindex [dict get $new_registers $name] 0]
  } else {
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend old_nets $old
      touch $old
      $iterm disconnect
    }
  }
  connect $inst $pin $net
}

# gates that no longer drive anything
set removed {}
set work [lmap net $old_nets { $net getName }]
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[is_sequential $inst] || $inst in $new_cells} continue
  foreach pattern $eco_kept_cells {
    if {[string match $pattern [$inst getName]]} { error "status eco: kept cell [$inst getName] would go" }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      lappend work [[$iterm getNet] getName]
    }
  }
  lappend removed "[$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  dict unset touched_nets [$net getName]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  odb::dbNet_destroy $net
}
report_line $out "[llength $new_cells] cells added, [llength $removed] removed:"
foreach name $removed { report_line $out "  removed $name" }

# Scan: each new register goes after the nearest flop of the shortest chain
# of its clock, which is never the last of its chain.
set chain_file [open $::env(ECO_CHAINS)]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file
set chain_rows [dict create]
set chain_clock [dict create]
foreach line $chain_lines {
  if {[string match #* $line] || [string match chain\t* $line]} continue
  lassign [split $line \t] chain clock position name parity
  dict lappend chain_rows $chain [list $name $parity]
  dict set chain_clock $chain $clock
}
set stitched {}
proc find_flop {name} {
  set flop [$::block findInst $name]
  if {$flop eq "NULL"} { set flop [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$flop eq "NULL"} { error "status eco: chain flop $name is not in the layout" }
  return $flop
}
if {!$eco_scan_balanced} {
dict for {name entry} $new_registers {
  lassign $entry inst clock_port place nearest
  set clock [string range $clock_port 5 end]
  set shortest {}
  set fewest ""
  foreach chain [dict keys $chain_rows] {
    if {[dict get $chain_clock $chain] ne $clock} continue
    set length [llength [dict get $chain_rows $chain]]
    if {$fewest eq "" || $length < $fewest} {
      set fewest $length
      set shortest [list $chain]
    } elseif {$length == $fewest} {
      lappend shortest $chain
    }
  }
  if {$shortest eq ""} { error "status eco: no chain on $clock for $name" }
  set best ""
  foreach chain $shortest {
    set rows [dict get $chain_rows $chain]
    for {set index 0} {$index < [llength $rows] - 1} {incr index} {
      set flop [$block findInst [lindex $rows $index 0]]
      if {$flop eq "NULL"} {
        set flop [$block findInst [string map {[ \\[ ] \\]} [lindex $rows $index 0]]]
      }
      if {$flop eq "NULL"} { error "status eco: chain flop [lindex $rows $index 0] is not in the layout" }
      set gap [distance [center $flop] $place]
      if {$best eq "" || $gap < [lindex $best 2]} { set best [list $chain $index $gap $flop] }
    }
  }
  lassign $best chain index gap before
  set rows [dict get $chain_rows $chain]
  set after_name [lindex $rows [expr {$index + 1}] 0]
  set after [$block findInst [string map {[ \\[ ] \\]} $after_name]]
  if {$after eq "NULL"} { set after [$block findInst $after_name] }
  set scan_in [[$after findITerm SI] getNet]
  touch $scan_in
  [$after findITerm SI] disconnect
  connect $inst SI $scan_in
  connect $after SI [[$inst findITerm QN] getNet]
  set parity [expr {1 - [lindex $rows $index 1]}]
  set plain_name [string map {\\ {}} $name]
  set rows [linsert $rows [expr {$index + 1}] [list $plain_name $parity]]
  for {set later [expr {$index + 2}]} {$later < [llength $rows]} {incr later} {
    lset rows $later 1 [expr {1 - [lindex $rows $later 1]}]
  }
  dict set chain_rows $chain $rows
  lappend stitched [list $plain_name $chain [expr {$index + 1}] [string map {\\ {}} [$before getName]] [format %.1f [expr {double($gap) / $dbu}]]]
  report_line $out [format "scan: %-48s chain %2d after %s (%.1f um)" $plain_name $chain [$before getName] [expr {double($gap) / $dbu}]]
}
} else {

# Balanced stitching: the chains of a clock end up within one flop of each
# other, and each insertion goes where the link in and the link out are
# shortest together. The flops of a group (a synchronizer's two stages)
# go in one after the other, so that its first stage drives only the next
# stage's scan input. No insertion follows a synchronizer's first stage or
# a flop whose output reaches a port, since the link would load that net.
proc reaches_port {flop} {
  set output [$flop findITerm QN]
  if {$output eq "NULL"} { set output [$flop findITerm Q] }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  foreach candidate [tree_nets [$output getNet]] {
    if {[llength [[lindex $candidate 0] getBTerms]]} { return 1 }
  }
  return 0
}
proc avoided {flop} {
  foreach pattern $::eco_scan_avoid {
    if {[string match $pattern [string map {\\ {}} [$flop getName]]]} { return 1 }
  }
  return [reaches_port $flop]
}
set groups {}
set grouped {}
foreach patterns $eco_scan_groups {
  set group {}
  foreach pattern $patterns {
    foreach name [dict keys $new_registers] {
      if {[string match $pattern [string map {\\ {}} $name]]} { lappend group $name }
    }
  }
  if {[llength $group] != [llength $patterns]} { error "status eco: scan group $patterns matches [llength $group] new registers" }
  lappend groups $group
  lappend grouped {*}$group
}
foreach name [dict keys $new_registers] {
  if {$name ni $grouped} { lappend groups [list $name] }
}
set new_of_clock [dict create]
dict for {name entry} $new_registers {
  dict incr new_of_clock [string range [lindex $entry 1] 5 end]
}
set placed_of_clock [dict create]
foreach group $groups {
  set first [dict get $new_registers [lindex $group 0]]
  set clock [string range [lindex $first 1] 5 end]
  set place [lindex $first 2]
  set size [llength $group]
  set chains {}
  set total 0
  foreach chain [dict keys $chain_rows] {
    if {[dict get $chain_clock $chain] ne $clock} continue
    lappend chains $chain
    incr total [llength [dict get $chain_rows $chain]]
  }
  if {![llength $chains]} { error "status eco: no chain on $clock for $group" }
  set placed [expr {[dict exists $placed_of_clock $clock] ? [dict get $placed_of_clock $clock] : 0}]
  set remaining [expr {[dict get $new_of_clock $clock] - $placed - $size}]
  set final [expr {$total - $placed + [dict get $new_of_clock $clock]}]
  set floor [expr {$final / [llength $chains]}]
  set cap [expr {$floor + ($final % [llength $chains] ? 1 : 0)}]
  set best ""
  foreach chain $chains {
    set rows [dict get $chain_rows $chain]
    if {[llength $rows] + $size > $cap} continue
    # the flops left after this group must still lift every short chain
    set deficit 0
    foreach other $chains {
      set length [llength [dict get $chain_rows $other]]
      if {$other eq $chain} { incr length $size }
      if {$length < $floor} { incr deficit [expr {$floor - $length}] }
    }
    if {$deficit > $remaining} continue
    for {set index 0} {$index < [llength $rows] - 1} {incr index} {
      set before [find_flop [lindex $rows $index 0]]
      if {[avoided $before]} continue
      set after [find_flop [lindex $rows [expr {$index + 1}] 0]]
      set cost [expr {[distance [center $before] $place] + [distance $place [center $after]]}]
      if {$best eq "" || $cost < [lindex $best 2]} { set best [list $chain $index $cost $before] }
    }
  }
  if {$best eq ""} { error "status eco: no chain of $clock can take $group" }
  lassign $best chain index cost before
  foreach name $group {
    set inst [lindex [dict get $new_registers $name] 0]
    set rows [dict get $chain_rows $chain]
    set previous [find_flop [lindex $rows $index 0]]
    set after [find_flop [lindex $rows [expr {$index + 1}] 0]]
    set scan_in [[$after findITerm SI] getNet]
    touch $scan_in
    [$after findITerm SI] disconnect
    connect $inst SI $scan_in
    connect $after SI [[$inst findITerm QN] getNet]
    set parity [expr {1 - [lindex $rows $index 1]}]
    set plain_name [string map {\\ {}} $name]
    set rows [linsert $rows [expr {$index + 1}] [list $plain_name $parity]]
    for {set later [expr {$index + 2}]} {$later < [llength $rows]} {incr later} {
      lset rows $later 1 [expr {1 - [lindex $rows $later 1]}]
    }
    dict set chain_rows $chain $rows
    set gap [distance [center $previous] [center $inst]]
    lappend stitched [list $plain_name $chain [expr {$index + 1}] [string map {\\ {}} [$previous getName]] [format %.1f [expr {double($gap) / $dbu}]]]
    report_line $out [format "scan: %-48s chain %2d after %s (%.1f um)" $plain_name $chain [$previous getName] [expr {double($gap) / $dbu}]]
    incr index
  }
  dict incr placed_of_clock $clock $size
}
}

# The plan: every decision above, with the free sites around each new cell
# and the loads that it serves, written before anything is placed or routed
proc loads_of_cell {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
  }
  return $loads
}
proc free_sites_near {place} {
  set half [expr {round($::eco_fill_window * $::dbu)}]
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  lassign $place x y
  set x0 [expr {$x - $half}]
  set x1 [expr {$x + $half}]
  set y0 [expr {$y - 2 * $row_height}]
  set y1 [expr {$y + 3 * $row_height}]
  set sites 0
  set nearest ""
  foreach filler $::fillers {
    set box [$filler getBBox]
    set gap [distance [center $filler] $place]
    if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    incr sites [expr {[$box dx] / $site_width}]
  }
  return [list $sites [expr {$nearest eq "" ? "none" : [format %.1f [expr {double($nearest) / $::dbu}]]}]]
}
if {[info exists ::env(ECO_PLAN)]} {
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} { lappend fillers $inst }
  }
  set plan [open $::env(ECO_PLAN).part w]
  puts $plan "Plan of the status ECO on the routed layout of $eco_layout, before placement and routing"
  puts $plan "start: $block_start"
  puts $plan "cones: $::env(ECO_CONES)"
  puts $plan [format "%-44s %6d" "cone gates" [llength $cone_cells]]
  puts $plan [format "%-44s %6d" "new registers" [dict size $new_registers]]
  puts $plan [format "%-44s %6d" "inverters at starts" $inverters_added]
  puts $plan [format "%-44s %6d" "cells added" [llength $new_cells]]
  puts $plan [format "%-44s %6d" "gates removed" [llength $removed]]
  puts $plan [format "%-44s %6d" "nets touched before routing" [dict size $touched_nets]]
  puts $plan [format "%-44s %6d" "  of which new" $net_number]
  puts $plan [format "%-44s %6.1f" "fill window, um either side" $eco_fill_window]
  puts $plan ""
  puts $plan "new cells: first place (um), free filler sites in its window, nearest free site (um), loads and the farthest (um)"
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    lassign [free_sites_near [list $x $y]] sites nearest
    set loads [loads_of_cell $inst]
    set farthest 0
    foreach load $loads {
      set gap [distance [list $x $y] [center [$load getInst]]]
      if {$gap > $farthest} { set farthest $gap }
    }
    puts $plan [format "  %-52s %-22s at %7.2f %7.2f  free sites %4d  nearest %5s  loads %3d farthest %6.1f" \
      [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      $sites $nearest [llength $loads] [expr {double($farthest) / $dbu}]]
  }
  puts $plan ""
  puts $plan "clock leaves that the new registers join: sinks before, sinks after, the driver, and the most sinks on a leaf of that clock"
  set leaf_sinks [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    dict set leaf_sinks [$net getName] $sinks
  }
  set joined [dict create]
  dict for {name entry} $new_registers {
    lassign $entry inst clock_port place nearest
    dict lappend joined [[[$inst findITerm CLK] getNet] getName] $clock_port
  }
  dict for {leaf clocks} $joined {
    set net [$block findNet $leaf]
    set driver [driver_of $net]
    set clock [lindex $clocks 0]
    set most 0
    dict for {other sinks} $leaf_sinks {
      if {[string match "clknet_leaf_*_[string range $clock 5 end]" $other] && $sinks > $most} { set most $sinks }
    }
    set after [dict get $leaf_sinks $leaf]
    puts $plan [format "  %-36s %-9s sinks %3d before, %3d after, driver %s, most on a %s leaf %d" $leaf \
      [string range $clock 5 end] [expr {$after - [llength $clocks]}] $after \
      [expr {$driver eq "NULL" ? "none" : [[[$driver getInst] getMaster] getName]}] [string range $clock 5 end] $most]
  }
  puts $plan ""
  puts $plan "scan: each new register's link, and the chains' lengths after the joins"
  foreach row $stitched {
    lassign $row name chain position before gap
    puts $plan [format "  %-52s chain %2d position %4d after %s (%s um)" $name $chain $position $before $gap]
  }
  foreach clock {core_clk ring_clk} {
    set lengths {}
    foreach chain [lsort -integer [dict keys $chain_rows]] {
      if {[dict get $chain_clock $chain] eq $clock} { lappend lengths [llength [dict get $chain_rows $chain]] }
    }
    if {[llength $lengths]} {
      puts $plan [format "  %-8s chains %s, longest minus shortest %d" $clock [join $lengths " "] \
        [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]]
    }
  }
  puts $plan ""
  puts $plan "starts: the layout's net that each start of the cones takes, with its driver"
  dict for {key name} $start_choice {
    set driver [driver_of [$block findNet $name]]
    puts $plan [format "  %-60s %-16s %s" [string map {\\ {}} $key] $name \
      [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]]
  }
  puts $plan ""
  puts $plan "removed gates:"
  foreach name $removed { puts $plan "  $name" }
  close $plan
  file rename -force $::env(ECO_PLAN).part $::env(ECO_PLAN)
  close $out
  file delete $flow_dir/reports/eco.txt.part
  puts "status eco: plan written to $::env(ECO_PLAN); nothing placed, routed or saved"
  exit 0
}

# new cells into free sites: the fillers around them go, every other cell
# is locked while they are legalized
global_route -start_incremental
set removed_fillers 0
set half [expr {round($eco_fill_window * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set x0 [expr {$x - $half}]
  set x1 [expr {$x + $half}]
  set y0 [expr {$y - 2 * $row_height}]
  set y1 [expr {$y + 3 * $row_height}]
  foreach filler [$block getInsts] {
    if {![[$filler getMaster] isFiller]} continue
    set box [$filler getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    odb::dbInst_destroy $filler
    incr removed_fillers
  }
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_cells} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    dict set statuses [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }

# touched nets are routed again from scratch
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $flow_dir/reports/eco_route_drc.rpt
set violations [detailed_route_num_drvs]

filler_placement $fill_masters
global_connect
check_placement -verbose

# No start cell moved, and none went but the dead gates
set moved 0
set gone 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { incr gone; continue }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} { incr moved }
}

# timing at the new registers, own extraction, functional constraints
extract_parasitics -ext_model_file $rcx_rules -for_timing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# one path comes back for each path group, so the worst is the smallest
proc worst_path_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
report_line $out ""
report_line $out "timing at the new registers (own extraction):"
foreach corner {ss ff} {
  foreach name [dict keys $new_registers] {
    # the data pin and the scan link into the flop
    set pin [get_pins [list $name/D $name/SI]]
    set hold [worst_path_slack [find_timing_paths -to $pin -path_delay min -scene $corner -group_path_count 1]]
    set setup [worst_path_slack [find_timing_paths -to $pin -path_delay max -scene $corner -group_path_count 1]]
    if {[catch {format %.1f [get_property [get_pins $name/CLK] arrival_max_rise]} arrival]} { set arrival "not read" }
    report_line $out [format "  %s %-48s setup %8s ps, hold %8s ps, clock arrival %s" [string toupper $corner] \
      [string map {\\ {}} $name] [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}] \
      [expr {$hold eq "" ? "untimed" : [format %.1f $hold]}] $arrival]
  }
  report_line $out [format "  %s whole block: setup worst %.1f ps, hold worst %.1f ps" [string toupper $corner] \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Each new cell: its distance to the farthest of its loads, and the worst
# setup and hold slack of the paths through its output at SS and FF
set cells_out [open $flow_dir/reports/eco_cells.tsv w]
puts $cells_out [join {cell master x_um y_um loads farthest_load_um setup_ss_ps hold_ss_ps setup_ff_ps hold_ff_ps} \t]
set worst_cell_slack [dict create setup_ss "" hold_ss "" setup_ff "" hold_ff ""]
set farthest_any 0
foreach inst $new_cells {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [[$iterm getMTerm] getName] }
  }
  set loads [loads_of_cell $inst]
  set farthest 0
  foreach load $loads {
    set gap [distance [center $inst] [center [$load getInst]]]
    if {$gap > $farthest} { set farthest $gap }
  }
  if {$farthest > $farthest_any} { set farthest_any $farthest }
  set row [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
    [format %.2f [expr {double([lindex [$inst getLocation] 0]) / $dbu}]] \
    [format %.2f [expr {double([lindex [$inst getLocation] 1]) / $dbu}]] [llength $loads] \
    [format %.1f [expr {double($farthest) / $dbu}]]]
  foreach corner {ss ff} {
    foreach {kind delay} {setup max hold min} {
      set slack untimed
      if {$output ne ""} {
        set pin [get_pins [$inst getName]/$output]
        set worst [worst_path_slack [find_timing_paths -through $pin -path_delay $delay -scene $corner -group_path_count 1]]
        if {$worst ne ""} { set slack [format %.1f $worst] }
      }
      lappend row $slack
      set key ${kind}_$corner
      if {$slack ne "untimed" && ([dict get $worst_cell_slack $key] eq "" || $slack < [dict get $worst_cell_slack $key])} {
        dict set worst_cell_slack $key $slack
      }
    }
  }
  puts $cells_out [join $row \t]
}
close $cells_out
# The layout's own nets whose pins changed: a scan link or a cone start
# adds wire to a functional net, which slows the paths through it.
set nets_out [open $flow_dir/reports/eco_nets.tsv w]
puts $nets_out [join {net setup_ss_ps hold_ss_ps setup_ff_ps hold_ff_ps} \t]
set worst_net_slack [dict create setup_ss "" hold_ss "" setup_ff "" hold_ff ""]
foreach name [lsort [dict keys $touched_nets]] {
  if {[string match eco_status_net_* $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set row [list $name]
  foreach corner {ss ff} {
    foreach {kind delay} {setup max hold min} {
      set worst [worst_path_slack [find_timing_paths -through [get_nets $name] -path_delay $delay -scene $corner -group_path_count 1]]
      set slack [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]
      lappend row $slack
      set key ${kind}_$corner
      if {$slack ne "untimed" && ([dict get $worst_net_slack $key] eq "" || $slack < [dict get $worst_net_slack $key])} {
        dict set worst_net_slack $key $slack
      }
    }
  }
  puts $nets_out [join $row \t]
}
close $nets_out

report_line $out ""
report_line $out "paths through the new cells (reports/eco_cells.tsv, one row a cell):"
report_line $out [format "  farthest load of a new cell %.1f um" [expr {double($farthest_any) / $dbu}]]
dict for {key slack} $worst_cell_slack {
  report_line $out [format "  worst %-9s %8s ps" $key [expr {$slack eq "" ? "untimed" : $slack}]]
}
report_line $out "paths through the layout's nets whose pins changed (reports/eco_nets.tsv):"
dict for {key slack} $worst_net_slack {
  report_line $out [format "  worst %-9s %8s ps" $key [expr {$slack eq "" ? "untimed" : $slack}]]
}

report_line $out ""
report_line $out [format "%-36s %12d" "cells added" [llength $new_cells]]
report_line $out [format "%-36s %12d" "  of which registers" [dict size $new_registers]]
report_line $out [format "%-36s %12d" "  of which inverters at starts" $inverters_added]
report_line $out [format "%-36s %12d" "start cells moved" $moved]
report_line $out [format "%-36s %12d" "start cells removed" $gone]
report_line $out [format "%-36s %12d" "fillers taken out in the way" $removed_fillers]
report_line $out [format "%-36s %12d" "nets routed again" [dict size $touched_nets]]
report_line $out [format "%-36s %12d" "  of which new" $net_number]
report_line $out [format "%-36s %12d" "nets removed with their gates" [llength $removed]]
report_line $out [format "%-36s %12d" "router violations" $violations]
report_stage_figures $out
close $out
file rename -force $flow_dir/reports/eco.txt.part $flow_dir/reports/eco.txt

if {$moved} { error "status eco: $moved start cells moved" }
if {$gone != [llength $removed]} { error "status eco: $gone start cells went, [llength $removed] of them dead gates" }
if {$violations} { error "status eco: $violations router violations" }

# the chain file with the new registers
set chain_out [open $flow_dir/scan_chains.tsv.part w]
foreach line $chain_lines {
  if {[regexp {^# chain +([0-9]+) +(\S+) +([0-9]+) flops} $line -> chain clock]} {
    set length [llength [dict get $chain_rows $chain]]
    puts $chain_out [format "# chain %2d %-8s %5d flops, scan_out %s" $chain $clock $length \
      [expr {$length % 2 ? "inverted" : "upright"}]]
  } elseif {[string match #* $line] || [string match chain\t* $line]} {
    puts $chain_out $line
  }
}
foreach chain [lsort -integer [dict keys $chain_rows]] {
  set position 0
  foreach row [dict get $chain_rows $chain] {
    puts $chain_out [join [list $chain [dict get $chain_clock $chain] $position {*}$row] \t]
    incr position
  }
}
close $chain_out
file rename -force $flow_dir/scan_chains.tsv.part $flow_dir/scan_chains.tsv
set stitch_out [open $flow_dir/reports/eco_scan.tsv w]
puts $stitch_out [join {instance chain position after gap_um} \t]
foreach row $stitched { puts $stitch_out [join $row \t] }
close $stitch_out

save_stage eco
write_def $flow_dir/final.def.part
file rename -force $flow_dir/final.def.part $flow_dir/final.def
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $flow_dir/final.v.part
file rename -force $flow_dir/final.v.part $flow_dir/final.v
