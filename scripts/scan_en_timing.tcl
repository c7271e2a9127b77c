# Timing of one routed layout in one mode at one corner, with given
# parasitics: worst slacks and failing endpoints of setup and hold, the
# paths from scan_en by kind of endpoint (scan enables of the flops, test
# enables of the clock gates, anything else) and the worst paths in full.
#
# Settings from the environment:
#   TIMING_DB      routed database
#   TIMING_SDC     constraints of the mode
#   TIMING_CORNER  SS, TT or FF; one corner a session, so that no corner's
#                  delays reach another's
#   TIMING_SPEF    parasitics of that corner
#   TIMING_LABEL   name of the layout and constraints in the report
#   CHECK_REPORT   report file (tools/check.sh sets it)
# Lines of the report that start with "figure" are read by
# scripts/scan_en_table.py.

source flow/settings.tcl
set report_file $::env(CHECK_REPORT)
foreach name {TIMING_DB TIMING_SDC TIMING_CORNER TIMING_SPEF TIMING_LABEL} {
  if {![info exists ::env($name)]} { error "scan_en_timing: $name is not set" }
}
set corner $::env(TIMING_CORNER)
set label $::env(TIMING_LABEL)
foreach file [list $::env(TIMING_DB) $::env(TIMING_SDC) $::env(TIMING_SPEF)] {
  if {![file exists $file]} { error "scan_en_timing: $file is missing" }
}
if {$corner ni {SS TT FF}} { error "scan_en_timing: corner $corner is not SS, TT or FF" }

# The corner's libraries: those of the flow's slow list with the corner's name
foreach lib [concat $slow_libs [list $sram_lib]] {
  set lib [string map [list _SS_ _${corner}_] $lib]
  if {![file exists $lib]} { error "scan_en_timing: $lib is missing" }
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
proc ps {seconds_or_ps} { format %.1f $seconds_or_ps }

line "Timing of $label at $corner"
line "layout: $::env(TIMING_DB)"
line "constraints: $::env(TIMING_SDC)"
line "parasitics: $::env(TIMING_SPEF)"
line ""

# whole design
foreach {kind delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set tns [total_negative_slack -$delay]
  set failing [llength [find_timing_paths -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max -0.00001]]
  line [format "figure %s %s %s worst_ps %.1f tns_ps %.1f failing %d" $label $corner $kind $worst $tns $failing]
}

# paths from scan_en, one for each endpoint, by kind of endpoint
proc endpoint_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {[string match ICG* $master] && $port eq "SE"} { return gate_te }
  if {[string match SDF* $master] && $port eq "SE"} { return flop_se }
  return other
}

set scan_en [get_ports scan_en]
foreach {kind delay} {setup max hold min} {
  set counts [dict create flop_se 0 gate_te 0 other 0]
  set failing [dict create flop_se 0 gate_te 0 other 0]
  set worst [dict create]
  set worst_path [dict create]
  set paths [find_timing_paths -from $scan_en -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set seen [dict create]
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    # the worst path of each endpoint comes first
    set name [get_full_name $endpoint]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set class [endpoint_kind $endpoint]
    set slack [get_property $path slack]
    dict incr counts $class
    if {$slack < 0} { dict incr failing $class }
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
      dict set worst_path $class [get_full_name $endpoint]
    }
  }
  foreach class {flop_se gate_te other} {
    if {[dict get $counts $class]} {
      line [format "figure %s %s scan_en_%s_%s endpoints %d worst_ps %.1f failing %d at %s" \
        $label $corner $kind $class [dict get $counts $class] [dict get $worst $class] \
        [dict get $failing $class] [dict get $worst_path $class]]
    } else {
      line [format "figure %s %s scan_en_%s_%s endpoints 0" $label $corner $kind $class]
    }
  }
}

# endpoints that fail and are not reached from scan_en, by startpoint
foreach {kind delay} {setup max hold min} {
  set others [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max -0.00001] {
    set start [get_full_name [get_property $path startpoint]]
    if {$start eq "scan_en"} continue
    dict lappend others $start [get_property $path slack]
  }
  set count 0
  dict for {start slacks} $others { incr count [llength $slacks] }
  line [format "figure %s %s %s_failing_not_from_scan_en %d" $label $corner $kind $count]
  foreach start [lrange [lsort [dict keys $others]] 0 9] {
    set slacks [dict get $others $start]
    line [format "  %s: %d endpoints, worst %.1f ps" $start [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
}
line ""

# the worst paths from scan_en in full
foreach delay {min max} {
  line "worst paths from scan_en, [expr {$delay eq "min" ? "hold" : "setup"}]"
  with_output_to_variable text {
    report_checks -from $scan_en -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 1
  }
  line $text
}
close $out
file rename -force $report_file.part $report_file
