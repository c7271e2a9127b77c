# Holds the placed design and the flow's settings to the floorplan and the scan plan

set failures 0
set checks 0

proc check {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "pass: $text"
  } else {
    incr failures
    puts "FAIL: $text"
  }
}

proc finish {} {
  global failures checks
  puts "check_floorplan: $checks checks, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

set flow_dir $::env(FLOW_DIR)
set settings $::env(CHECK_SETTINGS)
foreach file [list $settings $flow_dir/scan_swap.def $flow_dir/detail_place.def $flow_dir/scan_chains.tsv] {
  if {![file readable $file]} {
    check 0 "$file can be read"
    finish
  }
}
source $settings

# The plan's figures: those of tambour_pmd unless the settings give a
# variant's own
foreach {name value} {plan_target_utilization 0.53 plan_aspect 1.6 plan_utilization 53.0 plan_die_area {}
    plan_unit_order {} plan_east_units {}} {
  if {![info exists $name]} { set $name $value }
}

# settings
check [expr {$signal_layers eq "M2-M7"}] "signals route on M2 to M7 (settings: $signal_layers)"
lassign [split $clock_layers -] low high
check [expr {$low in {M2 M3 M4 M5 M6 M7} && $high in {M2 M3 M4 M5 M6 M7}}] \
  "clocks route within M2 to M7 (settings: $clock_layers)"
lassign $sram_channel_range least widest
check [expr {$least >= 12.0 && $widest <= 16.0 && $least <= $widest}] \
  "SRAM channels are kept within 12 to 16 um (settings: $sram_channel_range)"
check [expr {$target_utilization == $plan_target_utilization && $aspect_ratio == $plan_aspect}] \
  "outline aims at [expr {round(100 * $plan_target_utilization)}]% utilization and $plan_aspect:1 (settings: $target_utilization, $aspect_ratio)"
check [expr {$scan_chains == 12 && $core_chains == 11 && $ring_chain == 11}] \
  "12 scan chains, 11 of core_clk and chain 11 of ring_clk (settings: $scan_chains, $core_chains, $ring_chain)"

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_area {box} {
  expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

# utilization at the floorplan, with scan flops and before taps
read_def $flow_dir/scan_swap.def
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set area [expr {$area + [box_area [$inst getBBox]]}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set utilization [expr {100 * $area / [box_area $core]}]
check [expr {abs($utilization - $plan_utilization) <= 1.0}] \
  [format "utilization at the floorplan is near %.1f%% (%.2f%%)" $plan_utilization $utilization]
set aspect [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($aspect - $plan_aspect) <= 0.02}] [format "outline is %s:1, long side east-west (%.3f)" $plan_aspect $aspect]
if {$plan_die_area ne ""} {
  set die_area [box_area $die]
  check [expr {$die_area <= $plan_die_area}] [format "die area is within %.1f um2 (%.1f um2)" $plan_die_area $die_area]
}
odb::dbChip_destroy [[ord::get_db] getChip]

# placed design
read_def $flow_dir/detail_place.def
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# SRAM row: in pair P the SRAM named bank[B] with B under 2, even (B = 0) or
# odd (B = 1) is bank 2P+B, and bank[B] otherwise, or a single index, bank B
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [string map {\\ {}} [$inst getName]]
  set pair ""
  set bank -1
  regexp {pair\[([0-9]+)\]} $name -> pair
  set indexes [regexp -all -inline {\[([0-9]+)\]} $name]
  if {[regexp {bank\[([0-9]+)\]} $name -> bank]} {
    if {$bank < 2 && $pair ne ""} { set bank [expr {2 * $pair + $bank}] }
  } elseif {$pair ne "" && [regexp {(even|odd)} $name -> side]} {
    set bank [expr {2 * $pair + ($side eq "odd")}]
  } elseif {[llength $indexes] == 2} {
    set bank [lindex $indexes 1]
  }
  lappend srams [list $bank $inst]
}
set srams [lsort -integer -index 0 $srams]

# A bank of two SRAMs: the low half stands where the single SRAM would, and
# the high half on top of it, flipped north to south, at the same x.
if {[info exists srams_per_bank] && $srams_per_bank > 1} {
  set lows {}
  foreach entry $srams {
    lassign $entry bank inst
    if {![string match *u_mem_low* [$inst getName]]} continue
    lappend lows $entry
    set low_box [$inst getBBox]
    set high ""
    foreach other $srams {
      if {[lindex $other 0] == $bank && [string match *u_mem_high* [[lindex $other 1] getName]]} {
        set high [lindex $other 1]
      }
    }
    if {$high eq ""} {
      check 0 "bank $bank has a high half"
      continue
    }
    set high_box [$high getBBox]
    set want [expr {$bank % 2 ? "MX" : "R180"}]
    check [expr {[$high getOrient] eq $want}] "bank $bank high half is $want ([$high getOrient])"
    check [expr {[$high_box xMin] == [$low_box xMin]}] "bank $bank high half stands over its low half"
    set seam [microns [expr {[$high_box yMin] - [$low_box yMax]}]]
    check [expr {$seam >= max($sram_seam, 0.072) && $seam <= $sram_seam + 0.1}] \
      [format "bank %d halves are %.3f to %.3f um apart, the settings' seam and one step (%.3f)" \
      $bank [expr {max($sram_seam, 0.072)}] [expr {$sram_seam + 0.1}] $seam]
    check [expr {[$high getPlacementStatus] in {FIRM LOCKED COVER}}] "bank $bank high half is fixed ([$high getPlacementStatus])"
  }
  check [expr {[llength $srams] == 20}] "twenty SRAMs, two a bank ([llength $srams] found)"
  set all_srams $srams
  set srams $lows
}
check [expr {[lmap entry $srams { lindex $entry 0 }] eq {0 1 2 3 4 5 6 7 8 9}}] \
  "ten SRAMs, banks 0 to 9 ([llength $srams] found)"

set row_top 0
set previous ""
foreach entry $srams {
  lassign $entry bank inst
  set box [$inst getBBox]
  set row_top [expr {max($row_top, [$box yMax])}]
  set want [expr {$bank % 2 ? "R0" : "MY"}]
  check [expr {[$inst getOrient] eq $want}] "bank $bank is $want ([$inst getOrient])"
  check [expr {[$box yMin] == [$core yMin]}] "bank $bank stands on the south edge of the core"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "bank $bank is fixed ([$inst getPlacementStatus])"
  if {$previous ne ""} {
    set gap [microns [expr {[$box xMin] - [$previous xMax]}]]
    if {$bank % 2} {
      check [expr {$gap >= 12.0 && $gap <= 16.0}] [format "channel of pair %d is 12 to 16 um (%.3f)" [expr {$bank / 2}] $gap]
    } else {
      check [expr {$gap == 0}] [format "backs of banks %d and %d abut (gap %.3f um)" [expr {$bank - 1}] $bank $gap]
    }
  } else {
    check [expr {[$box xMin] == [$core xMin]}] "bank 0 stands at the west end of the core"
  }
  set previous $box
}

if {[info exists all_srams]} {
  foreach entry $all_srams { set row_top [expr {max($row_top, [[[lindex $entry 1] getBBox] yMax])}] }
}

# Keep-out: no standard cell comes within the halo of an SRAM.
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach entry $srams {
    set box [[lindex $entry 1] getBBox]
    set halo [expr {round($sram_halo * [$block getDbUnitsPerMicron]) - 1}]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr crowded
    }
  }
}
check [expr {$crowded == 0}] "no cell within $sram_halo um of an SRAM ($crowded found)"

