# Loading and saving of the layout stages

# A variant's settings file reads flow/settings.tcl and changes what its
# plan derives.
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
set stage_start [clock milliseconds]

# Steps that need commands of one layout tool alone come from its hooks,
# named by the make include.
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

proc hook {name args} {
  if {[info commands hook_$name] ne ""} { hook_$name {*}$args }
}

proc read_libraries {} {
  foreach lib [concat $::slow_libs [list $::sram_lib]] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::rc_script
  set_dont_use $::place_dont_use
  # The reset selects stay single cells, so that case analysis on scan_mode
  # keeps blocking the reset ports' paths in functional mode.
  set_dont_touch [get_cells -hierarchical *u_reset_select]
}

# The delay cells that the settings free (hold_cells) serve hold repair
# alone. Left free, setup and design repair take them as buffers.
proc hold_cells_free {free} {
  if {![info exists ::hold_cells]} return
  if {$free} { unset_dont_use $::hold_cells } else { set_dont_use $::hold_cells }
}

proc load_stage {stage} {
  read_libraries
  read_db $::flow_dir/$stage.odb
  read_constraints
}

# From the clock tree on, hold is repaired at the fast corner too. The SRAM
# has one view, which serves both corners. Once the tree stands, the
# constraints count the port budgets from it (at_mean_arrival). The
# estimates hook lets the tree and the repairs see the delays of the routed
# wires.
proc load_stage_corners {stage {tree_built 1}} {
  define_corners ss ff
  foreach lib [concat $::slow_libs [list $::sram_lib]] { read_liberty -corner ss $lib }
  foreach lib [concat $::fast_libs [list $::sram_lib]] { read_liberty -corner ff $lib }
  read_db $::flow_dir/$stage.odb
  set ::clock_tree_built $tree_built
  read_constraints
  hook estimates
  if {$tree_built} { set_propagated_clock [all_clocks] }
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
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  puts [format "stage %s: %.1f s" $stage $seconds]
  set record [open $::flow_dir/reports/$stage.time w]
  puts $record [format %.1f $seconds]
  close $record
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

# Arrival of the rising clock edge at a pin and corner, midway between early
# and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Timing at both corners, cell area and utilization of a stage
proc report_stage_figures {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock] || $type eq "CORE_WELLTAP"} {
      set fixed_area [expr {$fixed_area + $area}]
    } elseif {[$master isFiller] || $type in {CORE_SPACER}} {
      continue
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  foreach corner {ss ff} {
    set name [string toupper $corner]
    report_line $file [format "%-36s %12.1f" "$name setup worst slack ps" [worst_slack -max -scene $corner]]
    report_line $file [format "%-36s %12.1f" "$name setup TNS ps" [total_negative_slack -max -scene $corner]]
    report_line $file [format "%-36s %12.1f" "$name hold worst slack ps" [worst_slack -min -scene $corner]]
    report_line $file [format "%-36s %12.1f" "$name hold TNS ps" [total_negative_slack -min -scene $corner]]
  }
  report_line $file [format "%-36s %12d" "standard cells, without taps and fill" $cells]
  report_line $file [format "%-36s %12.1f" "standard cell area um2" $cell_area]
  report_line $file [format "%-36s %12.1f" "utilization, cells, taps and SRAMs %" \
    [expr {100 * ($cell_area + $fixed_area) / $core_area}]]
}
