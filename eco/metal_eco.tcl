# Metal-only status ECO on a layout with spare cells: the cones of the
# status fix, mapped onto the islands' functions, are wired from spare
# cells of the base. No cell is added, moved, removed or resized.
#
# Each mapped gate takes the nearest free spare of its master to the
# registers that it feeds. Each new register takes the free spare flop
# nearest to the registers of its module on its clock, and hangs on the
# clock leaf and scan enable of the nearest of them. A used spare's inputs
# leave their tie net. A start is taken from the nearest net of the same
# polarity in the buffer tree behind its register, kept cell or port. The
# changed registers and the clock gate enable leave their old nets, whose
# gates stay in place, dead, with their inputs where they were. Only the
# nets whose pins changed are routed again.
#
# Settings from the environment: FLOW_DIR (the ECO's folder), ECO_START (the
# routed database with spares), ECO_CONES (the cones), CONES_PORTS and
# CONES_MAPPED (the cone module's ports and its mapped netlist), SPARE_LIST
# (the spare cells), ECO_CHAINS (the chain file), SDC_FILE (the functional
# constraints).

source flow/common.tcl
source eco/spare_settings.tcl
source eco/status_settings.tcl
source $::env(ECO_CONES)
source $::env(CONES_PORTS)
source $::env(HELD_NETS)
set held [dict create]
foreach name $held_layer_nets { dict set held $name 1 }
proc is_held {net} { return [dict exists $::held [$net getName]] }

set block_start $::env(ECO_START)
if {![file exists $block_start]} { error "metal eco: the start database $block_start is missing" }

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

set out [open $flow_dir/reports/metal_eco.txt.part w]
report_line $out "Metal-only status ECO of tambour_pmd"
report_line $out "start: $block_start"
report_line $out "cones: $::env(ECO_CONES), mapped: $::env(CONES_MAPPED)"
report_line $out ""

# every cell's master and place, to prove at the end that none changed
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set net_number 0
set touched_nets [dict create]
set lost_pin_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
}
proc new_net {} {
  set net [odb::dbNet_create $::block eco_metal_net_[incr ::net_number]]
  touch $net
  return $net
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal eco: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    dict set ::lost_pin_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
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
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
# Of two nets, the one without wiring on the held layers, then the nearer
proc prefer {net other place} {
  if {[is_held $net] != [is_held $other]} { return [expr {![is_held $net]}] }
  return [expr {[distance [net_place $net] $place] < [distance [net_place $other] $place]}]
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
  error "metal eco: net [$net getName] has no driver and no pin"
}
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

# the spare cells, free until used
set spare_file [open $::env(SPARE_LIST)]
gets $spare_file
set spares [dict create]
set spare_names [dict create]
while {[gets $spare_file line] >= 0} {
  lassign [split $line \t] island kind index name master tie_net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "metal eco: spare $name is not in the layout" }
  dict lappend spares $master $inst
  dict set spare_names $name 1
}
close $spare_file
set used [dict create]
proc take_spare {master place purpose} {
  if {![dict exists $::spares $master]} { error "metal eco: the islands hold no $master" }
  set best ""
  foreach inst [dict get $::spares $master] {
    if {[dict exists $::used [$inst getName]]} continue
    if {$best eq "" || [distance [center $inst] $place] < [distance [center $best] $place]} { set best $inst }
  }
  if {$best eq ""} { error "metal eco: no free $master left for $purpose" }
  dict set ::used [$best getName] [list $master $purpose [distance [center $best] $place]]
  return $best
}