# pin sides
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set wrong {}
set low {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [side_of $bterm]
  set want north
  foreach pattern $west_ports { if {[string match $pattern $name]} { set want west } }
  foreach pattern $east_ports { if {[string match $pattern $name]} { set want east } }
  if {$side ne $want} { lappend wrong "$name $side" }
  if {$side in {west east} && [[$bterm getBBox] yMin] <= $row_top} { lappend low $name }
}
check [expr {![llength $wrong]}] "pins west ($west_ports), east ($east_ports), the others north, none south ([lrange $wrong 0 3])"
check [expr {![llength $low]}] "west and east pins stand above the SRAM row ([lrange $low 0 3])"

# units along the data flow: their centres from west to east, and those
# that the plan puts in the east half
proc unit_centre {prefix} {
  global block
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $prefix.* [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  if {!$count} { return "" }
  microns [expr {$sum / $count}]
}
if {[llength $plan_unit_order]} {
  set centres {}
  foreach unit $plan_unit_order { lappend centres [unit_centre $unit] }
  set ordered [expr {"" ni $centres}]
  for {set i 1} {$ordered && $i < [llength $centres]} {incr i} {
    if {[lindex $centres $i] <= [lindex $centres [expr {$i - 1}]]} { set ordered 0 }
  }
  check $ordered "units from west to east: [join [lmap unit $plan_unit_order centre $centres {format "%s %s" $unit [expr {$centre eq "" ? "none" : [format %.1f $centre]}]}] {, }]"
}
foreach unit $plan_east_units {
  set centre [unit_centre $unit]
  set half [expr {[microns [expr {[$die xMin] + [$die xMax]}]] / 2}]
  check [expr {$centre ne "" && $centre > $half}] "$unit stands in the east half (centre [expr {$centre eq "" ? "none" : [format %.1f $centre]}] um)"
}

# scan chains against the netlist
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_root {net} {
  global root_of_net
  if {[info exists root_of_net($net)]} { return $root_of_net($net) }
  set root ""
  if {[llength [$net getBTerms]]} {
    set root [[lindex [$net getBTerms] 0] getName]
  } elseif {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    }
  }
  set root_of_net($net) $root
  return $root
}

