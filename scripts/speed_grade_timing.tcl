# Setup timing of one routed layout in the functional mode at one corner,
# for the plan of a speed grade: the endpoints that miss, by unit and by
# register (the pipeline stage), a histogram of their slack, and for the
# worst paths how much of the delay is in cells, in wires and in the clock
# skew between launch and capture, with the slack of the stages next door.
#
# Settings from the environment:
#   TIMING_DB      routed database
#   TIMING_SDC     constraints of the functional mode at the period to study
#   TIMING_CORNER  SS, TT or FF; one corner a session
#   TIMING_SPEF    parasitics of that corner
#   TIMING_LABEL   name of the layout and constraints in the report
#   TIMING_PATHS   number of worst paths to take apart (default 10)
#   CHECK_REPORT   report file (tools/check.sh sets it)

source flow/settings.tcl
set report_file $::env(CHECK_REPORT)
foreach name {TIMING_DB TIMING_SDC TIMING_CORNER TIMING_SPEF TIMING_LABEL} {
  if {![info exists ::env($name)]} { error "speed_grade_timing: $name is not set" }
}
set corner $::env(TIMING_CORNER)
set label $::env(TIMING_LABEL)
set path_count [expr {[info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 10}]
foreach file [list $::env(TIMING_DB) $::env(TIMING_SDC) $::env(TIMING_SPEF)] {
  if {![file exists $file]} { error "speed_grade_timing: $file is missing" }
}
if {$corner ni {SS TT FF}} { error "speed_grade_timing: corner $corner is not SS, TT or FF" }

foreach lib [concat $slow_libs [list $sram_lib]] {
  set lib [string map [list _SS_ _${corner}_] $lib]
  if {![file exists $lib]} { error "speed_grade_timing: $lib is missing" }
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set out [open $report_file.part w]
proc line {text} {
  puts $text
  puts $::out $text
}

line "Setup timing of $label at $corner"
line "layout: $::env(TIMING_DB)"
line "constraints: $::env(TIMING_SDC) (core_clk period [get_property [get_clocks core_clk] period] ps)"
line "parasitics: $::env(TIMING_SPEF)"
line ""

set worst [worst_slack -max]
set tns [total_negative_slack -max]
set failing_paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max -0.00001 -sort_by_slack]
line [format "figure %s %s setup worst_ps %.1f tns_ps %.1f failing %d" $label $corner $worst $tns \
  [llength $failing_paths]]
line ""

# unit: the first level of the hierarchy in the flat names; register: the
# name without bit indices, which is one pipeline stage of a unit
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  set first [lindex [split $name .] 0]
  if {[string match u_* $first]} { return $first }
  return top
}
proc register_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[get_property $pin is_port]} { return "port [regsub {\[[0-9]+\]$} $name {}]" }
  set inst [get_full_name [get_cells -of_objects $pin]]
  set inst [string map {\\ {}} $inst]
  regsub -all {\[[0-9]+\]} $inst {} base
  regsub {_[0-9]+$} $base {} base_no_bit
  return $base
}

# port paths, and the fan-in cones of the failing endpoints back to registers
proc worst_of {args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "none" }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
line [format "figure %s %s port rx_inputs_ps %s rx_ready_ps %s dec_inputs_ps %s dec_outputs_ps %s" $label $corner \
  [worst_of -from [get_ports -filter "direction == input" rx_*]] [worst_of -to [get_ports rx_ready]] \
  [worst_of -from [get_ports -filter "direction == input" dec_*]] \
  [worst_of -to [get_ports -filter "direction == output" dec_*]]]
if {[llength $failing_paths]} {
  set endpoints [lmap path $failing_paths { get_property $path endpoint }]
  set cone [get_fanin -to $endpoints -flat -only_cells]
  set registers 0
  foreach cell $cone { if {[get_property $cell is_sequential]} { incr registers } }
  line [format "figure %s %s cone cells %d registers %d" $label $corner [llength $cone] $registers]
}
line ""