# new registers: the free spare flop nearest to their module's registers
set scan_enable_default [[$block findBTerm scan_en] getNet]
set new_registers [dict create]
set register_places [dict create]
foreach entry $cone_new_registers {
  lassign $entry name master pins
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|SL)$} $master -> flop flavor]} {
    error "metal eco: new register $name is a $master, which has no scan twin here"
  }
  set spare_master [dict get $scan_twins $flop]_ASAP7_75t_L
  set clock_port port:[dict get $pins CLK]
  set module [string range $name 0 [expr {[string last . $name] - 1}]]
  set neighbours {}
  while {$module ne "" && ![llength $neighbours]} {
    foreach inst [$block getInsts] {
      if {![string match $module.* [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
      if {[$inst findITerm CLK] eq "NULL" || [clock_root $inst] ne $clock_port} continue
      lappend neighbours $inst
    }
    set module [string range $module 0 [expr {[string last . $module] - 1}]]
  }
  if {![llength $neighbours]} { error "metal eco: no register of $name's module on $clock_port" }
  set place [centroid [lmap inst $neighbours { center $inst }]]
  set inst [take_spare $spare_master $place [string map {\\ {}} $name]]
  set nearest ""
  set nearest_enable ""
  foreach neighbour $neighbours {
    if {$nearest eq "" || [prefer [[$neighbour findITerm CLK] getNet] [[$nearest findITerm CLK] getNet] [center $inst]]} {
      set nearest $neighbour
    }
  }
  # scan enable from the nearest scan flop whose enable net keeps off the
  # held layers, since every leaf of that tree carries the same signal
  set enable_flop ""
  foreach flop [$block getInsts] {
    if {![regexp {^SDF} [[$flop getMaster] getName]] || [dict exists $spare_names [$flop getName]]} continue
    set enable [[$flop findITerm SE] getNet]
    if {$enable eq "NULL"} continue
    if {$enable_flop ne ""} {
      set held_now [is_held $enable]
      set held_best [is_held [[$enable_flop findITerm SE] getNet]]
      if {$held_now > $held_best} continue
      if {$held_now == $held_best && [distance [center $flop] [center $inst]] >= [distance [center $enable_flop] [center $inst]]} continue
    }
    set enable_flop $flop
  }
  if {$enable_flop ne ""} { set nearest_enable [[$enable_flop findITerm SE] getNet] }
  connect $inst CLK [[$nearest findITerm CLK] getNet]
  connect $inst SE [expr {$nearest_enable eq "" ? $scan_enable_default : $nearest_enable}]
  set output [new_net]
  connect $inst QN $output
  dict set new_registers $name [list $inst $clock_port $nearest]
  dict set register_places $name [center $inst]
  report_line $out [format "new register %-48s on %s, clock %s of %s" [string map {\\ {}} $name] [$inst getName] \
    [[[$nearest findITerm CLK] getNet] getName] [$nearest getName]]
}

# places of the targets: a changed register's own, a new register's spare
set target_of_port [dict create]
foreach output $cone_outputs {
  lassign $output port name pin net is_new
  if {!$is_new} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "metal eco: changed register $name is not in the layout" }
    dict set register_places $name [center $inst]
  }
  dict set target_of_port $port $name
}

# the mapped netlist: its gates and the nets that join them
set mapped_file [open $::env(CONES_MAPPED)]
set mapped_text [read $mapped_file]
close $mapped_file
set mapped_cells {}
foreach {match master name body} [regexp -all -inline {([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(([^;]*)\);} $mapped_text] {
  set pins {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $body] { lappend pins $pin $net }
  lappend mapped_cells [list $name $master $pins]
}
set aliases [dict create]
foreach {match left right} [regexp -all -inline {assign\s+(\S+)\s*=\s*(\S+)\s*;} $mapped_text] {
  if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $right]} { error "metal eco: the mapped netlist assigns $left a constant or expression ($right)" }
  dict set aliases $left $right
}
if {![llength $mapped_cells]} { error "metal eco: no cell in $::env(CONES_MAPPED)" }

# which targets each mapped net reaches, so that a gate goes near them
set loads_of [dict create]
set output_of [dict create]
foreach cell $mapped_cells {
  lassign $cell name master pins
  foreach {pin net} $pins {
    if {$pin eq "Y"} { dict set output_of $name $net } else { dict lappend loads_of $net $name }
  }
}
proc targets_fed {net {seen {}}} {
  set found {}
  if {[dict exists $::target_of_port $net]} { lappend found [dict get $::target_of_port $net] }
  dict for {alias source} $::aliases {
    if {$source eq $net && [dict exists $::target_of_port $alias]} { lappend found [dict get $::target_of_port $alias] }
  }
  if {[dict exists $::loads_of $net]} {
    foreach cell [dict get $::loads_of $net] {
      if {$cell in $seen} continue
      lappend seen $cell
      lappend found {*}[targets_fed [dict get $::output_of $cell] $seen]
    }
  }
  return [lsort -unique $found]
}