# Repair may put buffers, or pairs of inverters, between two stages.
proc same_signal {net source} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $source} { return [expr {!$inverted}] }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} { return 0 }
    if {[regexp {^(INV|CKINV)} $master]} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# A spare flop whose clock is still on its tie cell stays outside the
# chains, with every input tied low.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}
set flops [dict create]
set idle_spares 0
set loose_spares 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[tied_low [$inst findITerm CLK]]} {
      incr idle_spares
      foreach pin {D SE SI} {
        if {![tied_low [$inst findITerm $pin]]} { incr loose_spares }
      }
      continue
    }
    dict set flops [string map {\\ {}} [$inst getName]] $inst
  }
  if {[regexp {^(u_core_reset|u_ring_reset)\.} [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    check [expr {![string match SDF* [[$inst getMaster] getName]]}] "reset synchronizer flop [$inst getName] is not scanned"
  }
}

set chains [dict create]
set chain_file [open $flow_dir/scan_chains.tsv]
foreach line [split [read $chain_file] \n] {
  if {$line eq "" || [string match #* $line] || [string match chain\t* $line]} continue
  lassign [split $line \t] chain clock position name parity
  dict lappend chains $chain [list $position $clock $name]
}
close $chain_file

check [expr {[lsort -integer [dict keys $chains]] eq {0 1 2 3 4 5 6 7 8 9 10 11}}] "12 chains, 0 to 11"
set seen [dict create]
set lengths {}
dict for {chain members} $chains {
  set members [lsort -integer -index 0 $members]
  set want [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
  if {$chain != $ring_chain} { lappend lengths [llength $members] }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set broken ""
  set strays 0
  foreach member $members {
    lassign $member position clock name
    if {![dict exists $flops $name]} {
      set broken "$name is no scan flop"
      break
    }
    set inst [dict get $flops $name]
    dict incr seen $name
    if {$clock ne $want || [clock_root [[$inst findITerm CLK] getNet]] ne $want} { incr strays }
    if {![same_signal [[$inst findITerm SI] getNet] $net]} {
      set broken "SI of $name is not on the stage before"
      break
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$broken eq ""} {
    if {![same_signal [[$block findBTerm "scan_out\[$chain\]"] getNet] $net]} {
      set broken "scan_out\[$chain\] is not driven by the last flop"
    }
  }
  check [expr {$broken eq ""}] "chain $chain runs from scan_in to scan_out, [llength $members] flops $broken"
  if {$broken eq ""} {
    set last [dict get $flops [lindex $members end 2]]
    set source [driver_of [[$last findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && $source ne "" && [regexp {^(BUF|INV|CKINV)} [[[$source getInst] getMaster] getName]]} {incr depth} {
      set source [driver_of [[[$source getInst] findITerm A] getNet]]
    }
    set crossing [expr {$source ne "" && [[$source getInst] findITerm CLK] ne "NULL" &&
      [clock_root [[[$source getInst] findITerm CLK] getNet]] ne $want}]
    check [expr {!$crossing}] "chain $chain does not end on a synchronizer's first stage"
  }
  check [expr {$strays == 0}] "chain $chain holds only $want flops ($strays others)"
}
check [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
  "core_clk chains are balanced ([tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops)"
if {$idle_spares} {
  check [expr {$loose_spares == 0}] "$idle_spares idle spare flops outside the chains, clock and inputs tied low ($loose_spares inputs are not)"
}
set missing [expr {[dict size $flops] - [dict size $seen]}]
set twice [llength [lsearch -all -inline -not -exact [dict values $seen] 1]]
check [expr {$missing == 0 && $twice == 0}] "every scan flop is in one chain ($missing left out, $twice twice)"
set scan_enable [[$block findBTerm scan_en] getNet]
set loose 0
dict for {name inst} $flops {
  if {![same_signal [[$inst findITerm SE] getNet] $scan_enable]} { incr loose }
}
check [expr {$loose == 0}] "every scan flop takes SE from scan_en ($loose do not)"

finish
