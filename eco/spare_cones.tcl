# The cones of eco/status_cones.tcl as one Verilog module, for mapping onto
# the functions that the spare islands hold
#
# Each start becomes an input named for its register, kept cell or port,
# taken without inversion; a start behind an odd number of inverters is
# inverted inside the module, so that the mapping and not a spare inverter
# of its own absorbs it. Each cone target becomes an output. A file of Tcl
# names the ports for eco/metal_eco.tcl.
#
# Settings from the environment: ECO_CONES (the cones), CONES_VERILOG and
# CONES_PORTS (the files to write).

source flow/settings.tcl
source $::env(ECO_CONES)

foreach lib $slow_libs { read_liberty $lib }

# the function of a cell's output, with its pins replaced by nets
proc cell_expression {master pins} {
  set cell [sta::find_liberty_cell $master]
  if {$cell eq "NULL"} { error "spare cones: no library cell $master" }
  set iterator [$cell liberty_port_iterator]
  set output ""
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port function] ne ""} {
      if {$output ne ""} { error "spare cones: $master has more than one output" }
      set output [$port bus_name]
      set function [$port function]
    }
  }
  $iterator finish
  if {$output eq ""} { error "spare cones: $master has no output function" }
  set expression $function
  foreach {pin net} $pins {
    if {$pin eq $output} continue
    set expression [regsub -all "\\m$pin\\M" $expression "@<$net>"]
  }
  if {[regexp {[A-Za-z]} [regsub -all {@<[^>]*>} $expression ""]]} {
    error "spare cones: $master's function $function has a pin that is not connected"
  }
  return [list $output [string map {* " & " + " | " ! "~" ^ " ^ "} $expression]]
}

# inputs: one for each start's root and pin
set start_of [dict create]
set inputs [dict create]
foreach entry $cone_starts {
  lassign $entry net root pin parity
  set key [list $root $pin]
  if {![dict exists $inputs $key]} { dict set inputs $key start_[dict size $inputs] }
  dict set start_of $net [list [dict get $inputs $key] $parity]
}

proc net_term {net} {
  if {[dict exists $::start_of $net]} {
    lassign [dict get $::start_of $net] port parity
    return [expr {$parity ? "~$port" : $port}]
  }
  return "wire_[string map {_ {} \\ {} \[ _ \] _ \$ _} $net]"
}

# the cells, and the targets as outputs
set assigns {}
set wires {}
foreach entry $cone_cells {
  lassign $entry name master pins
  lassign [cell_expression $master $pins] output expression
  set output_net [dict get $pins $output]
  if {[dict exists $start_of $output_net]} { error "spare cones: cell $name drives start $output_net" }
  regsub -all {@<([^>]*)>} $expression {[net_term {\1}]} expression
  set expression [subst -nobackslashes -novariables $expression]
  lappend wires [net_term $output_net]
  lappend assigns "  assign [net_term $output_net] = $expression;"
}
set outputs {}
set index 0
foreach target $cone_targets {
  lassign $target name pin net is_new
  lappend outputs [list target_$index $name $pin $net $is_new]
  lappend assigns "  assign target_$index = [net_term $net];"
  incr index
}

set out [open $::env(CONES_VERILOG).part w]
puts $out "// Cones of the status fix, written by eco/spare_cones.tcl from $::env(ECO_CONES)"
puts $out "module status_cones ("
set ports {}
dict for {key port} $inputs { lappend ports "  input wire $port" }
foreach output $outputs { lappend ports "  output wire [lindex $output 0]" }
puts $out [join $ports ",\n"]
puts $out ");"
foreach wire [lsort -unique $wires] { puts $out "  wire $wire;" }
puts $out [join $assigns \n]
puts $out "endmodule"
close $out
file rename -force $::env(CONES_VERILOG).part $::env(CONES_VERILOG)

set out [open $::env(CONES_PORTS).part w]
puts $out "# Ports of the cone module, written by eco/spare_cones.tcl"
puts $out "set cone_inputs {"
dict for {key port} $inputs { puts $out "  [list [list $port {*}$key]]" }
puts $out "}"
puts $out "set cone_outputs {"
foreach output $outputs { puts $out "  [list $output]" }
puts $out "}"
close $out
file rename -force $::env(CONES_PORTS).part $::env(CONES_PORTS)

puts "spare cones: [dict size $inputs] inputs, [llength $outputs] outputs, [llength $cone_cells] cells"