# A start's net in the layout: the nearest net without inversion in the
# buffer and inverter tree behind its root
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
set start_roots [dict create]
foreach input $cone_inputs {
  lassign $input port root pin
  dict set start_roots $port [list $root $pin]
}
proc start_net {port place} {
  lassign [dict get $::start_roots $port] root pin
  if {[string match port:* $root]} {
    set bterm [$::block findBTerm [string range $root 5 end]]
    if {$bterm eq "NULL"} { error "metal eco: no port [string range $root 5 end]" }
    set root_net [$bterm getNet]
  } elseif {[dict exists $::new_registers $root]} {
    return [[[lindex [dict get $::new_registers $root] 0] findITerm QN] getNet]
  } else {
    set inst [$::block findInst $root]
    if {$inst eq "NULL"} { error "metal eco: start $root is not in the layout" }
    set root_net [[$inst findITerm $pin] getNet]
    if {$root_net eq "NULL"} { error "metal eco: $root/$pin is not connected" }
  }
  set best ""
  foreach candidate [tree_nets $root_net] {
    lassign $candidate net parity
    if {$parity} continue
    if {$best eq "" || [prefer $net $best $place]} { set best $net }
  }
  touch $best
  return $best
}

# the gates on spares
set layout_nets [dict create]
proc mapped_net {net place} {
  while {[dict exists $::aliases $net]} { set net [dict get $::aliases $net] }
  if {[dict exists $::start_roots $net]} { return [start_net $net $place] }
  if {![dict exists $::layout_nets $net]} { dict set ::layout_nets $net [new_net] }
  return [dict get $::layout_nets $net]
}
foreach cell $mapped_cells {
  lassign $cell name master pins
  set fed [targets_fed [dict get $output_of $name]]
  if {![llength $fed]} { error "metal eco: mapped cell $name feeds no target" }
  set place [centroid [lmap target $fed { dict get $register_places $target }]]
  set inst [take_spare $master $place "gate $name"]
  foreach {pin net} $pins {
    connect $inst $pin [mapped_net $net [center $inst]]
  }
}

# the targets take their cones; the old nets keep their drivers, dead
set dead_nets {}
foreach output $cone_outputs {
  lassign $output port name pin net is_new
  set place [dict get $register_places $name]
  set layout_net [mapped_net $port $place]
  if {$is_new} {
    set inst [lindex [dict get $new_registers $name] 0]
  } else {
    set inst [$block findInst $name]
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL"} { lappend dead_nets $old }
  }
  connect $inst $pin $layout_net
}

# Gates that now drive nothing but other dead gates; they keep their
# inputs. The candidates are the combinational cells behind the old nets.
set candidates [dict create]
set work $dead_nets
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[regexp $eco_sequential_masters [[$inst getMaster] getName]] || [dict exists $candidates [$inst getName]]} continue
  if {[dict exists $used [$inst getName]]} continue
  dict set candidates [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend work [$iterm getNet] }
  }
}
set dead [dict create]
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $candidates {
    if {[dict exists $dead $name]} continue
    set live 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} { incr live }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $dead [[$load getInst] getName]]} { incr live }
      }
    }
    if {!$live} {
      dict set dead $name 1
      set changed 1
    }
  }
}
set dead_gates [dict keys $dead]
report_line $out "[dict size $used] spares used, [llength $dead_gates] gates left dead in place"

