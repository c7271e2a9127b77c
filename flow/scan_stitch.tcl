# Scan chains stitched by location: chains 0 to 10 over the core_clk flops, chain 11 over the ring_clk flops

source flow/common.tcl
load_stage global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock of a flop is the port that its CLK pin reaches back through
# clock gates, buffers and inverters.
proc clock_root {net} {
  global root_of_net
  if {[info exists root_of_net($net)]} { return $root_of_net($net) }
  set root ""
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set root [[lindex $bterms 0] getName]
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

# A flop whose data comes straight from a flop of the other clock is the
# first stage of a synchronizer, and no chain may end on it.
proc first_sync_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[$source findITerm CLK] ne "NULL"} {
      return [expr {[clock_root [[$source findITerm CLK] getNet]] ne $clock}]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by clock
set flops [dict create core_clk {} ring_clk {}]
set unknown {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {[dict exists $flops $clock]} {
    dict lappend flops $clock $inst
  } else {
    lappend unknown [$inst getName]
  }
}
if {[llength $unknown]} {
  error "[llength $unknown] scan flops reach neither core_clk nor ring_clk, such as [lindex $unknown 0]"
}

# Flops are ordered in a serpentine over bands of the core, so that each
# chain covers one compact stretch and neighbours in a chain sit close.
set band [expr {round($scan_band * $dbu)}]
proc serpentine {insts} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc pin_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set chains {}
set ordered [serpentine [dict get $flops core_clk]]
set count [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list $chain core_clk [lrange $ordered $first $last]]
}
lappend chains [list $ring_chain ring_clk [serpentine [dict get $flops ring_clk]]]

proc connect_net {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

set records {}
set summary {}
foreach entry $chains {
  lassign $entry chain clock members
  if {![llength $members]} { error "scan chain $chain has no flops" }
  set head [pin_center scan_in\[$chain\]]
  if {[distance [center [lindex $members end]] $head] < [distance [center [lindex $members 0]] $head]} {
    set members [lreverse $members]
  }
  for {set last [expr {[llength $members] - 1}]} {$last > 0 && [first_sync_stage [lindex $members $last] $clock]} {incr last -1} {
    set members [lreplace $members $last-1 $last [lindex $members $last] [lindex $members $last-1]]
  }
  if {[first_sync_stage [lindex $members end] $clock]} {
    error "scan chain $chain can only end on a synchronizer's first stage"
  }

  # scan_in to the first flop, each QN on to the next SI
  set in_port [$block findBTerm scan_in\[$chain\]]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $in_port connect $net
  }
  set position 0
  foreach inst $members {
    connect_net [$inst findITerm SI] $net
    set net [output_net $inst]
    lappend records "$chain\t$clock\t$position\t[string map {\\ {}} [$inst getName]]\t[expr {($position + 1) % 2}]"
    incr position
  }

  # The last QN takes over the port buffer that held scan_out low.
  set out_port [$block findBTerm scan_out\[$chain\]]
  set port_net [$out_port getNet]
  set driver [driver_of $port_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    connect_net [[$driver getInst] findITerm A] $net
  } else {
    if {$driver ne ""} { $driver disconnect }
    $out_port disconnect
    $out_port connect $net
  }
  lappend summary [format "chain %2d %-8s %5d flops, scan_out %s" $chain $clock [llength $members] \
    [expr {[llength $members] % 2 ? "inverted" : "upright"}]]
}

# Tie cells that held the scan outputs low and now drive nothing go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
}

# chain record for the scan shift test
set record [open $flow_dir/scan_chains.tsv.part w]
puts $record "# The scan flops drive QN alone, so every stage inverts. scan_out shows the bit"
puts $record "# taken at scan_in length cycles earlier, inverted when the length is odd, and"
puts $record "# parity counts the inversions from scan_in to the QN of that flop."
foreach line $summary {
  puts $line
  puts $record "# $line"
}
puts $record "chain\tclock\tposition\tinstance\tparity"
foreach line $records { puts $record $line }
close $record
file rename -force $flow_dir/scan_chains.tsv.part $flow_dir/scan_chains.tsv

save_stage scan_stitch 1
