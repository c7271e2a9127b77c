# Loading and saving of the layout stages

source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

proc read_libraries {} {
  foreach lib [concat $::slow_libs [list $::sram_lib]] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::rc_script
  set_dont_use $::place_dont_use
}

proc load_stage {stage} {
  read_libraries
  read_db $::flow_dir/$stage.odb
  read_constraints
}

# The database goes to its place only once written in full, so that make
# never takes a cut file for a finished stage.
proc save_stage {stage {with_def 0}} {
  write_db $::flow_dir/$stage.odb.part
  if {$with_def} {
    write_def $::flow_dir/$stage.def.part
    file rename -force $::flow_dir/$stage.def.part $::flow_dir/$stage.def
  }
  file rename -force $::flow_dir/$stage.odb.part $::flow_dir/$stage.odb
}

proc scan_excluded {name} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc report_line {file text} {
  puts $text
  puts $file $text
}

# The worst setup endpoints, one line each with the depth of logic on the path
proc report_worst_endpoints {file count} {
  report_line $file [format "%8s %6s  %s" "slack ps" stages "startpoint -> endpoint"]
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    set stages [expr {([llength [get_property $path points]] - 2) / 2}]
    report_line $file [format "%8.1f %6d  %s -> %s" [get_property $path slack] $stages \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
