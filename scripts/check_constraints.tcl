# Constraints of one mode held against a layout stage: every name matches and every endpoint is timed

# a variant's settings read flow/settings.tcl and add their own
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}
set summary [open $::env(CHECK_REPORT) w]

proc say {text} {
  puts $text
  puts $::summary $text
}

foreach lib [concat $slow_libs [list $sram_lib]] { read_liberty $lib }
read_db $::env(CHECK_DB)
set sdc $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc]]
set failures 0

proc fail {text} {
  global failures mode
  incr failures
  say "FAIL ($mode): $text"
}

# Every message of the SDC counts as an error. A query that matches nothing
# leaves a constraint without its objects, and the timer only warns of it.
if {[catch {tee -variable messages -quiet [list read_sdc $sdc]} error]} {
  fail "$sdc stops with an error: $error"
  set messages ""
}
set empty 0
set other 0
foreach line [split $messages \n] {
  if {![regexp -nocase {^\s*\[?(warning|error)} $line]} continue
  if {[regexp -nocase {not found|does nothing|empty|no objects|matches nothing} $line]} {
    incr empty
    say "  matches nothing: $line"
  } else {
    incr other
    say "  message: $line"
  }
}
if {$empty} { fail "$empty constraints in $sdc name objects that do not exist" }
if {$other} { fail "$other other warnings or errors while reading $sdc" }
if {!$empty && !$other} { say "pass ($mode): every object that $sdc names exists" }

# endpoints without a check, and register clock pins without a clock
foreach {option what} {-unconstrained_endpoints "unconstrained endpoints" -no_clock "unclocked register pins"} {
  set clean [tee -variable found -quiet [list check_setup $option -verbose]]
  set found [string trim $found]
  if {!$clean || $found ne ""} {
    set lines [split $found \n]
    foreach line [lrange $lines 0 20] { say "  $line" }
    if {[llength $lines] > 21} { say "  ... [expr {[llength $lines] - 21}] more lines" }
    fail "$what in $mode mode"
  } else {
    say "pass ($mode): no $what"
  }
}

# The rest of check_setup is printed for the record.
tee -variable found -quiet [list check_setup -verbose -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks -clock_gating]
if {[string trim $found] ne ""} {
  say "notes of check_setup in $mode mode:"
  foreach line [split [string trim $found] \n] { say "  $line" }
}

if {$failures} {
  say "check_constraints ($mode): $failures failed"
  close $summary
  exit 1
}
say "check_constraints ($mode): every name matches and every endpoint is constrained"
close $summary