# Scan: each used spare flop goes after the nearest flop of the shortest
# chain of its clock, which is never the last of its chain.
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
proc find_flop {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "metal eco: chain flop $name is not in the layout" }
  return $inst
}
set stitched {}
dict for {name entry} $new_registers {
  lassign $entry inst clock_port nearest
  set clock [string range $clock_port 5 end]
  set place [center $inst]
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
  if {$shortest eq ""} { error "metal eco: no chain on $clock for $name" }
  set best ""
  foreach chain $shortest {
    set rows [dict get $chain_rows $chain]
    for {set index 0} {$index < [llength $rows] - 1} {incr index} {
      set flop [find_flop [lindex $rows $index 0]]
      if {[is_held [[$flop findITerm QN] getNet]]} continue
      set gap [distance [center $flop] $place]
      if {$best eq "" || $gap < [lindex $best 2]} { set best [list $chain $index $gap $flop] }
    }
  }
  lassign $best chain index gap before
  set rows [dict get $chain_rows $chain]
  set after [find_flop [lindex $rows [expr {$index + 1}] 0]]
  set scan_in [[$after findITerm SI] getNet]
  connect $inst SI $scan_in
  connect $after SI [[$inst findITerm QN] getNet]
  set parity [expr {1 - [lindex $rows $index 1]}]
  set rows [linsert $rows [expr {$index + 1}] [list [$inst getName] $parity]]
  for {set later [expr {$index + 2}]} {$later < [llength $rows]} {incr later} {
    lset rows $later 1 [expr {1 - [lindex $rows $later 1]}]
  }
  dict set chain_rows $chain $rows
  lappend stitched [list [$inst getName] [string map {\\ {}} $name] $chain [expr {$index + 1}] \
    [string map {\\ {}} [$before getName]] [format %.1f [expr {double($gap) / $dbu}]] $after]
  report_line $out [format "scan: %-16s chain %2d after %s (%.1f um)" [$inst getName] $chain [$before getName] \
    [expr {double($gap) / $dbu}]]
}

# The touched nets are routed again from scratch, first and without
# timing, so that they keep to their global routes, which lie on the ECO's
# layers alone. The detailed router keeps the flow's layers, since the
# other nets' routes stand on them. Nothing is placed.
set_routing_layers -signal $metal_eco_layers -clock $metal_eco_layers
set_global_routing_layer_adjustment $metal_eco_held_layers 1.0
proc route_touched {round} {
  global_route -start_incremental
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set first [lmap name [dict keys $::touched_nets] { expr {[$::block findNet $name] eq "NULL" ? [continue] : $name} }]
  detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer -no_timing -first_nets $first \
    -output_drc $::flow_dir/reports/metal_eco_route_drc_$round.rpt
  global_connect
  return [detailed_route_num_drvs]
}
set violations [route_touched 1]

# hold at FF at the pins that the ECO feeds, and a spare buffer ahead of
# each that meets it by less than the margin
extract_parasitics -ext_model_file $rcx_rules -for_timing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set fed_pins {}
foreach output $cone_outputs {
  lassign $output port name pin net is_new
  set inst [expr {$is_new ? [lindex [dict get $new_registers $name] 0] : [$block findInst $name]}]
  lappend fed_pins [list $inst $pin]
}
foreach row $stitched {
  lappend fed_pins [list [$block findInst [lindex $row 0]] SI]
  lappend fed_pins [list [lindex $row 6] SI]
}
set padded {}
foreach entry $fed_pins {
  lassign $entry inst pin
  set slack ""
  foreach path [find_timing_paths -to [get_pins [$inst getName]/$pin] -path_delay min -scene ff -group_path_count 1] {
    set slack [get_property $path slack]
  }
  if {$slack eq "" || $slack >= $metal_eco_hold_margin} continue
  set buffer [take_spare $spare_buffer [center $inst] "hold at [string map {\\ {}} [$inst getName]]/$pin"]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  connect $buffer A $net
  connect $inst $pin [new_net]
  connect $buffer Y [$iterm getNet]
  lappend padded [list [$inst getName] $pin $slack [$buffer getName]]
  report_line $out [format "hold pad: %s/%s at %.1f ps gets %s" [string map {\\ {}} [$inst getName]] $pin $slack [$buffer getName]]
}
if {[llength $padded]} { incr violations [route_touched 2] }

# no cell added, moved, removed or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} { incr changed; continue }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_cells $name]} { incr changed }
}
set cells_now [llength [$block getInsts]]
if {$cells_now != [dict size $start_cells]} { incr changed [expr {abs($cells_now - [dict size $start_cells])}] }

# no input of a used spare or a dead gate is left open
set floating 0
foreach name [concat [dict keys $used] $dead_gates] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      report_line $out "open input [$iterm getName]"
      incr floating
    }
  }
}

