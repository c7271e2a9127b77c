# Worst setup slack of each stage of the read path at SS, and hold at the
# SRAM inputs at FF, on the routed layout with sign-off's parasitics

source flow/common.tcl
load_stage_corners detail_route

if {![info exists ::env(STAGES_SPEF_DIR)]} { error "read path: STAGES_SPEF_DIR must name sign-off's parasitics" }
foreach corner {ss ff} {
  set spef $::env(STAGES_SPEF_DIR)/[string toupper $corner].spef
  if {![file exists $spef]} { error "read path: $spef is missing" }
  read_spef -corner $corner $spef
}

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} { return "" }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set sram_clocks {}
set sram_inputs {}
foreach cell [get_cells -hierarchical -filter "ref_name == $sram_master" *] {
  set name [get_full_name $cell]
  lappend sram_clocks {*}[get_pins $name/clk]
  foreach pin {addr_in* wd_in* ce_in we_in} { lappend sram_inputs {*}[get_pins $name/$pin] }
}
set pair_data [get_pins -hierarchical *pair_data*/D]
set outputs [get_pins -hierarchical *u_read_path.dec_rd_data*/D]

set stages [list \
  "SRAM to pair register" [list max -from $sram_clocks -to $pair_data] \
  "2:1 select to pair register" [list max -through [get_pins -hierarchical *read_done*/QN] -to $pair_data] \
  "pair register through 5:1 mux" [list max -from [get_pins -hierarchical *pair_data*/CLK] -to $outputs] \
  "5:1 select to output flop" [list max -from [get_pins -hierarchical *pair_hit*/CLK] -to $outputs] \
  "output flop to dec_rd_data" [list max -to [get_ports dec_rd_data*]] \
  "write data to SRAM, setup" [list max -to $sram_inputs] \
  "SRAM inputs, hold" [list min -to $sram_inputs]]

set out [open $flow_dir/reports/read_path.txt w]
report_line $out "Read path of tambour_pmd by stage, worst path of each, sign-off's parasitics ($::env(STAGES_SPEF_DIR))"
report_line $out "setup at SS and FF, the worse of the two; hold at SS and FF, the worse of the two"
report_line $out ""
report_line $out [format "%-32s %9s  %s" stage "slack ps" "startpoint -> endpoint"]
set missing 0
foreach {name query} $stages {
  set result [worst {*}$query]
  if {$result eq ""} {
    report_line $out [format "%-32s %9s  no path" $name -]
    incr missing
    continue
  }
  lassign $result slack from to
  report_line $out [format "%-32s %9.1f  %s -> %s" $name $slack $from $to]
}

# hold buffers whose output reaches an SRAM input through buffers alone
set padded 0
foreach pin $sram_inputs {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] && [string match hold* [get_full_name [get_cells -of_objects $driver]]]} { incr padded }
}
report_line $out ""
report_line $out [format "%-32s %9d" "SRAM inputs driven by a hold buffer" $padded]
report_line $out [format "%-32s %9d" "SRAM inputs" [llength $sram_inputs]]

# the worst output port path in full, with its clock
with_output_to_variable text {
  report_checks -path_delay max -to [get_ports dec_rd_data*] -format full_clock_expanded -digits 1
}
report_line $out ""
report_line $out "Worst path to dec_rd_data"
report_line $out $text
close $out
if {$missing} { error "read path: $missing stages have no path" }
