# Reach of a spare island: slack at SS of a flop, four spare gates and a
# flop, with every net running to the island and back (twice the distance
# as one wire), at the speed grade's period and uncertainty with the 5%
# derate. The clock is ideal, so the clock tree's skew is left out.
#
# Settings from the environment: REACH_DIR (scratch folder), REACH_REPORT.

source flow/settings.tcl
source eco/spare_settings.tcl

set period 813.8
set uncertainty 27.0
set derate 0.05
set distances {0 10 20 30 40 60}

# wire per um of the platform's signal estimate (kohm and pF per um)
set wire_resistance 0.0323151
set wire_capacitance 0.000173323

foreach lib $slow_libs { read_liberty $lib }

set chains {
  "four NAND2"      {NAND2x1 NAND2x1 NAND2x1 NAND2x1}
  "NAND2 and NOR2"  {NAND2x1 NOR2x1 NAND2x1 NOR2x1}
  "mixed"           {NAND2x1 AOI21x1 NOR2x1 XOR2x1}
}
set flop SDFHx1_ASAP7_75t_L

# one module with a chain for each kind, every gate input on the chain
file mkdir $::env(REACH_DIR)
set verilog [file join $::env(REACH_DIR) reach.v]
set out [open $verilog w]
puts $out "module reach (input clock, input data, output \[[expr {[llength $chains] / 2 - 1}]:0\] result);"
set nets {}
set index 0
foreach {name gates} $chains {
  set previous c${index}_q
  puts $out "  wire $previous;"
  puts $out "  $flop c${index}_first (.CLK(clock), .D(data), .SE(1'b0), .SI(1'b0), .QN($previous));"
  lappend nets [list $previous c${index}_first QN]
  set stage 0
  foreach gate $gates {
    set master ${gate}_ASAP7_75t_L
    set output c${index}_n$stage
    # one input on the chain, the others at the value that passes it
    set inputs [dict get {
      NAND2x1 {A @ B 1'b1} NOR2x1 {A @ B 1'b0} AOI21x1 {A1 @ A2 1'b1 B 1'b0} XOR2x1 {A @ B 1'b0}
    } $gate]
    set inputs [lmap {pin value} $inputs { format ".%s(%s)" $pin [string map [list @ $previous] $value] }]
    puts $out "  wire $output;"
    puts $out "  $master c${index}_g$stage ([join $inputs {, }], .Y($output));"
    lappend nets [list $output c${index}_g$stage Y]
    set previous $output
    incr stage
  }
  puts $out "  $flop c${index}_last (.CLK(clock), .D($previous), .SE(1'b0), .SI(1'b0), .QN(result\[$index\]));"
  incr index
}
puts $out "endmodule"
close $out

read_verilog $verilog
link_design reach
create_clock -name core_clk -period $period [get_ports clock]
set_clock_uncertainty -setup $uncertainty [get_clocks core_clk]
set_input_delay 0 -clock core_clk [get_ports data]
set_timing_derate -late [expr {1.0 + $derate}]
set_timing_derate -early [expr {1.0 - $derate}]

# Each net as one pi section: the driver, a wire of twice the distance,
# and its loads at the far end.
proc write_parasitics {file length} {
  global nets wire_resistance wire_capacitance
  set out [open $file w]
  puts $out "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"reach\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $out "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
  puts $out "*T_UNIT 1 PS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  foreach entry $nets {
    lassign $entry net driver pin
    set capacitance [expr {$length * $wire_capacitance}]
    set resistance [expr {max($length * $wire_resistance, 0.0001)}]
    set loads {}
    foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      lappend loads [get_full_name $load]
    }
    puts $out "*D_NET $net [format %.6f $capacitance]"
    puts $out "*CONN\n*I $driver:$pin O"
    foreach load $loads { puts $out "*I [string map {/ :} $load] I" }
    puts $out "*CAP\n1 $driver:$pin [format %.6f [expr {$capacitance / 2}]]\n2 $net:1 [format %.6f [expr {$capacitance / 2}]]"
    puts $out "*RES\n1 $driver:$pin $net:1 [format %.6f $resistance]"
    set count 2
    foreach load $loads { puts $out "[incr count] $net:1 [string map {/ :} $load] 0.0001" }
    puts $out "*END\n"
  }
  close $out
}

set rows {}
foreach distance $distances {
  set file [file join $::env(REACH_DIR) reach_$distance.spef]
  write_parasitics $file [expr {2.0 * $distance}]
  read_spef $file
  set row [list $distance]
  set index 0
  foreach {name gates} $chains {
    set path [find_timing_paths -to [get_pins c${index}_last/D] -path_delay max]
    lappend row [format %+.0f [get_property $path slack]]
    incr index
  }
  lappend rows $row
}

set out [open $::env(REACH_REPORT) w]
puts $out "Slack (ps) at SS of a flop, four spare gates and a flop, each net twice the distance long,"
puts $out "$period ps, $uncertainty ps setup uncertainty, [expr {round($derate * 100)}]% derate, ideal clock"
puts $out ""
set header [format "%-12s" "distance um"]
foreach {name gates} $chains { append header [format " %16s" $name] }
puts $out $header
foreach row $rows {
  set line [format "%-12s" [lindex $row 0]]
  foreach slack [lrange $row 1 end] { append line [format " %16s" $slack] }
  puts $out $line
}
close $out
puts [read [open $::env(REACH_REPORT)]]
