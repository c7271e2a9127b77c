# Read-back of a timing model of tambour_pmd in the timer

set design tambour_pmd
set liberty $::env(LIBERTY)
set loads_sdc $::env(LOADS_SDC)
set transition $::env(PORT_TRANSITION)
set work $::env(WORK_DIR)
set classes {rx_ dec_ ring_in_ ring_out_ scan_}

read_liberty $liberty
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  error "$liberty holds no cell $design"
}
set library [get_name [[lindex $cells 0] liberty_library]]

# pins, bits of a bus one by one
set ports {}
set bits {}
set clocks {}
foreach port [get_lib_pins $library/$design/*] {
  if {[$port is_pwr_gnd] || [$port is_bus_bit]} continue
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
    set members [$port member_iterator]
    while {[$members has_next]} { lappend bits [get_name [$members next]] }
    $members finish
  } else {
    lappend bits $name
    if {[get_property $port is_clock]} { lappend clocks $name }
  }
  lappend ports [list $name [sta::liberty_port_direction $port] $range]
}
puts "liberty: cell $library/$design, [llength $bits] pins"
puts "liberty: clock pins [join $clocks { }]"

# A wrapper whose ports meet the cell's pins one to one, so that the model
# is timed at the transition and loads given here.
set wrapper $work/[file rootname [file tail $liberty]]_wrapper.v
file mkdir $work
set out [open $wrapper w]
puts $out "module views_top ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction range
  puts $out "  $direction $range $name;"
}
puts $out "  $design block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design views_top

foreach clock $clocks {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_input_transition $transition [all_inputs]
set_clock_transition $transition [all_clocks]
set in [open $loads_sdc]
foreach line [split [read $in] \n] {
  if {[regexp {^set_load } $line]} { eval $line }
}
close $in
puts "liberty: arcs at $transition ps on every input and the loads of [file tail $loads_sdc]"

# The first and the last port of each class and direction
set chosen {}
foreach class $classes {
  foreach direction {input output} {
    set names [lsort -dictionary [lmap bit $bits {
      if {[string first $class $bit] != 0 || [sta::liberty_port_direction \
        [get_lib_pins $library/$design/$bit]] ne $direction} continue
      set bit
    }]]
    if {[llength $names]} { lappend chosen {*}[lsort -unique [list [lindex $names 0] [lindex $names end]]] }
  }
}

set roles {setup setup hold hold recovery recovery removal removal "Reg Clk to Q" clock_to_output}
foreach clock $clocks {
  set vertex [lindex [[get_pins block/$clock] vertices] 0]
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set port [get_name [$edge to_pin]]
    if {$port ni $chosen || ![dict exists $roles [$edge role]]} continue
    set values {}
    foreach arc [$edge timing_arcs] {
      lappend values [$arc to_edge_name] [lindex [$edge arc_delay_strings $arc 0 3] end]
    }
    puts "arc $port $clock [dict get $roles [$edge role]] $values"
  }
  $edges finish
}