# the spares used, by island
report_line $out ""
report_line $out [format "%-18s %-22s %-56s %9s" spare master "used for" "from um"]
foreach name [lsort [dict keys $used]] {
  lassign [dict get $used $name] master purpose gap
  report_line $out [format "%-18s %-22s %-56s %9.1f" $name $master $purpose [expr {double($gap) / $dbu}]]
}
report_line $out ""
report_line $out "gates left dead: [lsort $dead_gates]"

# timing at the used spares, own extraction, functional constraints
extract_parasitics -ext_model_file $rcx_rules -for_timing
read_constraints
set_propagated_clock [all_clocks]
report_line $out ""
report_line $out "timing at the used spares (own extraction):"
foreach corner {ss ff} {
  foreach name [lsort [dict keys $used]] {
    set inst [$block findInst $name]
    set setup ""
    set hold ""
    foreach path [find_timing_paths -through [get_pins $name/*] -path_delay max -scene $corner -group_path_count 1] {
      set setup [get_property $path slack]
    }
    foreach path [find_timing_paths -through [get_pins $name/*] -path_delay min -scene $corner -group_path_count 1] {
      set hold [get_property $path slack]
    }
    # a used flop's clock arrival beside that of the register whose leaf it joined
    set arrival ""
    dict for {register entry} $new_registers {
      lassign $entry flop clock_port nearest
      if {[$flop getName] ne $name} continue
      set clock [string range $clock_port 5 end]
      set own [clock_arrival [get_pins $name/CLK] $clock $corner]
      set beside [clock_arrival [get_pins [$nearest getName]/CLK] $clock $corner]
      set arrival [format ", clock arrival %s ps, %s ps at %s" [expr {$own eq "" ? "not read" : [format %.1f $own]}] \
        [expr {$beside eq "" ? "not read" : [format %.1f $beside]}] [string map {\\ {}} [$nearest getName]]]
    }
    report_line $out [format "  %s %-18s setup %8s ps, hold %8s ps%s" [string toupper $corner] $name \
      [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}] [expr {$hold eq "" ? "untimed" : [format %.1f $hold]}] \
      $arrival]
  }
  report_line $out [format "  %s whole block: setup worst %.1f ps, hold worst %.1f ps" [string toupper $corner] \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

report_line $out ""
report_line $out [format "%-36s %12d" "spares used" [dict size $used]]
report_line $out [format "%-36s %12d" "  of which registers" [dict size $new_registers]]
report_line $out [format "%-36s %12d" "cells added, moved, removed, resized" $changed]
report_line $out [format "%-36s %12d" "nets routed again" [dict size $touched_nets]]
report_line $out [format "%-36s %12d" "  of which new" $net_number]
report_line $out [format "%-36s %12d" "hold pads" [llength $padded]]
report_line $out [format "%-36s %12d" "gates left dead" [llength $dead_gates]]
report_line $out [format "%-36s %12d" "open inputs" $floating]
report_line $out [format "%-36s %12d" "router violations" $violations]
report_stage_figures $out
close $out
file rename -force $flow_dir/reports/metal_eco.txt.part $flow_dir/reports/metal_eco.txt

if {$changed} { error "metal eco: $changed cells were added, moved, removed or resized" }
if {$floating} { error "metal eco: $floating inputs are open" }
if {$violations} { error "metal eco: $violations router violations" }

# the chain file with the used spare flops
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
set used_out [open $flow_dir/reports/spares_used.tsv w]
puts $used_out [join {instance master use distance_um} \t]
foreach name [lsort [dict keys $used]] {
  lassign [dict get $used $name] master purpose gap
  puts $used_out [join [list $name $master $purpose [format %.1f [expr {double($gap) / $dbu}]]] \t]
}
close $used_out
set stitch_out [open $flow_dir/reports/metal_eco_scan.tsv w]
puts $stitch_out [join {instance register chain position after gap_um} \t]
foreach row $stitched { puts $stitch_out [join [lrange $row 0 5] \t] }
close $stitch_out

save_stage metal_eco
write_def $flow_dir/final.def.part
file rename -force $flow_dir/final.def.part $flow_dir/final.def
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $flow_dir/final.v.part
file rename -force $flow_dir/final.v.part $flow_dir/final.v
