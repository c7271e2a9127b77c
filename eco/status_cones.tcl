# Cones of the status ECO, read from the netlist of the patched RTL
#
# The registers that the patch adds are those of the patched netlist that
# the layout of 1.1 lacks. The registers and clock gates whose logic changes
# are those whose fan-in cone reaches a new register. Each cone is traced
# back to registers, ports and the reset selects. A net that reaches such a
# start through buffers and inverters alone is a start too, with the parity
# of its inverters, so that the layout's own buffer trees serve it. The
# cones go to a Tcl file that eco/status_wait.tcl reads.
#
# Settings from the environment: ECO_NETLIST (the patched netlist),
# ECO_START_NETLIST (the netlist of 1.1), ECO_CONES (the file to write).

source flow/settings.tcl
source eco/status_settings.tcl

foreach lib [concat $slow_libs [list $sram_lib]] { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_verilog $::env(ECO_NETLIST)
link_design tambour_pmd
set block [ord::get_db_block]

# registers of 1.1, by name
set start_file [open $::env(ECO_START_NETLIST)]
set start_text [read $start_file]
close $start_file
set start_registers [dict create]
foreach {match name} [regexp -all -inline -line {^\s*(?:SDF|DFF|ICG)\S*\s+\\?(\S+)\s*\(} $start_text] {
  dict set start_registers $name 1
}
unset start_text

proc is_sequential {inst} {
  return [regexp $::eco_sequential_masters [[$inst getMaster] getName]]
}

proc is_boundary {inst} {
  if {[is_sequential $inst]} { return 1 }
  foreach pattern $::eco_kept_cells {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The start behind a net: {root pin parity}, where root is a register, a
# kept cell or port:NAME, if buffers and inverters alone lie between them
proc start_of {net} {
  set parity 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port:[$bterm getName] {} $parity] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[is_boundary $inst]} { return [list [$inst getName] [[$driver getMTerm] getName] $parity] }
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    } elseif {[regexp {^INV} $master]} {
      set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
      set parity [expr {1 - $parity}]
    } else {
      return {}
    }
    set net [$input getNet]
  }
}

# new registers, and the pins whose cones are traced
set new_registers {}
foreach inst [$block getInsts] {
  if {![is_sequential $inst]} continue
  if {[[$inst getMaster] isBlock]} continue
  if {![dict exists $start_registers [string map {\\ {}} [$inst getName]]]} { lappend new_registers $inst }
}
if {![llength $new_registers]} { error "status cones: the patched netlist adds no register" }

proc cone_of {iterm} {
  set cells [dict create]
  set starts [dict create]
  set work [list [$iterm getNet]]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {$net eq "NULL"} { error "status cones: an unconnected pin in the cone of [[$iterm getInst] getName]" }
    set start [start_of $net]
    if {[llength $start]} {
      dict set starts [$net getName] $start
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "status cones: net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {[dict exists $cells [$inst getName]]} continue
    dict set cells [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend work [$input getNet] }
    }
  }
  return [list $cells $starts]
}

proc starts_reach {starts names} {
  dict for {net start} $starts {
    if {[lindex $start 0] in $names} { return 1 }
  }
  return 0
}

set new_names [lmap inst $new_registers { $inst getName }]
set targets {}
foreach inst [$block getInsts] {
  if {![is_sequential $inst] || [[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin ni $eco_data_pins} continue
    set cone [cone_of $iterm]
    if {[$inst getName] in $new_names || [starts_reach [lindex $cone 1] $new_names]} {
      lappend targets [list $inst $pin $iterm $cone]
    }
  }
}

# the file for the ECO
set cells [dict create]
set starts [dict create]
set out [open $::env(ECO_CONES).part w]
puts $out "# Cones of the status ECO, written by eco/status_cones.tcl from $::env(ECO_NETLIST)"
puts $out "set cone_targets {"
foreach target $targets {
  lassign $target inst pin iterm cone
  puts $out "  [list [list [$inst getName] $pin [[$iterm getNet] getName] [expr {[$inst getName] in $new_names}]]]"
  set cells [dict merge $cells [lindex $cone 0]]
  set starts [dict merge $starts [lindex $cone 1]]
}
puts $out "}"
puts $out "set cone_new_registers {"
foreach inst $new_registers {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
  }
  puts $out "  [list [list [$inst getName] [[$inst getMaster] getName] $pins]]"
}
puts $out "}"
puts $out "set cone_cells {"
foreach name [lsort [dict keys $cells]] {
  set inst [dict get $cells $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
  }
  puts $out "  [list [list $name [[$inst getMaster] getName] $pins]]"
}
puts $out "}"
puts $out "set cone_starts {"
foreach net [lsort [dict keys $starts]] {
  puts $out "  [list [list $net {*}[dict get $starts $net]]]"
}
puts $out "}"
close $out
file rename -force $::env(ECO_CONES).part $::env(ECO_CONES)

puts "status cones: [llength $new_registers] new registers, [llength $targets] pins traced, [dict size $cells] cells, [dict size $starts] starts"
foreach target $targets {
  lassign $target inst pin iterm cone
  puts [format "  %-60s %-4s %3d cells" [$inst getName] $pin [dict size [lindex $cone 0]]]
}