set units [dict create]
set registers [dict create]
set bins [dict create]
foreach path $failing_paths {
  set endpoint [get_property $path endpoint]
  set slack [get_property $path slack]
  set register [register_of $endpoint]
  set unit [unit_of $register]
  if {[string match "port *" $register]} { set unit ports }
  dict lappend units $unit $slack
  dict lappend registers $register $slack
  set bin [expr {int(floor(-$slack / 10.0)) * 10}]
  dict incr bins $bin
}

line "failing endpoints by unit"
line [format "  %-28s %9s %9s" unit endpoints "worst ps"]
foreach unit [lsort [dict keys $units]] {
  set slacks [dict get $units $unit]
  line [format "  %-28s %9d %9.1f" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
line ""
line "failing endpoints by register (pipeline stage), worst first"
line [format "  %-60s %9s %9s" register endpoints "worst ps"]
set rows {}
dict for {register slacks} $registers {
  lappend rows [list $register [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row register count slack
  line [format "  %-60s %9d %9.1f" $register $count $slack]
}
line ""
line "failing endpoints by slack"
foreach bin [lsort -integer [dict keys $bins]] {
  line [format "  -%d to -%d ps: %d" $bin [expr {$bin + 10}] [dict get $bins $bin]]
}
line ""

# Arrival of the rising clock edge at a clock pin: the late one at a
# launching register and the early one at a capturing register, as setup
# takes them
proc clock_arrival {pin clock side} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [set $side]
}
proc clock_pin_of {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "is_clock"]
  if {![llength $pins]} { return "" }
  return [lindex $pins 0]
}

proc worst_slack_of {args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "" }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# The worst paths taken apart: cells (from the launching register's output
# on, so clock to output is left out), wires,
# depth, and the clock arrival at launch and capture; then the worst slack
# into the launching register (the stage before) and out of the capturing
# one (the stage after), which says whether a clock moved by useful skew
# has room on its other side.
line "worst paths, one for each endpoint"
line "  launch: late clock arrival at the launching register; capture: early arrival at the capturing one;"
line "  skew: capture - launch as setup takes it (derates included); crpr: the pessimism that the path gets back"
line [format "  %7s %7s %7s %6s %7s %7s %7s %7s %7s %7s  %s" slack cells wires depth launch capture skew crpr \
  before after "startpoint -> endpoint"]
set seen 0
foreach path [lrange $failing_paths 0 [expr {$path_count - 1}]] {
  set points [get_property $path points]
  set cell 0.0
  set wire 0.0
  set depth 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cell [expr {$cell + $step}]
        incr depth
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous $arrival
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch ""
  set capture ""
  set before ""
  set after ""
  if {![get_property $start is_port]} {
    set start_cell [get_cells -of_objects $start]
    set clock_pin [clock_pin_of $start_cell]
    if {$clock_pin ne ""} { set launch [clock_arrival $clock_pin core_clk late] }
    set before [worst_slack_of -to [get_pins -of_objects $start_cell -filter "direction == input"]]
  }
  if {![get_property $end is_port]} {
    set end_cell [get_cells -of_objects $end]
    set clock_pin [clock_pin_of $end_cell]
    if {$clock_pin ne ""} { set capture [clock_arrival $clock_pin core_clk early] }
    set after [worst_slack_of -from $end_cell]
  }
  set skew ""
  if {$launch ne "" && $capture ne ""} { set skew [format %.1f [expr {$capture - $launch}]] }
  set crpr ""
  with_output_to_variable text {
    report_checks -path_delay max -through $start -to $end -format full_clock_expanded -digits 1
  }
  if {[regexp {\n\s*([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $text -> value]} { set crpr $value }
  foreach name {launch capture} {
    if {[set $name] ne ""} { set $name [format %.1f [set $name]] }
  }
  line [format "  %7.1f %7.1f %7.1f %6d %7s %7s %7s %7s %7s %7s  %s -> %s" [get_property $path slack] $cell $wire \
    $depth $launch $capture $skew $crpr $before $after [get_full_name $start] [get_full_name $end]]
}
line ""

line "the worst path in full"
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
}
line $text
close $out
file rename -force $report_file.part $report_file
